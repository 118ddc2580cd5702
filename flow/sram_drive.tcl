set pdk $::env(PDK_ROOT)/sky130A
set cell_dir $pdk/libs.ref/sky130_fd_sc_hd/lib
set sram_dir $pdk/libs.ref/sky130_sram_macros/lib
set out build/sram_drive
file mkdir $out

set corners {
    ss sky130_fd_sc_hd__ss_100C_1v60
    tt sky130_fd_sc_hd__tt_025C_1v80
    ff sky130_fd_sc_hd__ff_n40C_1v95
}
set sram_masters {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}
set drivers {
    buf_4 buf_8 buf_12 buf_16 bufbuf_16 clkbuf_16
    inv_8 inv_12 inv_16 clkinv_16 bufinv_16
}
set wire_lengths {0 10 25 50 100 200}

# The wire is a lumped load at the median of the short SRAM input nets of a
# routed layout at maximum RC. Its resistance would add under 10 ps at
# 200 um of met1 or met2, and is left out.
set wire_cap_per_um 0.00017

# libraries
# The SRAMs have a typical view only, which serves every corner.
define_corners {*}[dict keys $corners]
dict for {corner cell_lib} $corners {
    read_liberty -corner $corner $cell_dir/$cell_lib.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $sram_dir/${master}_TT_1p8V_25C.lib
    }
}

# input pin loads
# Every input but the clocks must have the same capacitance, since one
# figure is reported for all of them.
set pin_cap ""
foreach master $sram_masters {
    foreach port [get_lib_pins */$master/*] {
        if {[get_property $port direction] ne "input"} continue
        if {[string match clk* [get_property $port name]]} continue
        set cap [get_property $port capacitance]
        if {$pin_cap eq ""} { set pin_cap $cap }
        if {abs($cap - $pin_cap) > 1e-6} {
            error "sram drive: $master/[get_property $port name] has $cap pF, others $pin_cap pF"
        }
    }
}
if {$pin_cap eq ""} { error "sram drive: no sram input pin read" }
puts [format "sram drive: input pin capacitance %.2f fF on every sram input" [expr {$pin_cap * 1000}]]

# one driver, one wire and one address pin per case
# Each driver is timed with a sharp edge at its input, and again behind a
# clkinv_16, the strongest cell, which gets that edge instead.
set netlist $out/sram_drive.v
set channel [open $netlist w]
puts $channel "module sram_drive (input drive_in);"
set cases {}
foreach feed {sharp fed} {
    foreach driver $drivers {
        foreach length $wire_lengths {
            set name ${feed}_${driver}_$length
            set input drive_in
            if {$feed eq "fed"} {
                set input ${name}_in
                puts $channel "  wire $input;"
                puts $channel "  sky130_fd_sc_hd__clkinv_16 ${name}_feed (.A(drive_in), .Y($input));"
            }
            set output [expr {[string match *inv* $driver] ? "Y" : "X"}]
            puts $channel "  wire ${name}_net;"
            puts $channel "  sky130_fd_sc_hd__$driver ${name}_driver (.A($input), .$output\(${name}_net));"
            puts $channel "  sky130_sram_2kbyte_1rw1r_32x512_8 ${name}_sram (.addr0({8'b0, ${name}_net}));"
            lappend cases $name $length
        }
    }
}
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design sram_drive

# 10 ps, the smallest slew of the cell tables
set_input_transition 0.01 [get_ports drive_in]
foreach {name length} $cases {
    set_load [expr {$length * $wire_cap_per_um}] [get_nets ${name}_net]
}

proc pin_slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 4 $pin]
    if {![regexp {\^\s*[0-9.]+:([0-9.]+)\s+v\s*[0-9.]+:([0-9.]+)} $text -> rise fall]} {
        error "sram drive: no slew read for $pin at $corner: $text"
    }
    expr {max($rise, $fall)}
}

# tables
# One row per corner and driver, the worse of rise and fall in ns, then
# the best driver of each corner and wire.
foreach feed {sharp fed} {
    puts "sram drive: driver input $feed"
    set header [format "%-6s  %-10s" corner driver]
    foreach length $wire_lengths { append header [format "  %9s" "${length}um"] }
    puts "sram drive: $header"
    foreach corner [dict keys $corners] {
        set best {}
        foreach driver $drivers {
            set row [format "%-6s  %-10s" $corner $driver]
            foreach length $wire_lengths {
                set slew [pin_slew [get_pins ${feed}_${driver}_${length}_sram/addr0\[0\]] $corner]
                append row [format "  %9.3f" $slew]
                if {![dict exists $best $length] || $slew < [lindex [dict get $best $length] 0]} {
                    dict set best $length [list $slew $driver]
                }
            }
            puts "sram drive: $row"
        }
        set row [format "%-6s  %-10s" $corner best]
        set names [format "%-6s  %-10s" $corner "best cell"]
        foreach length $wire_lengths {
            lassign [dict get $best $length] slew driver
            append row [format "  %9.3f" $slew]
            append names [format "  %9s" $driver]
        }
        puts "sram drive: $row"
        puts "sram drive: $names"
    }
}
