# where pins sit, per net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# nets whose pins were added, removed or moved since the pins in before, supplies aside
proc changed_nets {before} {
  set nets {}
  dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  return $nets
}

proc limit_violations {} {
  set found {}
  foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                          fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} { lappend found "$count $kind violations" }
  }
  return $found
}

# The nets lose their wires and are routed again inside the incremental session, and the free
# sites are filled, with any further arguments given to the filler placement.
proc route_changes {nets stem args} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  utl::info FLW 962 "[llength $nets] nets to route again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/[file tail $stem]_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement {*}$args $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
