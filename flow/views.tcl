# VIEW is slow or fast for that corner's timing view, or abstract for the
# LEF and the functional constraints as timed on this layout.

set view $::env(VIEW)
if {$view in {slow fast}} {
    set view_corner $view
    set sdc_views 1
} elseif {$view ne "abstract"} {
    error "views: unknown view $view"
}
set design_input final.odb
set sdc_mode func
set ::clock_tree_built 1
source flow/lib/setup.tcl

# timing view
if {$view ne "abstract"} {
    read_spef -corner $view_corner $results/route_$view_corner.spef
    write_timing_model -corner $view_corner -library_name ${top}_$view_corner $results/${top}_$view_corner.lib
    exit
}

# abstract and constraints
write_abstract_lef -bloat_occupied_layers $results/$top.lef
foreach corner {slow fast} {
    read_spef -corner $corner $results/route_$corner.spef
}
write_sdc -no_timestamp $results/$top.sdc
