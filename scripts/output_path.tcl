# openroad -exit scripts/output_path.tcl, with LEFS, LIBS, DEF, SDC, PROJECT, CLOCKS (ideal or
# propagated), RC_FILE and OUT set; optional: TO_max and TO_min name the ports to report,
# WRITE_SDC saves the constraints as read, ROUTING_LAYERS, and ENDS for every endpoint's slack
set out $::env(OUT)
set propagated [expr {$::env(CLOCKS) eq "propagated"}]

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
if {[info exists ::env(ROUTING_LAYERS)]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
}
source $::env(RC_FILE)
estimate_parasitics -placement

# constraints, from the project's root as the flow and the sign-off read them
set here [pwd]
cd $::env(PROJECT)
if {$propagated} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
cd $here
if {$propagated} { set_propagated_clock [all_clocks] }
# A load that the constraints set after the estimate is timed wrongly until the next one.
estimate_parasitics -placement
if {[info exists ::env(WRITE_SDC)]} { write_sdc -no_timestamp $::env(WRITE_SDC) }

# inputs as read
set facts [open $out/facts.txt w]
foreach lib [get_libs *] {
  puts $facts "liberty [get_name $lib] [get_property $lib filename]"
}
with_output_to_variable text { report_layer_rc }
puts $facts [string trimright $text]

# worst result output path of each side, or the one named
set ports [get_ports {res_valid res_data*}]
foreach side {max min} {
  if {[info exists ::env(TO_$side)]} {
    set end($side) [get_ports $::env(TO_$side)]
  } else {
    set path_end [lindex [find_timing_paths -to $ports -path_delay $side -group_path_count 1] 0]
    set end($side) [get_ports [get_full_name [[$path_end path] pin]]]
  }
  puts $facts "end $side [get_full_name $end($side)]"
  report_checks -to $end($side) -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 4 > $out/$side.rpt
}

# caps of every net and cell pin along the setup path
set path_end [lindex [find_timing_paths -to $end(max) -path_delay max -group_path_count 1] 0]
set nets {}
# A port's net is that of the cell pin next to it on the path.
foreach pin [[$path_end path] pins] {
  if {[$pin is_top_level_port]} continue
  lappend nets [get_full_name [$pin net]]
  puts $facts [format "pin %s %.4f" [get_full_name $pin] [get_property [$pin liberty_port] capacitance]]
}
foreach net [lsort -unique $nets] {
  with_output_to_variable text [list report_net -digits 4 $net]
  foreach line [split $text \n] {
    if {[regexp {^ (Pin|Wire|Total) capacitance: (\S+)} $line -> kind value]} {
      puts $facts "net $net [string tolower $kind] $value"
    } elseif {[regexp {^ (\S+) output port pin (\S+)} $line -> port value]} {
      puts $facts "load $port $value"
    }
  }
}
close $facts

# setup slack of every endpoint
if {[info exists ::env(ENDS)]} {
  set file [open $out/ends.txt w]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
    puts $file [format "%s %.4f" [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e9}]]
  }
  close $file
}

# the same paths without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach side {max min} {
  report_checks -to $end($side) -path_delay $side -format full_clock_expanded -fields {slew cap input_pins} \
    -digits 4 > $out/${side}_underated.rpt
}
