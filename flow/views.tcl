set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NICKNAME)

# one corner in the session
# With several corners loaded the fast model takes the slow clock-to-output times. The
# models read the platform's cell Liberty, as the sign-off does, where the flow's repair
# reads the kit's later revision.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints without the driving cells
# The model would count the slow driving cell into every input arc at each corner, so the
# ports are left undriven here and the integration gives its own drivers.
set sdc [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [split [read $sdc] \n]
close $sdc
set model_sdc $::env(RESULTS_DIR)/7_views_model.sdc
set sdc [open $model_sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $sdc
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# parasitics
source [file join [file dirname [info script]] parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/${name}_$corner.spef
write_spef $::env(RESULTS_DIR)/7_views.spef
write_corner_spef $::env(RESULTS_DIR)/7_views.spef $corner $spef
read_spef $spef

report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing model
# write_timing_model counts the source latency into the model, so it is set to zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# abstract and constraints
# The written constraints bind the driving cell to the slow library. That binding is left
# out of the hand-off copies, so that they read at either corner. The spare gates' case
# analysis is the layout's own and names pins inside the block, so it stays out too.
proc write_hand_off_sdc {lines path} {
  set sdc [open $path w]
  foreach line $lines {
    if {[regexp {^\s*set_case_analysis\M.*spare_gate_} $line]} continue
    if {[regexp {^\s*set_driving_cell\M} $line]} { regsub { -library \S+} $line {} line }
    puts $sdc $line
  }
  close $sdc
}

# The functional constraints are those that the routed design carries, from the functional
# repair pass. The shift constraints are taken from the shift pass, so each mode is handed
# off as the layout was repaired against it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_hand_off_sdc $lines $views/$name.sdc
  write_hand_off_sdc $lines $views/${name}_func.sdc
  set sdc [open $::env(RESULTS_DIR)/5_4_eco_shift.sdc]
  write_hand_off_sdc [split [read $sdc] \n] $views/${name}_shift.sdc
  close $sdc
}
