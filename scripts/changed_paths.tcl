source [file join [file dirname [info script]] timing_session.tcl]

set file [open $::env(NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {[llength $names] == 0} {
  puts "FAIL no changed nets in $::env(NETS)"
  exit 1
}

# worst setup and hold slack through each net of the change, taken at its loads
puts [format "%-40s %5s %8s %8s" net loads setup hold]
set all_setup ""
set all_hold ""
set missing 0
foreach name $names {
  set name [string map {\\ {}} $name]
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  # a new net's index reads as a bus bit
  if {$net eq ""} { set net [get_nets -quiet $name] }
  if {$net eq ""} {
    puts "FAIL no net $name"
    incr missing
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set setup [worst_slack_at $loads max]
  set hold [worst_slack_at $loads min]
  foreach {value side} [list $setup all_setup $hold all_hold] {
    if {$value ne "" && ([set $side] eq "" || $value < [set $side])} { set $side $value }
  }
  puts [format "%-40s %5d %8s %8s" $name [llength $loads] \
    [expr {$setup eq "" ? "-" : [format %.3f $setup]}] [expr {$hold eq "" ? "-" : [format %.3f $hold]}]]
}
puts [format "worst over the change: setup %s, hold %s" \
  [expr {$all_setup eq "" ? "-" : [format %.3f $all_setup]}] [expr {$all_hold eq "" ? "-" : [format %.3f $all_hold]}]]
if {$missing > 0 || $all_setup eq "" || $all_setup < 0 || ($all_hold ne "" && $all_hold < 0)} {
  puts "FAIL changed paths"
  exit 1
}
puts "PASS changed paths"
