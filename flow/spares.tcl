# Spare cells for metal-only changes (the specification, Spare cells).
# They are made after the floorplan and before the chains are stitched, at sites chosen from
# the floorplan's bands, rows and halos, held in place and kept from every repair. The flops
# are freed for the clock tree (flow/parent_gates.tcl) and held again after it.
# The flow sources its hooks inside a procedure, so what the procedures below share is global.
global bands rows row_ys taken domains tie_master tie_loads gate_master scan_enable
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
source [file join [file dirname [info script]] spare_common.tcl]

# a cluster, and the register block beside the register file
set cluster_cells {
  flop sg13g2_sdfrbpq_1 1
  mux2 sg13g2_mux2_1 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  xor2 sg13g2_xor2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf4 sg13g2_buf_4 1
}
set register_cells {
  flop sg13g2_sdfrbpq_1 16
  mux2 sg13g2_mux2_1 16
  a21oi sg13g2_a21oi_1 8
  inv sg13g2_inv_1 8
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
}
set tie_master sg13g2_tielo
set tie_loads 8
# width of the strip of rows that a group fills, in um (36 keeps a cluster with its gate
# and ties to the two rows that a 3.0 cluster took)
set cluster_strip 36.0
set register_strip 60.0
set halo 20.0

# bands between the bank rows' halos
lassign [bank_rows] lower_bottom lower_top upper_bottom upper_top columns
set bands [dict create \
  south [list [um [$core yMin]] [expr {[um $lower_bottom] - $halo}]] \
  central [list [expr {[um $lower_top] + $halo}] [expr {[um $upper_bottom] - $halo}]] \
  north [list [expr {[um $upper_top] + $halo}] [um [$core yMax]]]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
proc band_middle {band} {
  lassign [dict get $::bands $band] bottom top
  expr {($bottom + $top) / 2}
}

# cluster sites
# South band: one at the middle of each channel's event pins, so that every front end has one.
# Central and north bands: SPARE_CENTRAL_CLUSTERS and SPARE_NORTH_CLUSTERS evenly spaced, as
# many as keep every point of the band within 200 um of one (the specification, Spare cells).
set sites {}
set events {}
foreach bterm [$block getBTerms] {
  if {[regexp {^ev_(?:therm|coarse|valid)\[(\d+)\]$} [$bterm getName] -> bit]} {
    set name [$bterm getName]
    set channel [expr {[string match ev_therm* $name] ? $bit / 32 : [string match ev_coarse* $name] ? $bit / 11 : $bit}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend events $channel [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
if {[lsort -integer [dict keys $events]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 982 "event pins of channels [lsort -integer [dict keys $events]], expected 0 to 7"
}
foreach channel {0 1 2 3 4 5 6 7} {
  set xs [dict get $events $channel]
  lappend sites [list south [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [band_middle south] "front end of channel $channel"]
}
foreach {band count} [list central $::env(SPARE_CENTRAL_CLUSTERS) north $::env(SPARE_NORTH_CLUSTERS)] {
  set pitch [expr {($core_right - $core_left) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lappend sites [list $band [expr {$core_left + ($i + 0.5) * $pitch}] [band_middle $band] "$band band"]
  }
}
# The south band's corners lie over 200 um from the front ends' clusters, so each end of the
# band has one more.
lappend sites [list south [expr {$core_left + 25}] [band_middle south] "south band, west end"]
lappend sites [list south [expr {$core_right - 25}] [band_middle south] "south band, east end"]

# With SPARE_CHANNEL_CLUSTERS set, for bank rows too tall for the bands' clusters to reach,
# the south band gets one below each channel between bank columns, and every channel beside a
# bank column one beside each bank row.
set channel_sites {}
if {$::env(SPARE_CHANNEL_CLUSTERS)} {
  set edges [lsort -real [concat $core_left $core_right {*}[lmap {left right} $columns {
    list [expr {[um $left] - $halo}] [expr {[um $right] + $halo}]
  }]]]
  foreach {left right} [lrange $edges 2 end-2] {
    lappend channel_sites [list south [expr {($left + $right) / 2}] [band_middle south] "south band, below a channel"]
  }
  # Each sits 40 um from its row's end at the central band, among the update units' leaves,
  # and the bands' clusters cover the far half of the row. SPARE_CHANNEL_OFFSETS moves them
  # further along the lower and the upper row.
  set offsets {40 40}
  if {[info exists ::env(SPARE_CHANNEL_OFFSETS)] && $::env(SPARE_CHANNEL_OFFSETS) ne ""} {
    set offsets $::env(SPARE_CHANNEL_OFFSETS)
  }
  lassign $offsets lower_offset upper_offset
  foreach {left right} $edges {
    if {$right - $left < $cluster_strip} continue
    foreach {row_bottom row_top y} [list [um $lower_bottom] [um $lower_top] [expr {[um $lower_top] - $lower_offset}] \
                                          [um $upper_bottom] [um $upper_top] [expr {[um $upper_bottom] + $upper_offset}]] {
      set band channel_[llength $channel_sites]
      dict set bands $band [list $row_bottom $row_top]
      lappend channel_sites [list $band [expr {($left + $right) / 2}] $y "channel beside bank row"]
    }
  }
}

# the register port's pins, on the north edge
set port_xs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^reg_(req|we|addr|wdata|ack|rdata)} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend port_xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set port_x [expr {[tcl::mathop::+ {*}$port_xs] / [llength $port_xs]}]
set die_middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# The north cluster nearest the register port's pins clocks its flop from reg_clk.
set reg_cluster -1
set nearest 1e9
set index 0
foreach site $sites {
  lassign $site band x
  if {$band eq "north" && abs($x - $port_x) < $nearest} {
    set nearest [expr {abs($x - $port_x)}]
    set reg_cluster $index
  }
  incr index
}

# the register block: central band, halfway between the die's middle, where the frame
# controller sits, and the register port's pins
set register_site [list central [expr {($die_middle + $port_x) / 2}] [band_middle central] "register file"]

# rows by their lower edge, with the free stretches of each
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set taken {}

proc free_at {y x0 x1} {
  # inside a row's extent and clear of every cell placed here so far
  set inside 0
  foreach extent [dict get $::rows $y] {
    lassign $extent left right
    if {$x0 >= $left && $x1 <= $right} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span left right
      if {$x0 < $right && $left < $x1} { return 0 }
    }
  }
  return 1
}

proc row_orient {y} {
  lindex [lindex [dict get $::rows $y] 0] 2
}

# Cells of a group fill a strip of rows around the site, from the row nearest the site out,
# one row above and one below in turn. A cell goes on a site of its row, left to right.
proc place_group {cells x y strip band} {
  set site [dbu 0.48]
  set left [expr {[dbu [expr {$x - $strip / 2}]] / $site * $site}]
  set right [expr {$left + [dbu $strip]}]
  lassign [dict get $::bands $band] bottom top
  set candidates {}
  foreach row_y $::row_ys {
    set row_top [expr {$row_y + [dbu 3.78]}]
    if {$row_y < [dbu $bottom] || $row_top > [dbu $top]} continue
    lappend candidates [list [expr {abs($row_y + [dbu 1.89] - [dbu $y])}] $row_y]
  }
  set candidates [lmap c [lsort -integer -index 0 $candidates] { lindex $c 1 }]
  set pending $cells
  foreach row_y $candidates {
    if {![llength $pending]} break
    set cursor $left
    set left_over {}
    foreach inst $pending {
      set width [[$inst getMaster] getWidth]
      while {$cursor + $width <= $right && ![free_at $row_y $cursor [expr {$cursor + $width}]]} {
        incr cursor $site
      }
      if {$cursor + $width > $right} {
        lappend left_over $inst
        continue
      }
      $inst setOrient [row_orient $row_y]
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      dict lappend ::taken $row_y [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width}]
    }
    set pending $left_over
  }
  if {[llength $pending]} {
    utl::error FLW 983 "no room for [llength $pending] spare cells near [format {%.1f %.1f} $x $y]"
  }
}

# domain clocks and synchronized resets, taken from a register of each domain
proc domain_net {prefix pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]] && [$inst findITerm $pin] ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { return $net }
    }
  }
  utl::error FLW 984 "no register of [string trimright $prefix .] with $pin"
}
set domains [dict create \
  clk [list [[$block findBTerm clk] getNet] [domain_net u_frame.state RESET_B]] \
  reg_clk [list [[$block findBTerm reg_clk] getNet] [domain_net u_reg_port.request RESET_B]]]

# Gate inputs and the flops' data inputs go to tie-low cells of the group, eight a cell. The
# flops' clock pins go to the clock net given, their reset pins to their domain's synchronized
# reset. Gate outputs stay open.
proc make_group {name content domain clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set inputs {}
  foreach {kind master count} $content {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$i]
      if {$inst eq "NULL"} { utl::error FLW 985 "cannot make ${name}_${kind}_$i ($master)" }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        switch -- [$mterm getName] {
          CLK { $iterm connect $clock }
          RESET_B { $iterm connect [lindex [dict get $::domains $domain] 1] }
          SCD - SCE {}
          default { lappend inputs $iterm }
        }
      }
    }
  }
  set ties {}
  for {set i 0} {$i * $::tie_loads < [llength $inputs]} {incr i} {
    set tie [odb::dbInst_create $block [$db findMaster $::tie_master] ${name}_tielo_$i]
    set net [odb::dbNet_create $block ${name}_tielo_${i}_net]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$i * $::tie_loads}] [expr {($i + 1) * $::tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  foreach inst [concat $cells $ties] { $inst setDoNotTouch 1 }
  concat $cells $ties
}

# spare clock gates
# Each cluster and the register block has a gate of its own beside it. A gate for a whole
# band could not hold its flops near their neighbours' arrivals, which differ by more than
# 0.2 ns along a band. GATE is tied low and the tie-high beside it stays free, so a change
# that takes a flop of the group opens the gate by metal alone. SCE is on scan_en, so the
# flops still shift.
set gate_master sg13g2_slgcp_1
set scan_enable [[$block findBTerm scan_en] getNet]
proc make_gate {group domain} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name spare_gate_$group
  set gate [odb::dbInst_create $block [$db findMaster $::gate_master] $name]
  set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_tielo]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tiehi]
  set enable [odb::dbNet_create $block ${name}_enable]
  set clock [odb::dbNet_create $block ${name}_clock]
  $clock setSigType CLOCK
  [$low findITerm L_LO] connect $enable
  [$gate findITerm GATE] connect $enable
  [$gate findITerm SCE] connect $::scan_enable
  [$gate findITerm CLK] connect [lindex [dict get $::domains $domain] 0]
  [$gate findITerm GCLK] connect $clock
  foreach cell [list $gate $low $high] { $cell setDoNotTouch 1 }
  list $clock [list $gate $low $high]
}

set made 0
set index 0
foreach site [concat $sites $channel_sites] {
  lassign $site band x y what
  set group [format %02d $index]
  set name spare_$group
  set domain [expr {$index == $reg_cluster ? "reg_clk" : "clk"}]
  lassign [make_gate $group $domain] clock gate_cells
  set cells [concat [make_group $name $cluster_cells $domain $clock] $gate_cells]
  place_group $cells $x $y $cluster_strip $band
  incr made [llength $cells]
  utl::info FLW 986 "$name: [llength $cells] cells with spare_gate_$group at [format {%.1f %.1f} $x $y] ($what, flop on $domain)"
  incr index
}
lassign $register_site band x y what
lassign [make_gate rf clk] clock gate_cells
set cells [concat [make_group spare_rf $register_cells clk $clock] $gate_cells]
place_group $cells $x $y $register_strip $band
incr made [llength $cells]
utl::info FLW 986 "spare_rf: [llength $cells] cells with spare_gate_rf at [format {%.1f %.1f} $x $y] ($what, flops on clk)"

global_connect
utl::info FLW 987 "$made spare cells in $index clusters and the register block, each with its gate"

