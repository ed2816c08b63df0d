source $::env(PLATFORM_DIR)/setRC.tcl

# Once set_routing_layers is given, laypnr prices clock trunks by the layers they will be
# routed on and leads wires round the layers that the banks close, where OpenROAD, the
# sign-off's timer, estimates every net from set_wire_rc and set_layer_rc alone. Gcell
# centers give OpenROAD's estimate, so that the flow repairs what OpenROAD would read.
set_global_route_estimate centers
