source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_routing.tcl]
set before [net_pins]

# cells and wires of the routed layout
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

set cells_before [cell_places]
set wired_before {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend wired_before [$net getName] }
}

# pin changes
# Each line holds an instance, a pin, the net it joins and the net it leaves.
set changes {}
set file [open $::env(CHANGE_LIST)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} { lappend changes [split $line "\t"] }
}
close $file

global_route -start_incremental

set new_nets {}
set spares {}
foreach change $changes {
  lassign $change inst_name pin net_name old_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { utl::error FLW 980 "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 981 "no pin $inst_name/$pin" }
  set old [$iterm getNet]
  set found [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$found ne $old_name} {
    utl::error FLW 982 "$inst_name/$pin is on '$found', the change expects '$old_name'"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }

  # Spares are held against repair, and are freed only while their pins move.
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  if {$held} {
    $inst setDoNotTouch 1
    dict set spares $inst_name 1
  }
}
utl::info FLW 983 "[llength $changes] pins moved, [llength $new_nets] nets made, [dict size $spares] held spares taken"

# nothing but connections may change
set cells_after [cell_places]
if {$cells_after ne $cells_before} {
  utl::error FLW 984 "the change touched cells"
}

set changed [changed_nets $before]
set changed_names [lsort [lmap net $changed {$net getName}]]
utl::info FLW 985 "[llength $changed] nets with other pins"
set out [open $::env(ECO_NETS) w]
puts $out [join $changed_names "\n"]
close $out

write_db $::env(ECO_NETLIST)
write_verilog $::env(ECO_VERILOG)

# route of the changed nets alone
# Every other net is held, so the router leaves its wires as they are. The change's nets
# get the upper layers, which keeps the gates' antenna ratios low without diodes. The
# router's own steps for this come from the tools folder.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact -sorted $changed_names [$net getName]] < 0} { $net setDoNotTouch 1 }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
source $::env(ECO_ROUTE_STEPS)
route_changed_nets $changed $::env(ECO_LAYERS) $::env(REPORTS_DIR)/5_5_change_drc.rpt

foreach net [$block getNets] { $net setDoNotTouch 0 }

# what moved
set cells_after [cell_places]
if {$cells_after ne $cells_before} {
  utl::error FLW 986 "routing touched cells"
}
set antennas [check_antennas]
set opens [wiring_faults]
utl::info FLW 987 "antenna violations $antennas, wiring faults $opens"

write_db $::env(ECO_OUTPUT)
write_sdc $::env(ECO_OUTPUT_SDC)
