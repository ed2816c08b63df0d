# laypnr's own steps of a metal-only change, sourced by flow/metal_change.tcl

# The changed nets keep to the given layers, and detailed_route cures antennas with metal
# bridges alone, so that no diode or repeater is added.
proc route_changed_nets {nets layers drc_report} {
  if {$layers ne ""} {
    set_net_routing -layers $layers $nets
  }
  global_route -end_incremental
  detailed_route -bridge_antennas -output_drc $drc_report -verbose 1
}

proc wiring_faults {} {
  return [check_wiring]
}
