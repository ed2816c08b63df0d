source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(ECO_OUTPUT)]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# routing session of the change
# Fillers go first, since every free site holds one. Those that no new cell needs are put
# back under their own names once the new cells are placed.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# the synthesized cones
source $::env(ECO_CONES)
set new_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend new_insts $inst }
}
utl::info FLW 970 "[llength $new_insts] cells brought in"

# Sources of the clock, reset and scan enable pins, through the buffers and inverters of their
# trees. Inverters come in pairs, so a net inside a tree may carry the inverted signal: only
# nets an even number of inverters behind the source are kept.
proc tree_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    lappend nets [list $net $inverted]
    set source ""
    foreach bterm [$net getBTerms] { set source [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$source eq "" && $driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
        continue
      }
      set source [$inst getName]
    }
    set kept {}
    foreach entry $nets {
      lassign $entry net parity
      if {$parity == $inverted} { lappend kept $net }
    }
    return [list $source $kept]
  }
  return [list "" {}]
}

set fanout_limit 8

proc loads {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc leaf {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_centre {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] eq "NONE"} continue
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# flops behind each clock gate, and the nets of each tree
set gate_flops {}
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "NONE"} {
    foreach pin {CLK RESET_B SCE} {
      lassign [tree_path [$inst findITerm $pin]] source nets
      if {$pin eq "CLK"} { dict lappend gate_flops $source $inst }
      foreach net $nets { dict set tree_nets $pin $source [$net getName] $net }
    }
  }
}

# the net of a tree nearest a place with room for one more pin, a leaf net where one has room
proc tree_net {pin source place} {
  set best ""
  foreach net [dict values [dict get $::tree_nets $pin $source]] {
    if {[loads $net] >= $::fanout_limit} continue
    set gap [distance [net_centre $net] $place]
    if {![leaf $net]} { set gap [expr {$gap + 1000000000}] }
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} { utl::error FLW 971 "no net of the $pin tree of $source has room for another pin" }
  return $best
}

# a new cell goes to the middle of the placed cells that drive it and that it drives
proc connection_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
    } elseif {[$iterm isOutputSignal]} {
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    } else {
      continue
    }
    foreach other $others {
      if {[[$other getInst] getPlacementStatus] eq "NONE"} continue
      lassign [centre [$other getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# A new flop sits beside its neighbour, the nearest flop behind the same clock gate, and goes
# into the scan chain just ahead of it. Its clock, reset and scan enable come from the nets of
# the neighbour's trees nearest to it that drive fewer than eight pins: leaf nets where one has
# room, else nets of the trunk.
set unplaced $new_insts
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set place [connection_centre $inst]
    if {$place eq {}} {
      lappend left $inst
      continue
    }
    set name [$inst getName]
    if {[dict exists $eco_clock_gate $name]} {
      set gate [dict get $eco_clock_gate $name]
      set neighbour ""
      foreach flop [dict get $gate_flops $gate] {
        set gap [distance [centre $flop] $place]
        if {$neighbour eq "" || $gap < $neighbour_gap} {
          set neighbour $flop
          set neighbour_gap $gap
        }
      }
      set place [centre $neighbour]
      foreach pin {CLK RESET_B SCE} {
        set source [lindex [tree_path [$neighbour findITerm $pin]] 0]
        [$inst findITerm $pin] connect [tree_net $pin $source $place]
      }
      set chain [[$neighbour findITerm SCD] getNet]
      [$neighbour findITerm SCD] disconnect
      [$inst findITerm SCD] connect $chain
      [$neighbour findITerm SCD] connect [[$inst findITerm Q] getNet]
      set clock [[$inst findITerm CLK] getNet]
      utl::info FLW 972 "$name ahead of [$neighbour getName] in its chain, clocked from [$clock getName] ([loads $clock] pins)"
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    utl::error FLW 973 "[llength $left] new cells connect to no placed cell"
  }
  set unplaced $left
}

# logic that drove the changed registers and now drives nothing
set removed {}
proc sweep {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach input $inputs { sweep $input }
}
foreach name $eco_replaced_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { sweep $net }
}
utl::info FLW 974 "[llength $removed] cells left without loads removed: [join $removed {, }]"

# The netlist is proved equal to the changed RTL before anything is placed, and a later run
# goes on only if its netlist is the proved one.
write_verilog $stem.v
if {[info exists ::env(ECO_PROVED)]} {
  if {[exec grep -v {^//} $stem.v] ne [exec grep -v {^//} $::env(ECO_PROVED)]} {
    utl::error FLW 975 "the changed netlist differs from the proved one, $::env(ECO_PROVED)"
  }
} else {
  write_db $::env(ECO_OUTPUT)
  exit
}

# legal sites for the new cells, every other cell held where it stands
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# fillers that no new cell overlaps, back under their own names
set rows {}
foreach inst $new_insts {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set db [ord::get_db]
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set master [$db findMaster $master]
  if {[dict exists $rows $y]} {
    set right [expr {$x + [$master getWidth]}]
    set free 1
    foreach span [dict get $rows $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} { set free 0 }
    }
    if {!$free} continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
utl::info FLW 976 "$restored of [llength $fillers] fillers kept"

# changed endpoints
set endpoints {}
foreach inst $new_insts {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lappend endpoints "[$inst getName]/D" "[$inst getName]/SCD"
}
foreach inst $new_insts {
  set q [$inst findITerm Q]
  if {$q eq "NULL"} continue
  foreach iterm [[$q getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend endpoints "[[$iterm getInst] getName]/SCD"
    }
  }
}
foreach name $eco_changed_registers { lappend endpoints "$name/D" }

proc report_endpoints {stage} {
  puts "== changed endpoints, $stage"
  foreach name $::endpoints {
    set pin [get_pins $name]
    puts [format "%-70s setup %8.3f  hold %8.3f" $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

estimate_parasitics -placement
report_endpoints "placed"

# routes of the changed nets
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/[file tail $stem]_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# extracted timing, each corner with its own capacitance
source [file join [file dirname [info script]] parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach corner $::env(CORNERS) {
  write_corner_spef $stem.spef $corner ${stem}_$corner.spef
  read_spef -corner $corner ${stem}_$corner.spef
}
report_endpoints "routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {![design_is_routed]} {
  utl::error FLW 977 "the changed design has unrouted nets"
}
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $stem.sdc
