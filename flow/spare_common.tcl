# The flow sources some hooks inside a procedure, so these settings are global.
set ::region_radius 150.0
set ::region_least 32

# bank rows in database units: bottom and top of the lower and upper row, and the columns
proc bank_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} { lappend banks $inst }
  }
  if {[llength $banks] != 8} {
    utl::error FLW 980 "[llength $banks] banks in the floorplan, expected 8"
  }
  set lower_top [$core yMin]
  set upper_bottom [$core yMax]
  set lower_bottom [$core yMax]
  set upper_top [$core yMin]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set columns {}
  foreach bank $banks {
    set box [$bank getBBox]
    if {![$bank isPlaced]} { utl::error FLW 981 "bank [$bank getName] is not placed" }
    if {[$box yMin] < $middle} {
      set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
      set upper_top [expr {max($upper_top, [$box yMax])}]
    }
    dict set columns [$box xMin] [$box xMax]
  }
  list $lower_bottom $lower_top $upper_bottom $upper_top $columns
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# port and inversions behind a clock net, through buffers and inverters; with parity set,
# the inversions count modulo 2, so that nets of one sense compare equal
proc net_root {net {parity 0}} {
  set inversions 0
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$parity ? $inversions % 2 : $inversions}]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return {} }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# spare flop clock pins behind a net, through buffers and inverters
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
      set found [concat $found [flops_behind [[$inst findITerm $output] getNet]]]
    } elseif {[string match spare_* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

# functional flops of each clock, with their arrivals and places, into ::functional
proc read_functional {} {
  set block [ord::get_db_block]
  set ::functional {}
  foreach clock {clk reg_clk} {
    dict set ::functional $clock {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {[string match "*.u_sram/*" $name] || [string match spare_* $name]} continue
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst eq "NULL"} continue
      dict lappend ::functional $clock [list [get_property $pin arrival_max_rise] {*}[inst_centre $inst]]
    }
  }
}

# mean arrival of the functional flops of a clock round a point: those within region_radius,
# or the region_least nearest where the radius holds fewer
proc region_mean {clock x y} {
  set distances {}
  foreach flop [dict get $::functional $clock] {
    lassign $flop time other_x other_y
    lappend distances [list [expr {hypot($other_x - $x, $other_y - $y)}] $time]
  }
  set distances [lsort -real -index 0 $distances]
  set count 0
  foreach entry $distances {
    if {[lindex $entry 0] > $::region_radius} break
    incr count
  }
  set count [expr {min(max($count, $::region_least), [llength $distances])}]
  set times [lmap entry [lrange $distances 0 $count-1] { lindex $entry 1 }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# the load of a net nearest a point, with its distance in um
proc nearest_load {net x y} {
  set nearest ""
  set distance 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [inst_centre [$iterm getInst]] load_x load_y
    if {hypot($load_x - $x, $load_y - $y) < $distance} {
      set distance [expr {hypot($load_x - $x, $load_y - $y)}]
      set nearest $iterm
    }
  }
  list $nearest $distance
}

# a clock buffer between a pin and its net, beside the pin's cell, with the pin on a new net
proc buffer_pin {pin master name net_name} {
  set block [ord::get_db_block]
  set owner [$pin getInst]
  set buffer [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block $net_name]
  $inner setSigType CLOCK
  $buffer setLocation {*}[$owner getLocation]
  $buffer setPlacementStatus PLACED
  set outer [$pin getNet]
  $owner setDoNotTouch 0
  $pin disconnect
  $pin connect $inner
  $owner setDoNotTouch 1
  if {[$pin isOutputSignal]} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
  } else {
    [$buffer findITerm X] connect $inner
    [$buffer findITerm A] connect $outer
  }
  return $buffer
}

# repeaters left driving nothing, removed up the tree from a net
proc remove_unloaded {net {reason ""}} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$reason ne ""} { utl::info FLW 945 "[[$driver getInst] getName] drives nothing $reason, removed" }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $upper
  }
}
