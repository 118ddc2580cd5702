# A copy of a layout in which the last flop of a shortest core_clk chain has
# moved to the end of a longest one, so that the core_clk chains differ by
# two flops more than before and the layout check must fail on that alone.
# CHAIN_SOURCE names the database and CHAIN_COPY the DEF to write.

read_db $::env(CHAIN_SOURCE)
source flow/lib/query.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl

set block [ord::get_db_block]

# the net into the scan output buffer of a chain, and the flop behind it
proc chain_end {chain} {
    set out [port_net scan_out\[$chain\]]
    set driver ""
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "bad chains: scan_out\[$chain\] has no driver" }
    set input [$driver findITerm A]
    set net [$input getNet]
    while {1} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq ""} { error "bad chains: no driver behind scan_out\[$chain\]" }
        if {[is_scan_flop $source]} break
        set net [[$source findITerm A] getNet]
    }
    list $input [$input getNet] $source
}

# the shortest and the longest core_clk chains, by their scan port's index
set lengths {}
foreach chain [scan_chains] {
    lassign $chain port clock members
    if {$clock ne "core_clk"} continue
    regexp {\[(\d+)\]} $port all index
    lappend lengths [list $index [llength $members]]
}
set by_length [lsort -integer -index 1 $lengths]
set from [lindex $by_length 0 0]
set to [lindex $by_length end 0]
if {$from == $to} { error "bad chains: no two core_clk chains" }

lassign [chain_end $from] input_0 net_0 last_0
lassign [chain_end $to] input_1 net_1 last_1
set scan_input [$last_0 findITerm SCD]
set link [$scan_input getNet]

$input_0 disconnect
$input_0 connect $link
$scan_input disconnect
$scan_input connect $net_1
$input_1 disconnect
$input_1 connect $net_0
puts "bad chains: [$last_0 getName] moved from the end of chain $from ([lindex $by_length 0 1] flops) to the end of chain $to ([lindex $by_length end 1] flops)"
write_def $::env(CHAIN_COPY)
