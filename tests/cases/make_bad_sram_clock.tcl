# A copy of a routed database in which the clock pin of one SRAM hangs on a
# tree of its own, two buffers that drive nothing else, so that the clock
# report must fail on the rule that each SRAM clock pin shares a buffer with
# register leaves. CLOCK_SOURCE names the routed database and CLOCK_COPY the
# copy.

set design_input $::env(CLOCK_SOURCE)
set sdc_mode func
source flow/lib/setup.tcl
source flow/lib/query.tcl

set sram [lindex [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] { get_full_name $cell }]] 0]
if {$sram eq ""} { error "bad sram clock: no SRAM found" }
set pin $sram/clk0
set iterm [[ord::get_db_block] findITerm $pin]
if {$iterm eq "NULL"} { error "bad sram clock: no pin $pin" }
lassign [$iterm getAvgXY] found x y
if {!$found} { lassign [[$iterm getInst] getLocation] x y }
set location [list [microns $x] [microns $y]]

set cell sky130_fd_sc_hd__clkbuf_4
set leaf [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
    -buffer_name bad_sram_leaf -net_name bad_sram_leaf]
insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $leaf]/A] -location $location \
    -buffer_name bad_sram_branch -net_name bad_sram_branch
puts "bad sram clock: $pin behind two buffers of its own"
write_db $::env(CLOCK_COPY)
