# TRACE_DB names the database. Every slew and capacitance buffer is followed
# up to the cell or port that drives its tree, and each tree is reported by
# that driver.

if {![file exists $::env(TRACE_DB)]} { error "trace: no database $::env(TRACE_DB)" }
read_db $::env(TRACE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_pattern {^(load_slew|max_cap|max_length|split|wire)(\d+)$}

# The antenna repair puts a buffer between some drivers and their trees. The
# trace passes through it to the driver behind.
set tree_pattern {^((load_slew|max_cap|max_length|split|wire)\d+|antbuf\d+)$}

proc net_driver {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

proc buffer_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc pin_xy {term} {
    if {[string match *dbBTerm* $term]} {
        return [lrange [$term getFirstPinLocation] 1 2]
    }
    return [lrange [$term getAvgXY] 1 2]
}

# buffers and loads below a net
proc walk_tree {net} {
    global tree_pattern buffer_pattern
    set buffers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [buffer_net $inst Output]
        if {[regexp $tree_pattern [$inst getName]] && $output ne "NULL"} {
            if {[regexp $buffer_pattern [$inst getName]]} { lappend buffers $inst }
            lassign [walk_tree $output] below_buffers below_loads
            lappend buffers {*}$below_buffers
            lappend loads {*}$below_loads
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return [list $buffers $loads]
}

# root drivers
set buffer_count 0
set roots [dict create]
foreach inst [$block getInsts] {
    if {![regexp $buffer_pattern [$inst getName]]} continue
    incr buffer_count
    set net [buffer_net $inst Input]
    set driver [net_driver $net]
    while {[string match *dbITerm* $driver] && [regexp $tree_pattern [[$driver getInst] getName]]} {
        set net [buffer_net [$driver getInst] Input]
        set driver [net_driver $net]
    }
    if {$driver eq "NULL"} { error "trace: [$inst getName] has no driver" }
    dict set roots $driver $net
}
if {$buffer_count == 0} { error "trace: no slew or capacitance buffer in $::env(TRACE_DB)" }

# Hold buffers are first added at the tree stage, ahead of its slew repair,
# so a slew buffer numbered below every hold buffer was added at placement.
# The route stage repairs slew before hold, so its buffers are not told apart
# from the tree stage's.
set first_hold inf
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
        set first_hold [expr {min($first_hold, [scan $number %d])}]
    }
}

# one row per root
# A tree is near when its driver and loads lie within 600 um (half the
# perimeter of their box). The x1 classes take the _0 cells too.
set rows {}
set stages [dict create]
set traced 0
dict for {driver net} $roots {
    lassign [walk_tree $net] buffers loads
    set area 0.0
    foreach inst $buffers {
        set area [expr {$area + [[$inst getMaster] getArea] / double($micron * $micron)}]
        regexp $buffer_pattern [$inst getName] -> prefix number
        dict incr stages [expr {[scan $number %d] < $first_hold ? "placement" : "tree_or_route"}]
    }
    incr traced [llength $buffers]

    lassign [pin_xy $driver] x_min y_min
    set x_max $x_min
    set y_max $y_min
    set sram_pins 0
    foreach load $loads {
        if {[string match *dbITerm* $load] && [[[$load getInst] getMaster] isBlock]} { incr sram_pins }
        lassign [pin_xy $load] x y
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set span [expr {($x_max - $x_min + $y_max - $y_min) / double($micron)}]
    set reach [expr {$span > 600.0 ? "far" : "near"}]

    if {[string match *dbBTerm* $driver]} {
        set name [$driver getName]
        set cell port
        set class port
    } else {
        set name [[$driver getInst] getName]
        set master [[$driver getInst] getMaster]
        set cell [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
        if {[$master isBlock]} {
            set class sram_output
        } elseif {[regexp {^(input\d+|scan_in_buffer_\d+)$} $name]} {
            set class port
        } elseif {$sram_pins} {
            set class sram_input
        } elseif {[llength $loads] >= 64} {
            set class broadcast
        } elseif {[regexp {^(e|s|se)?df} $cell]} {
            set class register_$reach
        } elseif {[regexp {_[01]$} $cell]} {
            set class logic_x1_$reach
        } else {
            set class logic_$reach
        }
    }
    lappend rows [list [llength $buffers] $area [llength $loads] $span $cell $name $class]
}
if {$traced != $buffer_count} { error "trace: $traced of $buffer_count buffers reached from their roots" }

puts "trace: buffers     um2  loads  span um  cell                      root (class)"
foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts [format "trace: %7d %7.0f %6d %8.0f  %-24s  %s (%s)" {*}$row]
}

# summary by class and stage
foreach class [lsort -unique [lmap row $rows { lindex $row 6 }]] {
    set members [lsearch -all -inline -exact -index 6 $rows $class]
    set buffers [tcl::mathop::+ {*}[lmap row $members { lindex $row 0 }]]
    set area [tcl::mathop::+ {*}[lmap row $members { lindex $row 1 }]]
    puts [format "trace class: %-16s %5d roots %5d buffers %7.0f um2" $class [llength $members] $buffers $area]
}
dict for {stage count} $stages {
    puts [format "trace stage: %-16s %5d buffers" $stage $count]
}
set total_area [tcl::mathop::+ {*}[lmap row $rows { lindex $row 1 }]]
puts [format "trace total: %d buffers, %.0f um2, %d roots" $buffer_count $total_area [dict size $roots]]
