# 140 MHz grade; the 115 MHz sign-off of the same layout sets CORE_PERIOD to 8.70
set core_period 7.14
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set register_period 40.0
source constraints/clocks.sdc

# Before the tree, the banks take the clock advance that the tree will give them
# (BANK_ADVANCE_ESTIMATE, in ns, set by the 1,024-bin build at 8.00 ns), so that placement
# works on the paths that the tree leaves short rather than on the bank reads. The stages
# write it into their constraints, and a pin latency holds even on a propagated clock, so
# it is taken off again once the tree is built.
if {[info exists ::env(BANK_ADVANCE_ESTIMATE)] && $::env(BANK_ADVANCE_ESTIMATE) ne ""} {
  set bank_clocks [get_pins -quiet *u_sram/?_CLK]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency $bank_clocks
  } else {
    set_clock_latency [expr {-$::env(BANK_ADVANCE_ESTIMATE)}] $bank_clocks
  }
}

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers act, their test bypass is off
set_case_analysis 0 [get_ports test_mode]

# The spare flops' clock gates are off in functional mode, so their flops would have no
# clock. They are timed open, as a change that takes one of their flops leaves its gate,
# so that the tree reaches the spare flops and their clock is timed at every corner. The
# gates are made in the layout, so synthesis finds none.
set spare_gates [get_pins -quiet spare_gate_*/GATE]
if {[llength $spare_gates]} {
  set_case_analysis 1 $spare_gates
}

source constraints/ports.sdc

# The scan ports carry nothing in functional mode and have no budget in it. They are bounded
# by one core period so that the first scan input and the scan outputs keep a check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

source constraints/crossings.sdc
