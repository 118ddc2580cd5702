# tclsh tests/scan/chains.tcl lengths NETLIST OUT
# tclsh tests/scan/chains.tcl cut NETLIST CHAIN POSITION OUT

proc fail {text} {
    puts stderr "chains: $text"
    exit 1
}

proc read_netlist {path} {
    global statements masters pins loads ports
    if {[catch {open $path} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {(^|\s)//.*$} $text {\1} text

    set statements [split $text ";"]
    set masters [dict create]
    set pins [dict create]
    set loads [dict create]
    set ports {}
    set index 0
    foreach statement $statements {
        set statement [string trim $statement]
        if {[regexp {^(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)$} $statement -> direction high low name]} {
            for {set bit $low} {$bit <= $high} {incr bit} { lappend ports "$name\[$bit\]" }
        } elseif {[regexp {^(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*)\)$} $statement -> master inst body]} {
            dict set masters $inst [list $master $index]
            foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
                dict set pins $inst $pin $net
                dict lappend loads $net [list $inst $pin]
            }
        }
        incr index
    }
    if {![dict size $masters]} { fail "$path holds no standard cell" }
}

proc master_of {inst} { lindex [dict get $::masters $inst] 0 }

# output pin and inversion of a cell that only buffers or inverts A
proc repeater_output {master} {
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} { return {X 0} }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} { return {Y 1} }
    return {}
}

# Scan inputs and scan outputs behind a net, through repeaters. Each entry is
# {flop INST INVERTED} or {port NAME INVERTED}.
proc chain_ends {net inverted} {
    set found {}
    if {[string match scan_out* $net] && $net in $::ports} { lappend found [list port $net $inverted] }
    if {![dict exists $::loads $net]} { return $found }
    foreach load [dict get $::loads $net] {
        lassign $load inst pin
        set master [master_of $inst]
        if {[string match sky130_fd_sc_hd__sdf* $master] && $pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
            continue
        }
        set repeater [repeater_output $master]
        if {$pin ne "A" || ![llength $repeater]} continue
        lassign $repeater output inverts
        if {![dict exists $::pins $inst $output]} continue
        lappend found {*}[chain_ends [dict get $::pins $inst $output] [expr {$inverted ^ $inverts}]]
    }
    return $found
}

# flops of one chain in shift order, and whether scan_out sees the inverse
proc trace_chain {chain} {
    set net "scan_in\[$chain\]"
    set inverted 0
    set members {}
    set seen [dict create]
    while {1} {
        set ends [chain_ends $net $inverted]
        if {[llength $ends] != 1} {
            fail "chain $chain: [llength $ends] scan inputs behind net $net after [llength $members] flops"
        }
        lassign [lindex $ends 0] kind name inverted
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} { fail "chain $chain ends at $name" }
            return [list $members $inverted]
        }
        if {[dict exists $seen $name]} { fail "chain $chain passes $name twice" }
        dict set seen $name 1
        lappend members $name
        if {![dict exists $::pins $name Q]} { fail "chain $chain: $name has no Q connection" }
        set net [dict get $::pins $name Q]
    }
}

lassign $argv command netlist
read_netlist $netlist
set chains [llength [lsearch -all $ports scan_in*]]
if {!$chains} { fail "$netlist has no scan_in port" }

switch -- $command {
    lengths {
        # one line a chain: index, flops, and 1 where scan_out sees the inverse
        if {[llength $argv] != 3} { fail "usage: lengths NETLIST OUT" }
        set lines {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            lassign [trace_chain $chain] members inverted
            lappend lines "$chain [llength $members] $inverted"
            puts "chains: chain $chain, [llength $members] flops[expr {$inverted ? ", inverted" : ""}]"
        }
        set out [open [lindex $argv 2] w]
        puts $out [join $lines \n]
        close $out
    }
    cut {
        # the flop at POSITION, counted from 1, takes its scan data from a
        # constant instead of its predecessor
        if {[llength $argv] != 5} { fail "usage: cut NETLIST CHAIN POSITION OUT" }
        lassign [lrange $argv 2 end] chain position out_path
        lassign [trace_chain $chain] members
        if {$position < 2 || $position > [llength $members]} { fail "chain $chain has no flop at $position" }
        set inst [lindex $members [expr {$position - 1}]]
        set index [lindex [dict get $masters $inst] 1]
        set statement [lindex $statements $index]
        if {[regsub {\.SCD\s*\([^()]*\)} $statement {.SCD(1'b0)} statement] != 1} { fail "no SCD pin on $inst" }
        lset statements $index $statement
        set out [open $out_path w]
        puts -nonewline $out [join $statements ";"]
        close $out
        puts "chains: chain $chain cut before flop $position of [llength $members] ($inst)"
    }
    default { fail "unknown command $command" }
}
