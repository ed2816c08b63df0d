source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(ECO_OUTPUT)]

# Later metal-only changes may not resize or buffer, and one spare gate 200 um away costs
# them up to 0.6 ns at the slow corner. Recovery therefore runs against a clock tightened by
# the room they keep, and the cells that feed an endpoint already under that room are held.
set room $::env(RECOVERY_ROOM)
set period $::env(RECOVERY_PERIOD)
set ::env(CORE_PERIOD) [expr {$period - $room}]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_routing.tcl]
define_process_corner -ext_model_index 0 X

# setup slack of every endpoint at the slow corner, and hold at the fast one, against the
# release clock
proc endpoint_slacks {side scene} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [$path_end pin]]
    dict set slacks $name [expr {[sta::time_sta_ui [$path_end slack]] + ($side eq "max" ? $::room : 0)}]
  }
  return $slacks
}

proc histogram {slacks title} {
  set bins {-1e9 0 0.1 0.2 0.3 0.4 0.5 0.75 1.0 1.5 2.0 3.0 1e9}
  set counts [lrepeat [expr {[llength $bins] - 1}] 0]
  dict for {name slack} $slacks {
    for {set i 0} {$i < [llength $bins] - 1} {incr i} {
      if {$slack >= [lindex $bins $i] && $slack < [lindex $bins $i+1]} {
        lset counts $i [expr {[lindex $counts $i] + 1}]
        break
      }
    }
  }
  puts "slack histogram $title, [dict size $slacks] endpoints"
  for {set i 0} {$i < [llength $bins] - 1} {incr i} {
    set low [lindex $bins $i]
    set high [lindex $bins $i+1]
    set label [expr {$low < -1e8 ? "below $high" : $high > 1e8 ? "$low and above" : "$low to $high"}]
    puts [format "  %-16s %6d" $label [lindex $counts $i]]
  }
}

extract_corners $stem
set setup_before [endpoint_slacks max slow]
set hold_before [endpoint_slacks min fast]
histogram $setup_before "setup at the slow corner before recovery, ns at $period ns"

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill* [$master getName]]} { set area [expr {$area + [$master getWidth] * [$master getHeight]}] }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  expr {$area / double($units * $units)}
}

# cells in the logic cone of an endpoint's net, back to registers, banks and ports
proc cone {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $cells [$inst getName]] || [$inst isBlock] || [string match sg13g2_sdf* $master]} continue
      dict set cells [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend nets [$input getNet] }
      }
    }
  }
  return $cells
}

set held {}
set short_ends {}
dict for {name slack} $setup_before {
  if {$slack >= $room} continue
  lappend short_ends $name
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 975 "no pin or port $name" }
    set net [$bterm getNet]
  }
  set held [dict merge $held [cone $net]]
}
dict for {name inst} $held { $inst setDoNotTouch 1 }
utl::info FLW 976 "[llength $short_ends] endpoints under [format %.2f $room] ns of setup slack, [dict size $held] cells held"
foreach name $short_ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  set_false_path -setup -to $pin
}

set before [net_pins]
set area_before [cell_area]
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100
detailed_placement
check_placement -verbose
route_changes [changed_nets $before] $stem
utl::info FLW 970 "cell area [format %.0f $area_before] to [format %.0f [cell_area]] um2"

dict for {name inst} $held { $inst setDoNotTouch 0 }
foreach name $short_ends {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  unset_path_exceptions -setup -to $pin
}
extract_corners $stem
set setup_after [endpoint_slacks max slow]
set hold_after [endpoint_slacks min fast]
histogram $setup_after "setup at the slow corner after recovery, ns at $period ns"

# what recovery may not do
set faults 0
dict for {name slack} $setup_before {
  if {![dict exists $setup_after $name]} continue
  set after [dict get $setup_after $name]
  if {$slack >= $room && $after < $room} {
    utl::warn FLW 971 "$name: setup slack [format %.3f $slack] ns fell to [format %.3f $after] ns"
    incr faults
  } elseif {$slack < $room && $after < $slack - 0.01} {
    utl::warn FLW 972 "$name: setup slack [format %.3f $slack] ns, under the room kept, fell to [format %.3f $after] ns"
    incr faults
  }
}
dict for {name slack} $hold_after {
  if {$slack < 0} {
    utl::warn FLW 973 "$name: hold slack [format %.3f $slack] ns at the fast corner"
    incr faults
  }
}
if {$faults} {
  utl::error FLW 974 "$faults endpoints lost slack that recovery must keep"
}
if {![design_is_routed]} {
  utl::error FLW 964 "the recovered design has unrouted nets"
}
write_db $::env(ECO_OUTPUT)
