# spare gate leaves
# A spare flop times no path, so the tree builder leaves its arrival free. The tree gives
# each spare gate a leaf of its own, which is kept: its input moves to the tree net, with a
# load within leaf_reach and room for one more, whose arrival brings the gate's flops nearest
# the mean arrival of the functional flops round them (those of its clock within
# region_radius, or its region_least nearest). The nets are ranked by the arrival at their
# load nearest the leaf, and the best few are tried with the leaf connected. A gate that
# shares its leaf gets a buffer of its own beside it, and a gate left early by more than
# leaf_good a second one, which adds about 0.1 ns.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_2]
set leaf_reach 300.0
set leaf_fanout 8
set leaf_wire 0.0005
set leaf_tries 12
set leaf_good 0.05
set delay_master [[ord::get_db] findMaster sg13g2_buf_1]
set ::region_radius 150.0
set ::region_least 32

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

# port and inversions behind a clock net, through buffers and inverters
proc net_root {net} {
  set inversions 0
  for {set level 0} {$level < 64} {incr level} {
    foreach bterm [$net getBTerms] { return [list [$bterm getName] [expr {$inversions % 2}]] }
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

# functional flops of each clock, with their arrivals and places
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

# worst offset of the gate's flops from their regions, with their arrivals shifted
proc worst_offset {flops means shift} {
  set worst 0.0
  foreach flop $flops mean $means {
    set offset [expr {[pin_arrival $flop] + $shift - $mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_gate_(\d\d|rf)$} [$inst getName]]} { lappend gates $inst }
}
set taken {}
foreach gate $gates {
  set suffix [string range [$gate getName] [string length spare_gate_] end]
  set clock_pin [$gate findITerm CLK]
  set flops [flops_behind [[$gate findITerm GCLK] getNet]]
  if {[net_root [$clock_pin getNet]] eq "" || [llength $flops] == 0} {
    utl::error FLW 970 "spare gate [$gate getName]: no clock port behind CLK or no spare flop behind GCLK"
  }
  set root [net_root [$clock_pin getNet]]
  set means [lmap flop $flops { region_mean [lindex $root 0] {*}[inst_centre [$flop getInst]] }]
  set before [worst_offset $flops $means 0.0]

  # the leaf: the tree's buffer that drives the gate alone, or a new one beside the gate
  set leaf_net [$clock_pin getNet]
  set driver [$leaf_net getFirstOutput]
  if {[llength [$leaf_net getITerms]] == 2 && $driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set leaf [$driver getInst]
  } else {
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_spare_leaf_$suffix]
    set leaf_net [odb::dbNet_create $block clkbuf_spare_leaf_${suffix}_clock]
    $leaf_net setSigType CLOCK
    $leaf setLocation {*}[$gate getLocation]
    $leaf setPlacementStatus PLACED
    set upper [$clock_pin getNet]
    $gate setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    $gate setDoNotTouch 1
    [$leaf findITerm X] connect $leaf_net
    [$leaf findITerm A] connect $upper
    estimate_parasitics -placement
  }
  set input [$leaf findITerm A]
  set current [$input getNet]
  set tap [pin_arrival $input]

  # tree nets of the same clock and sense with a load within reach and room for the leaf,
  # ranked by their arrival near the leaf
  lassign [inst_centre $leaf] leaf_x leaf_y
  set ranked [list [list [expr {abs([worst_offset $flops $means 0.0])}] $current]]
  foreach net [$block getNets] {
    if {$net eq $current || $net eq $leaf_net || [dict exists $taken [$net getName]]} continue
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
    if {[llength [$net getITerms]] - 1 >= $leaf_fanout || [net_root $net] ne $root} continue
    set distance 1e9
    set nearest ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [inst_centre [$iterm getInst]] x y
      if {hypot($x - $leaf_x, $y - $leaf_y) < $distance} {
        set distance [expr {hypot($x - $leaf_x, $y - $leaf_y)}]
        set nearest $iterm
      }
    }
    if {$nearest eq "" || $distance > $leaf_reach} continue
    set shift [expr {[pin_arrival $nearest] + $leaf_wire * $distance - $tap}]
    lappend ranked [list [expr {abs([worst_offset $flops $means $shift])}] $net]
  }

  # the best ranked nets, tried with the leaf connected
  set best $current
  set best_offset $before
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 $leaf_tries-1] {
    set net [lindex $entry 1]
    if {$net eq $current} continue
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [worst_offset $flops $means 0.0]
    if {abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  $input disconnect
  $input connect $best
  $leaf setDoNotTouch 1
  dict set taken [$best getName] $gate

  # A gate still early where no later net has room drives its flops through a second
  # buffer, when that brings them nearer.
  if {$best_offset < -$leaf_good} {
    estimate_parasitics -placement
    set delay [odb::dbInst_create $block $delay_master clkbuf_spare_$suffix]
    set delay_net [odb::dbNet_create $block clkbuf_spare_${suffix}_clock]
    $delay_net setSigType CLOCK
    $delay setLocation {*}[$gate getLocation]
    $delay setPlacementStatus PLACED
    $gate setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $delay_net
    [$delay findITerm A] connect $leaf_net
    [$delay findITerm X] connect $delay_net
    estimate_parasitics -placement
    set offset [worst_offset $flops $means 0.0]
    if {abs($offset) < abs($best_offset)} {
      set best_offset $offset
      $delay setDoNotTouch 1
    } else {
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
    $gate setDoNotTouch 1
  }

  # repeaters left without a load go
  while {$best ne $current && [llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set upper [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $current
    set current $upper
  }
  estimate_parasitics -placement
  utl::info FLW 972 "spare gate [$gate getName]: leaf [$leaf getName] on [$best getName],\
    worst offset from the regions [format %+.3f $before] ns before, [format %+.3f $best_offset] ns estimated"
}
