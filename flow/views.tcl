# VIEW is slow or fast for that corner's timing view, func or shift for
# that mode's constraints as timed on this layout, abstract for the LEF, or
# typical for the parasitics of the typical corner.

set view $::env(VIEW)
set sdc_mode func
if {$view in {slow fast}} {
    set view_corner $view
    set sdc_views 1
} elseif {$view in {func shift}} {
    set sdc_mode $view
} elseif {$view ni {abstract typical}} {
    error "views: unknown view $view"
}
set design_input final.odb
set ::clock_tree_built 1
source flow/lib/setup.tcl
source flow/lib/query.tcl

# timing view
if {[info exists view_corner]} {
    read_spef -corner $view_corner $results/route_$view_corner.spef
    write_timing_model -corner $view_corner -library_name ${top}_$view_corner $results/${top}_$view_corner.lib
    exit
}

# Constraints of one mode as timed on this layout. The budgets' reference
# pins are chosen when the constraints are read, from the clock arrivals at
# hand, so the constraints are read again once the routed parasitics are in.
if {$view in {func shift}} {
    foreach corner {slow fast} {
        read_spef -corner $corner $results/route_$corner.spef
    }
    read_sdc constraints/$top.sdc
    write_sdc -no_timestamp $results/${top}_$view.sdc
    exit
}

# typical parasitics
# The flow times slow and fast only. The typical corner is extracted here
# with the kit's nominal rules, for the SRAM slew report.
if {$view eq "typical"} {
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    write_spef $results/route_typical.spef
    exit
}

# abstract
write_abstract_lef -bloat_occupied_layers $results/$top.lef

# The abstract blocks every layer over the whole die. The layers up to met3
# are opened again over the keep-out, where the chip places its monitor.
set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set whole [format "RECT  0 0 %g %g ;" $width $height]
set open_layers {nwell pwell li1 met1 met2 met3}
set channel [open $results/$top.lef]
set lines [split [read $channel] \n]
close $channel
set layer ""
set opened 0
set edited {}
foreach line $lines {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$layer in $open_layers && [string trim $line] eq $whole} {
        lappend edited [format "     RECT  0 0 %g %g ;" $width [expr {$height - 300}]]
        lappend edited [format "     RECT  0 %g %g %g ;" [expr {$height - 300}] [expr {$width - 300}] $height]
        incr opened
        continue
    }
    lappend edited $line
}
if {$opened != [llength $open_layers]} {
    error "views: opened the keep-out on $opened of [llength $open_layers] layers of the abstract"
}
set channel [open $results/$top.lef w]
puts -nonewline $channel [join $edited \n]
close $channel
