set design_input $::env(SYNTH_NETLIST)
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

# outline
# Cells after the scan swap plus the SRAMs fill 45% of the core, which is a
# 3:2 rectangle. FLOORPLAN_CORE (width height in um) freezes it instead.
lassign [netlist_areas] cell_area macro_area
if {[info exists ::env(FLOORPLAN_CORE)] && $::env(FLOORPLAN_CORE) ne ""} {
    lassign $::env(FLOORPLAN_CORE) core_width core_height
} else {
    set core_height [expr {sqrt(($cell_area + $macro_area) / 0.45 / 1.5)}]
    set core_width [expr {1.5 * $core_height}]
}
set core_width [snap_up $core_width 0.46]
set core_height [snap_up $core_height 2.72]
set margin_x 4.6
set margin_y 5.44
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, srams %.0f um2, core %.2f x %.2f um, %.1f%% used" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

swap_scan_flops

# srams
# The north row ends at the keep-out, the south row at the east channel.
set channel 40.0
set keepout [list [expr {$die_width - 300}] [expr {$die_height - 300}] $die_width $die_height]
set north [place_sram_row [dict get $sram_plan north] $channel [lindex $keepout 0] \
    [expr {$die_height - $channel}] 1 1]
set south [place_sram_row [dict get $sram_plan south] $channel [expr {$die_width - $channel}] \
    $channel 0 0]
check_sram_gaps $north 45.0 [lindex $keepout 0]
check_sram_gaps $south 45.0

# keep-out for the process and temperature monitor
add_keepout $keepout {met1 met2 met3}

# rows and taps
# Rows stop 4 um short of each SRAM, and pieces under 14 um, which would get
# no tap, are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 14.0

# band between the rows
set band_bottom [tcl::mathfunc::max {*}[lmap inst $south { microns [[$inst getBBox] yMax] }]]
set band_top [tcl::mathfunc::min {*}[lmap inst $north { microns [[$inst getBBox] yMin] }]]
set band_center [expr {($band_bottom + $band_top) / 2}]
puts [format "floorplan: logic band %.1f to %.1f um" $band_bottom $band_top]

build_power_grid $band_center

# pins
# core_clk enters in the gap between A2 and A3, where its trunk rises to
# the band. sns_clk enters in the middle of its data on the west edge.
set a2 [lindex $south 2]
set a3 [lindex $south 3]
set b2 [lindex $south 4]
set clock_x [expr {([microns [[$a2 getBBox] xMax]] + [microns [[$a3 getBBox] xMin]]) / 2}]
place_pin -pin_name core_clk -layer met4 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name sns_clk -layer met3 -location [list 0 $band_center] -force_to_die_boundary

set sensor [lsearch -all -inline -not -exact [port_names sns_*] sns_clk]
set_io_pin_constraint -pin_names $sensor -region left:[expr {$band_bottom + 20}]-[expr {$band_top - 20}]
set_io_pin_constraint -pin_names [port_names pix_*] \
    -region right:[expr {$band_bottom + 20}]-[expr {[lindex $keepout 1] - 20}]
set_io_pin_constraint -pin_names [port_names desc_*] \
    -region bottom:[microns [[$b2 getBBox] xMin]]-[microns [[$b2 getBBox] xMax]]
set_io_pin_constraint -pin_names [concat core_rst_n test_mode [port_names scan_*]] \
    -region bottom:[microns [[$a3 getBBox] xMax]]-[microns [[$b2 getBBox] xMin]]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

write_db $results/floorplan.odb
write_def $results/floorplan.def
