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
source flow/lib/clock.tcl

# timing view
# The late arrival of a clock's rising edge at a pin, and the midpoint of
# its early and late arrivals, in ns.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::view_corner -digits 6 $pin]
    if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $text -> early late]} {
        error "views: no arrival of $clock at [get_full_name $pin]"
    }
    list $late [expr {($early + $late) / 2}]
}

if {[info exists view_corner]} {
    read_spef -corner $view_corner $results/route_$view_corner.spef

    # Clock arrivals at the rising-edge registers, counted as the port
    # budgets count them. SRAMs and clock gates are no sinks of the tree.
    foreach clock {core_clk sns_clk} {
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
            lappend arrivals [lindex [clock_arrival $pin $clock] 1]
        }
        if {![llength $arrivals]} { error "views: no register on $clock" }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set budget_mean [mean_clock_arrival $clock]
        if {abs($mean - $budget_mean) > 1e-4} {
            error [format "views: %s mean arrival %.4f ns, but the budgets count from %.4f ns" $clock $mean $budget_mean]
        }
        puts [format "views: %s %s mean arrival %.3f ns over %d registers, from %.3f to %.3f ns" \
            $view_corner $clock $mean [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }

    # The capture register is the flops that the sensor inputs reach first.
    # capture_live, which takes the synchronized reset, hangs on the
    # domain's tree and is no part of it.
    set sensor_inputs [lsearch -all -inline -not -regexp [port_names sns_*] {^sns_(clk|rst_n)$}]
    set capture {}
    foreach pin [input_register_pins [get_ports $sensor_inputs]] {
        if {![string match u_pixel_path.u_sensor_fifo.capture_* [get_full_name $pin]]} {
            error "views: [get_full_name $pin] takes a sensor input outside the capture register"
        }
        lappend capture [lindex [clock_arrival $pin sns_clk] 0]
    }
    if {![llength $capture]} { error "views: no capture register behind the sns_* inputs" }
    puts [format "views: %s sns_clk capture register late insertion %.3f to %.3f ns over %d flops" \
        $view_corner [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] [llength $capture]]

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
    # mirrored instances are allowed
    if {[string trim $line] eq "CLASS BLOCK ;"} {
        lappend edited $line "  SYMMETRY X Y ;"
        continue
    }
    regexp {^\s*LAYER (\S+) ;} $line -> layer
    if {$layer in $open_layers && [string trim $line] eq $whole} {
        lappend edited [format "     RECT  0 0 %g %g ;" $width [expr {$height - 300}]]
        lappend edited [format "     RECT  0 %g %g %g ;" [expr {$height - 300}] [expr {$width - 300}] $height]
        incr opened
        continue
    }
    lappend edited $line
}
if {[lsearch -exact $edited "  SYMMETRY X Y ;"] < 0} {
    error "views: no CLASS BLOCK line in the abstract"
}
if {$opened != [llength $open_layers]} {
    error "views: opened the keep-out on $opened of [llength $open_layers] layers of the abstract"
}
set channel [open $results/$top.lef w]
puts -nonewline $channel [join $edited \n]
close $channel
