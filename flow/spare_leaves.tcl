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
source [file join [file dirname [info script]] spare_common.tcl]
read_functional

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
  if {[net_root [$clock_pin getNet] 1] eq "" || [llength $flops] == 0} {
    utl::error FLW 970 "spare gate [$gate getName]: no clock port behind CLK or no spare flop behind GCLK"
  }
  set root [net_root [$clock_pin getNet] 1]
  set means [lmap flop $flops { region_mean [lindex $root 0] {*}[inst_centre [$flop getInst]] }]
  set before [worst_offset $flops $means 0.0]

  # the leaf: the tree's buffer that drives the gate alone, or a new one beside the gate
  set leaf_net [$clock_pin getNet]
  set driver [$leaf_net getFirstOutput]
  if {[llength [$leaf_net getITerms]] == 2 && $driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set leaf [$driver getInst]
  } else {
    set leaf [buffer_pin $clock_pin $leaf_master clkbuf_spare_leaf_$suffix clkbuf_spare_leaf_${suffix}_clock]
    set leaf_net [$clock_pin getNet]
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
    if {[llength [$net getITerms]] - 1 >= $leaf_fanout || [net_root $net 1] ne $root} continue
    lassign [nearest_load $net $leaf_x $leaf_y] nearest distance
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
    set delay [buffer_pin $clock_pin $delay_master clkbuf_spare_$suffix clkbuf_spare_${suffix}_clock]
    set delay_net [$clock_pin getNet]
    estimate_parasitics -placement
    set offset [worst_offset $flops $means 0.0]
    if {abs($offset) < abs($best_offset)} {
      set best_offset $offset
      $delay setDoNotTouch 1
    } else {
      $gate setDoNotTouch 0
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
    }
    $gate setDoNotTouch 1
  }

  if {$best ne $current} { remove_unloaded $current }
  estimate_parasitics -placement
  utl::info FLW 972 "spare gate [$gate getName]: leaf [$leaf getName] on [$best getName],\
    worst offset from the regions [format %+.3f $before] ns before, [format %+.3f $best_offset] ns estimated"
}
