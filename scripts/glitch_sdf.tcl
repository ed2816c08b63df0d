# openroad -exit scripts/glitch_sdf.tcl, with LEFS, LIBS (typical), NETLIST, SDC, SPEF and SDF set
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tof_hist
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# every driver with a load extracted; unused bank outputs, spare outputs and unused input ports have no wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL no parasitic annotation report"
  exit 1
}
set loaded 0
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "FAIL $name drives a net without parasitics"
    incr loaded
  } else {
    incr unloaded
  }
}
if {$loaded > 0 || $loaded + $unloaded != $listed} {
  puts "FAIL $loaded of $listed unannotated drivers have loads, [expr {$listed - $loaded - $unloaded}] not read"
  exit 1
}
puts "$unloaded unannotated drivers, none with a load"

write_sdf -divider . -digits 4 -include_typ -no_timestamp $::env(SDF)
puts "wrote $::env(SDF)"
