# Commands of the place-and-route tool that OpenROAD lacks, under the
# project's own names, for the layout scripts of flow/

# Routing layers of single nets
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Hold repair that pads only the ends under the margin
# Without -hold_missed_only the repair also pads ends that already meet the
# margin, to keep slack in hand.
proc repair_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Hold repair on the detailed routes
# One command extracts, repairs and routes the touched nets again. Its hold
# repair pads only the ends under the margin, as repair_hold does.
proc repair_on_routes {hold_margin extract_args route_args} {
    repair_routed_timing -hold_margin $hold_margin -hold_args {-hold_missed_only} \
        -extract_args $extract_args -route_args $route_args
}

# Noise cures of the repair
# The repair's own crosstalk cure sharpens the edges of every net among and
# over hardened blocks; no limit of the SDC or Liberty asks for it.
proc skip_noise_cures {} {
    set_signoff_parts -noise_cures 0
}
