set design_input detailed.odb
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/clock.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/trunks.tcl
set ::clock_tree_built 1
read_sdc constraints/$top.sdc
set block [ord::get_db_block]

# output ports on shared nets or logic
# Synthesis and repair leave some output ports on a net that also feeds
# cells inside the block, such as another output's buffer or a scan input.
# The chip's load on such a port would slow those cells too, which no timing
# model of the block can show. A port driven by logic other than a flop,
# such as pix_valid behind the reset gating, has no buffer to take the
# chip's load. Each gets a buffer of its own beside its pin.
proc shares_net {bterm} {
    set net [$bterm getNet]
    if {[llength [$net getBTerms]] > 1} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc driven_by_logic {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[$inst findITerm CLK] ne "NULL"} { return 0 }
            return [expr {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]}]
        }
    }
    return 0
}

set shared {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ([shares_net $bterm] || [driven_by_logic $bterm])} { lappend shared $bterm }
}
puts "eco: [llength $shared] output ports share their net or hang on logic: [lmap bterm $shared { $bterm getName }]"

# The buffer stands 10 um inside the die from the middle of the pin.
proc inside_pin {bterm} {
    set die [$::block getDieArea]
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set right [microns [$die xMax]]
    set top [microns [$die yMax]]
    set x [expr {min(max($x, 10.0), $right - 10.0)}]
    set y [expr {min(max($y, 10.0), $top - 10.0)}]
    list $x $y
}

eco_begin
set touched {}
foreach bterm $shared {
    lappend touched [[$bterm getNet] getName]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_ports [$bterm getName]] \
        -location [inside_pin $bterm] -buffer_name port_buffer -net_name port_net
    lappend touched [[$bterm getNet] getName]
}
lappend touched {*}[reserve_trunk_clearance]
eco_finish $touched $results/eco_drc.rpt
release_trunk_clearance
check_trunk_clearance eco
check_placement

set left {}
foreach bterm $shared {
    if {[shares_net $bterm] || [driven_by_logic $bterm]} { lappend left [$bterm getName] }
}
if {[llength $left]} { error "eco: output ports still on shared nets or logic: $left" }
set violations [route_violations $results/eco_drc.rpt]
set antennas [check_antennas]
puts "eco: $violations violations left by the router, $antennas antenna violations"
if {$violations || $antennas} { error "eco: $violations routing and $antennas antenna violations" }

# Extraction drops the router's patches, so the layout is written first.
write_db $results/route.odb
write_def $results/route.def

# timing after extraction
# Each corner gets its own extraction, the slow one with the kit's maximum
# and the fast one with its minimum RC rules, as sign-off times them.
foreach corner {slow fast} rules {max min} {
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $results/route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $results/route_$corner.spef
}
report_stage_timing
set sensor_inputs [lsearch -all -inline -not -regexp [port_names sns_*] {^sns_(clk|rst_n)$}]
capture_insertion [get_ports $sensor_inputs]
