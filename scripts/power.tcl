foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# design and parasitics
if {[info exists ::env(SPEF)]} {
  read_verilog $::env(NETLIST)
  link_design tof_hist
  read_sdc $::env(SDC)
  read_spef $::env(SPEF)
} else {
  read_def $::env(DEF)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# activity
read_saif -scope tof_hist_tb/dut $::env(SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "FAIL power $::env(WINDOW): no activity annotation in\n$annotation"
  exit 1
}

# power by group
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
foreach group {Macro Pad Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts]} {
    puts "FAIL power $::env(WINDOW): no $group row in the power report"
    exit 1
  }
  set power($group) [expr {$watts * 1e3}]
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
puts [format "power %s %.4f %.4f %.4f %d %d" $::env(WINDOW) $cells $power(Macro) $power(Total) \
  $annotated [expr {$annotated + $unannotated}]]

# power of each cell, for the breakdown by group
if {[info exists ::env(INSTANCES)]} {
  report_power -instances [get_cells *] -digits 9 > $::env(INSTANCES)
}

# The flops once more with every pin but the clock at its duty and without toggles, which
# leaves the internal power that the clock alone costs them. This runs last, because it
# overrides the window's activity.
if {[info exists ::env(FLOP_CLOCK)]} {
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {![string match RM_IHPSG13* [get_property $cell ref_name]]} {
      lappend flops $cell
    }
  }
  # Every duty is read before the first change, because each change makes the next read
  # propagate the whole design's activity again.
  set held {}
  foreach cell $flops {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_register_clock]} {
        lappend held $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $held {
    set_power_activity -pins $pin -activity 0 -duty $duty
  }
  report_power -instances $flops -digits 9 > $::env(FLOP_CLOCK)
}
