source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(ECO_OUTPUT)]

# one mode a pass, constraints against the built tree
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# extracted timing, each corner with its own capacitance
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_routing.tcl]
define_process_corner -ext_model_index 0 X

# The shift pass repairs hold below 0.05 ns, and to that margin, because the sign-off read a
# scan input's hold at the fast corner 4 ps above zero where this extraction read it higher.
# The functional pass keeps acting on negative slack with the flow's margin: a margin there,
# or the flow's 0.1 ns in the shift pass, put some 1,300 hold buffers on paths that the
# sign-off passed.
set hold_floor [dict get {func 0 shift 0.05} $::env(ECO_MODE)]
if {$hold_floor > 0} {
  set ::env(HOLD_SLACK_MARGIN) $hold_floor
}

proc violations {} {
  set found {}
  foreach corner $::env(CORNERS) {
    foreach {side floor} [list max 0 min $::hold_floor] {
      set slack [worst_slack -$side -scene $corner]
      if {$slack < $floor} { lappend found "$side slack [format %.3f $slack] ns at $corner" }
    }
  }
  return [concat $found [limit_violations]]
}

proc report_state {stage} {
  puts "== $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_corners $stem
if {$::env(ECO_MODE) eq "func"} {
  source [file join [file dirname [info script]] spare_taps.tcl]
}
report_state "routed"
set found [violations]

if {[llength $found] == 0} {
  utl::info FLW 960 "routed design has no timing or limit violations, nothing to change"
} else {
  foreach item $found { utl::info FLW 961 "to repair: $item" }
  set before [net_pins]

  remove_fillers
  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  detailed_placement
  check_placement -verbose

  route_changes [changed_nets $before] $stem

  extract_corners $stem
  report_state "after the change"
  foreach item [violations] { utl::warn FLW 963 "left after the change: $item" }
}

if {![design_is_routed]} {
  utl::error FLW 964 "the changed design has unrouted nets"
}
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $stem.sdc
