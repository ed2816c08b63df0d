foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)

  # drivers of a load without parasitics
  set unannotated 0
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    # open outputs, such as the spare cells', have no net
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  puts "unannotated $unannotated"
}

foreach delay {max min} {
  puts [format "worst %s %.4f" $delay [worst_slack -$delay]]
}

# clock arrival at the registers that the port budgets count from
foreach name $::env(REFERENCES) {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach delay {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
    if {$path eq "NULL"} {
      puts "FAIL no clock arrival at $name"
      exit 1
    }
    lappend times [format %.4f [sta::time_sta_ui [$path arrival]]]
  }
  puts "reference $name [join $times]"
}

# worst setup and hold slack of each port group
foreach {group patterns side} $::env(PORT_GROUPS) {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "FAIL no port of group $group"
    exit 1
  }
  foreach delay {max min} {
    set worst none
    foreach end [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set pin [get_full_name [[$end path] pin]]
      }
    }
    if {$worst eq "none"} {
      puts "slack $group $delay none"
    } else {
      set capture none
      set clock_pin ""
      set end_pin [get_pins -quiet $pin]
      if {$end_pin ne ""} {
        set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $end_pin]]/CLK"]
      }
      if {$clock_pin ne ""} {
        set times {}
        foreach bound {min max} {
          set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $bound]
          if {$path ne "NULL"} { lappend times [format %.4f [sta::time_sta_ui [$path arrival]]] }
        }
        if {[llength $times] == 2} { set capture [join $times ,] }
      }
      puts [format "slack %s %s %.4f %s %s" $group $delay $worst $pin $capture]
    }
  }
}
