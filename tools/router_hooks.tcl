# OpenROAD sets routing layers only for all signal or all clock nets at
# once. The router's own command gives one net its layers.
proc route_net_on_layers {net_name layers} {
    set_net_routing -layers $layers $net_name
}

# Before detailed routing the router's timing repair resizes every cell for
# slack, on paths that meet as well. -few_cells keeps it to failing paths.
proc repair_failing_paths {args} {
    repair_timing {*}$args -few_cells
}
