# Placement regions of the engine's stages and the front ends, held through global placement
# only (flow/scan_enable.tcl removes them), so that the tree and repair buffers place freely.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(20.0 * $units)}]

# bands between the bank rows' halos, and the edges of the columns' shares of the core:
# the core's sides and the middles of the channels between bank columns
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lower_top [$core yMin]
set lower_bottom [$core yMax]
set upper_bottom [$core yMax]
set upper_top [$core yMin]
set columns {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $middle} {
    set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    set upper_top [expr {max($upper_top, [$box yMax])}]
  }
  dict set columns [$box xMin] [$box xMax]
}
set ::region_bands [dict create \
  south [list [$core yMin] [expr {$lower_bottom - $halo}]] \
  central [list [expr {$lower_top + $halo}] [expr {$upper_bottom - $halo}]] \
  north [list [expr {$upper_top + $halo}] [$core yMax]]]
set ::region_edges [list [$core xMin]]
set lefts [lsort -integer [dict keys $columns]]
for {set i 1} {$i < [llength $lefts]} {incr i} {
  set right [dict get $columns [lindex $lefts $i-1]]
  lappend ::region_edges [expr {($right + [lindex $lefts $i]) / 2}]
}
lappend ::region_edges [$core xMax]
if {[llength $::region_edges] != 5} {
  utl::error FLW 960 "[expr {[llength $::region_edges] - 1}] bank columns, expected 4"
}

# a position in columns: 1.5 lies halfway across the share of column 1
proc column_x {position} {
  set index [expr {min(int(floor($position)), 3)}]
  set left [lindex $::region_edges $index]
  set right [lindex $::region_edges $index+1]
  expr {round($left + ($position - $index) * ($right - $left))}
}

proc hold_in_region {name prefix band from to} {
  set block [ord::get_db_block]
  lassign [dict get $::region_bands $band] bottom top
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [column_x $from] $bottom [column_x $to] $top
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} { utl::error FLW 961 "region $name: no cell name starts with $prefix" }
  utl::info FLW 962 "region $name: $count cells of $prefix in the $band band, columns $from to $to"
}

# FRONT_END_REGIONS: the channels whose front ends stay in the south band under their bank
# column, where their event pins are
foreach channel $::env(FRONT_END_REGIONS) {
  set column [expr {$channel / 2}]
  hold_in_region front_end_$channel "g_channel\\\[$channel\\\].u_frontend." south $column [expr {$column + 1}]
}

# ENGINE_REGIONS: MODULE:BAND:FROM:TO, with FROM and TO in columns; instance names keep the
# netlist's escapes, so they are matched by prefix
foreach entry $::env(ENGINE_REGIONS) {
  lassign [split $entry :] module band from to
  hold_in_region [string map {. _} $module] $module. $band $from $to
}
