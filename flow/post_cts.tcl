# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spare flops, freed for the tree builder (flow/parent_gates.tcl), are held again
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# bank clocks
# A_CLK and B_CLK of each bank leave their leaves for one net of their own, driven by a buffer
# fed from the lowest net up the ungated tree that gives the bank read bank_read_margin of
# setup slack (BANK_READ_MARGIN where the level sets it). The buffer sits at the driver of that net and drives the wire to the bank. One
# net for both pins uses the macro as a single-clock memory (the specification, Bank clocks);
# the update loop from rd_data to B_DIN gives up the advance, which its slack covers.
set block [ord::get_db_block]
set bank_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set bank_read_margin 0.15
if {[info exists ::env(BANK_READ_MARGIN)] && $::env(BANK_READ_MARGIN) ne ""} {
  set bank_read_margin $::env(BANK_READ_MARGIN)
}
set max_fanout 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc read_slack {bank} {
  set outputs [get_pins -of_objects [sta::db_inst_to_sta $bank] -filter "direction == output && name =~ A_DOUT*"]
  set path_end [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1] 0]
  sta::time_sta_ui [$path_end slack]
}

set banks {}
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [$inst findITerm A_CLK] ne "NULL"} { lappend banks $inst }
}

set index 0
foreach bank $banks {
  set clock_pin [$bank findITerm A_CLK]
  set write_pin [$bank findITerm B_CLK]
  set before [read_slack $bank]

  set buffer [odb::dbInst_create $block $bank_buffer bank_read_buffer_$index]
  set net [odb::dbNet_create $block bank_read_clock_$index]
  $net setSigType CLOCK
  set leaves [lsort -unique [list [$clock_pin getNet] [$write_pin getNet]]]
  set driver [[driver_of [$clock_pin getNet]] getInst]
  foreach pin [list $clock_pin $write_pin] {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm X] connect $net
  incr index

  # climb while the net above keeps the clock's sense and has room for one more load
  set inversions 0
  set level 0
  while {[is_repeater $driver]} {
    if {[string match *_inv_* [[$driver getMaster] getName]]} { incr inversions }
    set upper [[$driver findITerm A] getNet]
    set upper_driver [driver_of $upper]
    if {$upper_driver eq "" || ![is_repeater [$upper_driver getInst]]} break
    set driver [$upper_driver getInst]
    incr level
    set loads [expr {[llength [$upper getITerms]] - 1}]
    if {$inversions % 2 || $loads >= $max_fanout} continue

    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $upper
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set slack [read_slack $bank]
    if {$slack >= $bank_read_margin} break
  }
  if {[[$buffer findITerm A] getNet] eq "NULL"} {
    utl::error FLW 952 "no net above the leaf of [$bank getName]/A_CLK takes another load"
  }
  # repeaters left without a load go, up to the first net that still has one
  foreach leaf $leaves {
    set leaf_driver [[driver_of $leaf] getInst]
    while {[llength [$leaf getITerms]] == 1 && [is_repeater $leaf_driver]} {
      set upper [[$leaf_driver findITerm A] getNet]
      odb::dbInst_destroy $leaf_driver
      odb::dbNet_destroy $leaf
      set leaf $upper
      set leaf_driver [[driver_of $leaf] getInst]
    }
  }
  utl::info FLW 951 "[$bank getName]/A_CLK and B_CLK from [[[$buffer findITerm A] getNet] getName], $level levels above its leaf:\
    read slack [format %.3f $before] to [format %.3f $slack] ns"
}

if {[info exists ::env(SPARE_GATE_LEAVES)] && $::env(SPARE_GATE_LEAVES) ne ""} {
  source [file join [file dirname [info script]] spare_leaves.tcl]
}

report_clock_latency
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
