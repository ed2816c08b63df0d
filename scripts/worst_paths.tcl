source [file join [file dirname [info script]] timing_session.tcl]
set out $::env(OUT)

# worst paths of each group
set fields {input_pin slew cap fanout}
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields $fields -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded \
  -fields $fields -digits 4 > $out/hold.rpt

# register pairs that set the skew
report_clock_skew -setup -digits 4 > $out/skew_setup.rpt
report_clock_skew -hold -digits 4 > $out/skew_hold.rpt

# the branch to the latest clock pin of clk
proc arrival {pin {edge rise}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL"} { return "" }
  sta::time_sta_ui [$path arrival]
}

set latest ""
set latest_time -1
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set time [arrival $pin]
  if {$time ne "" && $time > $latest_time} {
    set latest $pin
    set latest_time $time
  }
}
if {$latest eq ""} {
  puts "FAIL no clock pin of clk has an arrival"
  exit 1
}

# The edge is followed back through the tree, turning at each inverter.
set branch [open $out/branch.rpt w]
set pin $latest
set edge rise
while {1} {
  puts $branch [format "%.4f %s %s" [arrival $pin $edge] [get_full_name $pin] $edge]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts $branch "clk (port)"
    break
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  puts $branch [format "%.4f %s %s (%s)" [arrival $driver $edge] [get_full_name $driver] $edge $master]
  if {[string match *_inv_* $master]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  set pin [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock"] 0]
  if {$pin eq ""} {
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}
close $branch
