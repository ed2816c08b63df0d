source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set stem [file rootname $::env(ECO_OUTPUT)]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_routing.tcl]
set before [net_pins]
set before_cells {}
foreach inst [$block getInsts] { dict set before_cells [$inst getName] 1 }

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
set eco_target {}
set eco_changed_pins {}
set eco_replaced_nets {}
source $::env(ECO_CONES)
set new_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} { lappend new_insts $inst }
}
utl::info FLW 970 "[llength $new_insts] cells brought in"

# one clock net per bank
# B_CLK leaves its leaf for the net of the buffer that drives A_CLK of the same bank.
set moved_clock_pins {}
set left_leaves {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set read_clock [$inst findITerm A_CLK]
  set write_clock [$inst findITerm B_CLK]
  if {$read_clock eq "NULL" || $write_clock eq "NULL"} continue
  set net [$read_clock getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {![string match bank_read_buffer_* $driver]} {
    utl::error FLW 978 "[$inst getName]/A_CLK is driven by '$driver', not by a bank read buffer"
  }
  set leaf [$write_clock getNet]
  if {$leaf eq $net} continue
  $write_clock disconnect
  $write_clock connect $net
  lappend moved_clock_pins "[$inst getName]/B_CLK"
  lappend left_leaves [$leaf getName]
  set loads [expr {[llength [$leaf getITerms]] - 1}]
  utl::info FLW 979 "[$inst getName]/B_CLK from [$leaf getName] ($loads loads left) to [$net getName] of $driver"
}

# logic that drove the changed pins and now drives nothing
set removed {}
proc sweep {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} return
  }
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend ::removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach input $inputs { sweep $input }
}
# Tree buffers that drove only B_CLK pins go too, as the tree step removes repeaters left
# without a load.
foreach name [concat [lsort -unique $eco_replaced_nets] [lsort -unique $left_leaves]] {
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

# A new cell that drives a changed pin starts beside it, at the middle of the pins where it
# drives several, and every other new cell at the middle of the placed cells that drive it
# and that it drives. All are legalized into the nearest free sites with every other cell
# held where it stands.
proc target_place {inst} {
  set xs {}
  set ys {}
  foreach target [dict get $::eco_target [$inst getName]] {
    set owner [[ord::get_db_block] findInst [string map {\\ {}} [file dirname $target]]]
    set box [[$owner findITerm [file tail $target]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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

set unplaced {}
foreach inst $new_insts {
  set output [lindex [lsearch -all -inline -not [lmap iterm [$inst getITerms] \
    {expr {[$iterm isOutputSignal] ? [$iterm getNet] : ""}}] {}] 0]
  set drives_pin 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] isBlock]} { set drives_pin 1 }
  }
  if {$drives_pin} {
    $inst setLocation {*}[target_place $inst]
    $inst setPlacementStatus PLACED
  } else {
    lappend unplaced $inst
  }
}
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set place [connection_centre $inst]
    if {$place eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $unplaced]} {
    utl::error FLW 973 "[llength $left] new cells connect to no placed cell"
  }
  set unplaced $left
}
set new_names {}
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}
legalize
set farthest 0
foreach inst $new_insts {
  lassign [target_place $inst] target_x target_y
  lassign [centre $inst] x y
  set farthest [expr {max($farthest, abs($x - $target_x) + abs($y - $target_y))}]
}
utl::info FLW 980 "new cells placed up to [format %.1f [expr {$farthest / 1000.0}]] um from the pins that their cones feed"

# changed endpoints: the changed macro pins, and the port B pins of the banks whose clock moved
set endpoints {}
foreach name $eco_changed_pins { lappend endpoints [get_pins $name] }
foreach name $moved_clock_pins {
  set bank [sta::db_inst_to_sta [$block findInst [file dirname $name]]]
  foreach pin [get_pins -of_objects $bank -filter "direction == input"] {
    if {[regexp {^B_(DIN|ADDR|MEN|WEN)} [get_property $pin lib_pin_name]]} { lappend endpoints $pin }
  }
}

proc report_endpoints {stage} {
  puts "== changed endpoints, $stage"
  set worst {}
  foreach pin $::endpoints {
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set group [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    foreach {side slack} [list setup $setup hold $hold] {
      if {![dict exists $worst $group $side] || $slack < [dict get $worst $group $side]} {
        dict set worst $group $side $slack
      }
    }
    if {[string match A_* $group]} { puts [format "%-56s setup %8.3f  hold %8.3f" $name $setup $hold] }
  }
  dict for {group sides} $worst {
    puts [format "worst at %-6s setup %8.3f  hold %8.3f" $group [dict get $sides setup] [dict get $sides hold]]
  }
}

# Timing misses at the changed endpoints, and limit violations, which the 2.0 layout had
# none of, so that any one of them comes from the change.
proc violations {} {
  set found {}
  foreach pin $::endpoints {
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      if {$slack < 0} { lappend found "[get_full_name $pin] $side slack [format %.3f $slack] ns" }
    }
  }
  return [concat $found [limit_violations]]
}

# Repair is confined to the cells and nets of the change: all others are held untouched
# while it runs, because a repair of the whole design would change cells that the frozen
# check keeps.
estimate_parasitics -placement
report_endpoints "placed"
set found [violations]
if {[llength $found]} {
  foreach item $found { utl::info FLW 981 "to repair: $item" }
  set touched {}
  foreach net [changed_nets $before] { dict set touched [$net getName] 1 }
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} { lappend kept_cells [sta::db_inst_to_sta $inst] }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} { lappend kept_nets [sta::db_net_to_sta $net] }
  }
  set_dont_touch $kept_cells
  set_dont_touch $kept_nets
  repair_design
  repair_timing -hold -skip_cell_moves
  unset_dont_touch $kept_cells
  unset_dont_touch $kept_nets
  set new_names {}
  foreach inst [$block getInsts] {
    if {![dict exists $before_cells [$inst getName]]} { dict set new_names [$inst getName] 1 }
  }
  foreach name [dict keys $new_names] {
    set inst [$block findInst $name]
    if {[dict exists $eco_target $name]} continue
    set input [[$inst findITerm A] getNet]
    utl::info FLW 984 "repair added $name ([[$inst getMaster] getName]) on [$input getName]"
  }
  legalize
  estimate_parasitics -placement
  report_endpoints "repaired"
  set found [violations]
  foreach item $found { utl::warn FLW 983 "left after the repair: $item" }
} else {
  utl::info FLW 982 "no timing miss at the changed endpoints and no limit violation, nothing to repair"
}

# A setup miss at a changed pin is not repaired here: the cone would need another register.
foreach item $found {
  if {[string match "* max slack *" $item]} { utl::error FLW 985 "setup missed after the change: $item" }
}

# fillers that no new cell overlaps, back under their own names
set rows {}
foreach name [dict keys $new_names] {
  set box [[$block findInst $name] getBBox]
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

# Nets whose pins were added, removed or moved lose their wires and are routed again.
route_changes [changed_nets $before] $stem -prefix ECO_FILLER_

# extracted timing, each corner with its own capacitance
source [file join [file dirname [info script]] parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_corners $stem
report_endpoints "routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {![design_is_routed]} {
  utl::error FLW 977 "the changed design has unrouted nets"
}
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp $stem.sdc
