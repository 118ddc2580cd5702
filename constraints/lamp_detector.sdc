# The sign-off modes are func and shift. The flow times with sdc_mode flow,
# which has the functional clocks and leaves scan_en and test_mode free, so
# that shift paths get hold repair as well.
if {[info exists ::sdc_mode]} {
    set sdc_mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift flow}} {
    error "lamp_detector.sdc: unknown mode $sdc_mode"
}
set sdc_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
if {$sdc_mode eq "shift"} {
    set core_period 40.0
    set sns_period 40.0
} else {
    set core_period 13.333
    set sns_period 26.936
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sns_clk -period $sns_period [get_ports sns_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$sdc_tree_built} {
    set_propagated_clock [all_clocks]
}

# case analysis
# scan_en and test_mode select the test paths. Each sign-off mode holds
# them at its own values so that the other mode's paths are not timed.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# in shift the resets stay released so that the chains shift through every flop
if {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports core_rst_n]
    set_case_analysis 1 [get_ports sns_rst_n]
}

# derates
# Late cell delays carry 5% OCV and 4% aging (1.05 x 1.04). The SRAMs have a
# typical view only, so they carry 10% OCV instead of 5%.
set_timing_derate -late 1.092 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.144 -cell_delay $sram_cells
set_timing_derate -early 0.90 -cell_delay $sram_cells

# limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# port electrical
# The block's timing views are written without the drivers, which would
# otherwise be counted into every arc from a clock port.
if {![info exists ::sdc_views] || !$::sdc_views} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports desc_*]

# budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]
set sns_mean [at_mean_arrival sns_clk]

