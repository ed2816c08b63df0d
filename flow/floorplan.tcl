set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_width [expr {[$core dx] / double($units)}]
set core_height [expr {[$core dy] / double($units)}]
set site_width 0.48
set row_height 3.78

# banks by master
# The channel of a bank is the first decimal number in its instance path (g_channel[3]...).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
  if {![regexp {(\d+)} [$inst getName] -> channel]} {
    utl::error FLW 910 "no channel number in bank [$inst getName]"
  }
  if {[dict exists $banks $channel]} {
    utl::error FLW 911 "banks [$inst getName] and [[dict get $banks $channel] getName] both read as channel $channel"
  }
  dict set banks $channel $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 912 "expected banks of channels 0 to 7, found [lsort -integer [dict keys $banks]]"
}
set master [[dict get $banks 0] getMaster]
set bank_width [expr {[$master getWidth] / double($units)}]
set bank_height [expr {[$master getHeight] / double($units)}]

# side of the bank's signal pins
set pin_rows {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend pin_rows [$box yMin] [$box yMax] }
  }
}
if {[tcl::mathfunc::max {*}$pin_rows] <= [$master getHeight] / 2} {
  set facing_up MX
  set facing_down R0
} elseif {[tcl::mathfunc::min {*}$pin_rows] >= [$master getHeight] / 2} {
  set facing_up R0
  set facing_down MX
} else {
  utl::error FLW 915 "[$master getName] has signal pins on both long edges"
}

# band heights
# The estimates of 240 um (south), 300 um (central) and 150 um (north) are scaled to the
# height that the two bank rows leave.
set spare [expr {$core_height - 2 * $bank_height}]
set south_band [expr {$spare * 240 / 690.0}]
set central_band [expr {$spare * 300 / 690.0}]
set lower_row [expr {$core_bottom + $row_height * round($south_band / $row_height)}]
set upper_row [expr {$lower_row + $row_height * round(($bank_height + $central_band) / $row_height)}]

# bank columns, equal gaps
set gap [expr {($core_width - 4 * $bank_width) / 5}]
if {$gap < 60} {
  utl::error FLW 913 "channels between bank columns are [format %.1f $gap] um, under 60 um"
}

# even channels below, odd above, both rows facing the central band
dict for {channel inst} $banks {
  set column [expr {$channel / 2}]
  set x [expr {$core_left + $site_width * round(($gap + $column * ($bank_width + $gap)) / $site_width)}]
  if {$channel % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $lower_row] -orientation $facing_up
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $upper_row] -orientation $facing_down
  }
  $inst setPlacementStatus FIRM
}

# halos
set halo [expr {round(20 * $units)}]
dict for {channel inst} $banks {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# event pins under their bank column
set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($units)}]
set die_top [expr {[$die yMax] / double($units)}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]
set events {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^ev_therm\[(\d+)\]$} $name -> bit]} {
    dict set events [expr {$bit / 32}] [expr {$bit % 32}] $name
  } elseif {[regexp {^ev_coarse\[(\d+)\]$} $name -> bit]} {
    dict set events [expr {$bit / 11}] [expr {32 + $bit % 11}] $name
  } elseif {[regexp {^ev_valid\[(\d+)\]$} $name -> bit]} {
    dict set events $bit 43 $name
  }
}
dict for {channel slots} $events {
  set column_left [expr {[[[dict get $banks $channel] getBBox] xMin] / double($units)}]
  set pitch [expr {$bank_width / 88}]
  dict for {slot name} $slots {
    set x [expr {$column_left + (44 * ($channel % 2) + $slot + 0.5) * $pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_bottom] -force_to_die_boundary
  }
}
place_pin -pin_name ev_shot -layer Metal2 -location [list $die_middle $die_bottom] -force_to_die_boundary

# north pins
proc ports_matching {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  lsort -dictionary $names
}

proc place_north {names center edge} {
  set pitch 4.8
  set x [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $edge] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set die_width [expr {[$die dx] / double($units)}]
place_north [concat res_valid res_ready [ports_matching $block res_data*]] [expr {$die_width / 4}] $die_top
place_north [concat reg_req reg_we [ports_matching $block reg_addr*] [ports_matching $block reg_wdata*] \
               reg_ack [ports_matching $block reg_rdata*]] [expr {3 * $die_width / 4}] $die_top
place_north {clk} $die_middle $die_top
place_north [concat [ports_matching $block scan_in*] [ports_matching $block scan_out*] scan_en test_mode rst_n] \
  [expr {$die_middle - 60}] $die_top
place_north {reg_clk reg_rst_n} [expr {$die_middle + 12}] $die_top

set loose {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { lappend loose [$bterm getName] }
}
if {[llength $loose]} {
  utl::error FLW 914 "ports without a place: [join $loose {, }]"
}
