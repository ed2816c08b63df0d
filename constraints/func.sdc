# 140 MHz grade; the 115 MHz sign-off of the same layout sets CORE_PERIOD to 8.70
set core_period 7.14
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set register_period 40.0
source constraints/clocks.sdc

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