# In the router, the arrival helper averages the rising-edge registers alone.
# On sns_clk those are 147 of 2,041, most of them the capture register on its
# early branch, whose mean is about 1.4 ns ahead of the mean over both edges
# that sign-off's timer takes. The flow therefore budgeted the sensor chains'
# scan inputs against a reference 2.1 ns earlier than sign-off's, and its
# repair never saw that the first flop of such a chain, on the falling edge,
# had lost its margin: the first layout of the sensor-reset mend met that
# path by 2.05 ns in the flow and missed it by 0.071 ns at sign-off. Once the
# tree is built, the flow takes as its reference the rising-edge register
# whose latency is nearest the mean over the registers of both edges, at
# every corner, as sign-off does.
proc flow_mean_reference {clock period} {
    set means {}
    set rising {}
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach edge {rise fall} mark {^ v} offset [list 0.0 [expr {$period / 2.0}]] {
        set head "($clock $mark) r "
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [$pin instance]
            if {[get_property $cell is_macro] || [string match sky130_sram_* [get_property $cell ref_name]]} continue
            if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
            foreach scene $scenes {
                with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
                set at [string first $head $text]
                if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                    error "lamp_detector.sdc: no $edge arrival of $clock at [get_full_name $pin] in $scene"
                }
                set latency [expr {($early + $late) / 2.0 - $offset}]
                dict lappend means $scene $latency
                if {$edge eq "rise"} { dict set rising $pin $scene $latency }
            }
        }
    }
    if {![dict size $rising]} { error "lamp_detector.sdc: $clock reaches no rising-edge register" }
    dict for {scene values} $means { dict set means $scene [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
    set ranked {}
    dict for {pin latencies} $rising {
        set off 0.0
        dict for {scene latency} $latencies { set off [expr {max($off, abs($latency - [dict get $means $scene]))}] }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    puts [format "lamp_detector.sdc: %s referenced to %s, %.3f ns from the mean of both edges" $clock \
              [lindex $chosen 1] [lindex $chosen 0]]
    list -clock $clock -reference_pin [lindex $chosen 2]
}
if {$sdc_mode eq "flow" && $sdc_tree_built} {
    set core_mean [flow_mean_reference core_clk $core_period]
    set sns_mean [flow_mean_reference sns_clk $sns_period]
}

set sensor_inputs [get_ports {sns_valid sns_frame_* sns_line_* sns_config sns_lpd* sns_spd*}]
set pixel_outputs [get_ports {pix_valid pix_frame_* pix_line_* pix_data* pix_lamp*}]
set descriptor_outputs [get_ports {desc_valid desc_data*}]

# The first core_chains scan chains shift on core_clk, the rest on sns_clk,
# as the stitch shares them by flop count.
set core_chains 6
set core_scan_in {}
set core_scan_out {}
set sns_scan_in {}
set sns_scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    if {$chain < $core_chains} {
        lappend core_scan_in [get_ports scan_in\[$chain\]]
        lappend core_scan_out [get_ports scan_out\[$chain\]]
    } else {
        lappend sns_scan_in [get_ports scan_in\[$chain\]]
        lappend sns_scan_out [get_ports scan_out\[$chain\]]
    }
}

if {$sdc_mode ne "shift"} {
    # sensor stream, against the sns_clk edge at the pin
    set_input_delay -clock sns_clk -max 10.8 $sensor_inputs
    set_input_delay -clock sns_clk -min 1.0 $sensor_inputs

    # pixel stream
    set_input_delay {*}$core_mean -max 6.0 [get_ports pix_ready]
    set_input_delay {*}$core_mean -min 1.0 [get_ports pix_ready]
    set_output_delay {*}$core_mean -max 6.0 $pixel_outputs
    set_output_delay {*}$core_mean -min 0.0 $pixel_outputs

    # descriptors
    set_input_delay {*}$core_mean -max 7.3 [get_ports desc_ready]
    set_input_delay {*}$core_mean -min 1.0 [get_ports desc_ready]
    set_output_delay {*}$core_mean -max 7.3 $descriptor_outputs
    set_output_delay {*}$core_mean -min 0.0 $descriptor_outputs

    # test ports, 2.5% to 40% of the chain's clock
    set_input_delay {*}$core_mean -max [expr {0.40 * $core_period}] $core_scan_in
    set_input_delay {*}$core_mean -min [expr {0.025 * $core_period}] $core_scan_in
    set_output_delay {*}$core_mean -max [expr {0.40 * $core_period}] $core_scan_out
    set_output_delay {*}$core_mean -min 0.0 $core_scan_out
    set_input_delay {*}$sns_mean -max [expr {0.40 * $sns_period}] $sns_scan_in
    set_input_delay {*}$sns_mean -min [expr {0.025 * $sns_period}] $sns_scan_in
    set_output_delay {*}$sns_mean -max [expr {0.40 * $sns_period}] $sns_scan_out
    set_output_delay {*}$sns_mean -min 0.0 $sns_scan_out
}

# scan_en is held in func, so its budget there is only written down. The
# flow leaves it untimed: it switches between shifts, never at speed.
if {$sdc_mode eq "func"} {
    set_input_delay {*}$core_mean -max [expr {0.40 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core_mean -min [expr {0.025 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$sns_mean -max [expr {0.40 * $sns_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$sns_mean -min [expr {0.025 * $sns_period}] -add_delay [get_ports scan_en]
}

# shift: 2.5% to 40% of the period on inputs, 0 to 40% on outputs
if {$sdc_mode eq "shift"} {
    set core_inputs [get_ports {pix_ready desc_ready scan_en test_mode core_rst_n}]
    set sns_inputs [concat $sensor_inputs [get_ports sns_rst_n]]
    set_input_delay {*}$core_mean -max 16.0 [concat $core_inputs $core_scan_in]
    set_input_delay {*}$core_mean -min 1.0 [concat $core_inputs $core_scan_in]
    set_output_delay {*}$core_mean -max 16.0 [concat $pixel_outputs $descriptor_outputs $core_scan_out]
    set_output_delay {*}$core_mean -min 0.0 [concat $pixel_outputs $descriptor_outputs $core_scan_out]
    set_input_delay {*}$sns_mean -max 16.0 [concat $sns_inputs $sns_scan_in]
    set_input_delay {*}$sns_mean -min 1.0 [concat $sns_inputs $sns_scan_in]
    set_output_delay {*}$sns_mean -max 16.0 $sns_scan_out
    set_output_delay {*}$sns_mean -min 0.0 $sns_scan_out
}

# resets
# core_rst_n and sns_rst_n are asynchronous. They assert at once and are
# released through reset_sync, so only a bound of one core_clk period is
# kept on their paths and hold is not checked.
set reset_ports [get_ports {core_rst_n sns_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings
# core_clk and sns_clk are asynchronous. Every path between them is a Gray
# pointer into sync_2ff, FIFO storage or configuration read under the
# synchronized write pointer, or the FIFO reset. Each keeps a bound of one
# core_clk period, and hold is not checked across.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks sns_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks sns_clk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sns_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sns_clk]
