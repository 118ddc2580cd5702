set design_input $::env(SYNTH_NETLIST)
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl

# outline
# The outline is frozen with the RTL. Its core is the 3:2 rectangle that
# the frozen design's synthesis fills to 45%, with 441,637 um2 of cells
# after the scan swap and 2,048,133 um2 of SRAMs, snapped to the site and
# row grid.
set die_width 2890.18
set die_height 1933.92
set margin_x 4.6
set margin_y 5.44
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
lassign [netlist_areas] cell_area macro_area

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
set clock_x [expr {([microns [[$a2 getBBox] xMax]] + [microns [[$a3 getBBox] xMin]]) / 2}]
place_pin -pin_name core_clk -layer met4 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name sns_clk -layer met3 -location [list 0 $band_center] -force_to_die_boundary

# The other pins stand exactly where release 1.2 has them, so that the block stays
# pin-compatible with it. Release 1.0 placed them by these rules: the sensor
# pins on the west edge within 200 um of sns_clk, so that the capture
# register stays close enough to its clock root for 1.0 ns of insertion,
# the pixel pins on the east edge between the band's floor and the keep-out,
# the descriptor pins on the south edge below B2, and the reset, test and
# scan pins on the south edge between A3 and B2.
source flow/pin_plan.tcl

write_db $results/floorplan.odb
write_def $results/floorplan.def
