# Steps of the layout scripts that use the layout tool's own commands

# Setup and hold repair on extracted routes, with the tool's incremental reroute
proc repair_on_routes {hold_percent bottom top} {
    repair_routed_timing \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -hold_args [list -max_buffer_percent $hold_percent] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Opens and shorts in the routed wires
proc check_routes {} {
    check_wiring
}
