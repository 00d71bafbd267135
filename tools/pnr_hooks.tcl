# Commands of the place-and-route tool that OpenROAD lacks, under the
# project's own names, for the layout scripts of flow/

# Routing layers of single nets
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Hold repair on the detailed routes
# One command extracts, repairs and routes the touched nets again.
proc repair_on_routes {hold_margin extract_args route_args} {
    repair_routed_timing -hold_margin $hold_margin -extract_args $extract_args -route_args $route_args
}
