source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(LAYER_PARASITICS_FILE)

# Detailed routing starts only where setup is met at the slow corner, with the tree built and
# the wires of the global routes.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
if {[catch { estimate_parasitics -global_routing } message]} {
  utl::error FLW 960 "no global routes to time: $message"
}

set report $::env(REPORTS_DIR)/5_1_grt_check.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout capacitance slew} >> $report

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "global route: setup slack %.3f ns, hold slack %.3f ns" $setup $hold]
if {$setup < 0} {
  utl::error FLW 961 [format "setup slack %.3f ns before detailed routing" $setup]
}
