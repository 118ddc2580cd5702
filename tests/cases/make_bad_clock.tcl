# A copy of a routed database with a delay cell in front of the clock pin of
# one sensor capture flop, which takes the capture register's insertion at
# the slow corner past 1.0 ns, so that the clock report must fail on it.
# CLOCK_SOURCE names the routed database and CLOCK_COPY the copy.

set design_input $::env(CLOCK_SOURCE)
set sdc_mode func
source flow/lib/setup.tcl
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl

set sensor_inputs [lsearch -all -inline -not -regexp [port_names sns_*] {^sns_(clk|rst_n)$}]
set capture_pins [lsort [lmap pin [input_register_pins [get_ports $sensor_inputs]] { get_full_name $pin }]]
if {![llength $capture_pins]} { error "bad clock: no capture register behind the sns_* inputs" }
set pin [lindex $capture_pins 0]
lassign [[[[ord::get_db_block] findITerm $pin] getInst] getLocation] x y

set cell sky130_fd_sc_hd__dlygate4sd3_1
insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list [microns $x] [microns $y]] \
    -buffer_name bad_clock_delay -net_name bad_clock_delay
puts "bad clock: $cell in front of $pin"
write_db $::env(CLOCK_COPY)
