# gatesyn tools/synth.tcl [-modules] OUT_DIR SOURCES..
# With -modules the hierarchy is kept only to count cells by module, and no netlist is written.
# SRAM names the bank macro, and VERILOG_DEFINES (-D NAME..) selects the level in the RTL.
set by_module [expr {[lindex $argv 0] eq "-modules"}]
if {$by_module} { set argv [lrange $argv 1 end] }
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $::env(SRAM)
set defines {}
if {[info exists ::env(VERILOG_DEFINES)]} {
  foreach {flag name} $::env(VERILOG_DEFINES) { lappend defines -define $name }
}
file mkdir $out_dir

# SYNTH_THREADS caps the threads where runs share the machine; the netlist does not depend on it
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# slow corner, on the cell Liberty that layout and sign-off read
# The bank's library comes last, because the first one read sets the units.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_sram/lef/$sram.lef

# cells left out
# The platform's list and the scan flops, which the flow puts in after the floorplan. The
# RTL's own sg13g2_slgcp_1 cells stay, and no others are added.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written
# They keep their names, values and polarity for the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$by_module} { set_keep_hierarchy -all -across }

read_rtl -top tof_hist {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

if {!$by_module} {
  synthesize -stages $out_dir/stages
  report_results
  report_results > $out_dir/results.txt
  report_cell_usage > $out_dir/cell_usage.txt
  write_netlist $out_dir/synth.v
  exit 0
}

# logic cells by top-level instance, buffers and ties aside
synthesize
write_netlist -flat -paths $out_dir/modules.v
set counts {}
set netlist [open $out_dir/modules.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?(\S+)\s+\($} $line -> cell name]} continue
  if {[string match sg13g2_buf_* $cell] || [string match sg13g2_tie* $cell]} continue
  set module (top)
  regexp {^([^./]+)[./]} $name -> module
  dict incr counts $module
}
close $netlist
set report [open $out_dir/cells_by_module.txt w]
set total 0
foreach module [lsort -dictionary [dict keys $counts]] {
  puts $report [format "%-28s %7d" $module [dict get $counts $module]]
  incr total [dict get $counts $module]
}
puts $report [format "%-28s %7d" total $total]
close $report
file delete $out_dir/modules.v
