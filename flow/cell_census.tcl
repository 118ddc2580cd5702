# CENSUS_DB names the database to count; taps, fill and decap are left out.

read_db $::env(CENSUS_DB)

# classes by instance name, as each step of the flow names its cells
set classes {
    port_buffers     {^(input|output)\d+$|^scan_(in|out)_buffer_\d+$}
    scan_enable      {^scan_enable_\d+_\d+$}
    slew_buffers     {^(load_slew|max_cap|max_length|split|wire)\d+$}
    timing_buffers   {^rebuffer\d+$}
    rebuilt_logic    {^remap\d+$}
    hold_buffers     {^hold\d+$}
    clock_tree       {^(clkbuf_|clkload|clock_gate_drive)|^(core|sns)_clk_}
    antenna          {^(ANTENNA_|antload|antbuf)}
}
set counts [dict create]
foreach {class pattern} $classes { dict set counts $class 0 }
dict set counts tie_cells 0
dict set counts synthesized 0
dict set counts srams 0
set unknown [dict create]

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {__(tapvpwrvgnd|fill|decap)_\d+$} $master_name]} continue
    if {[$master isBlock]} {
        dict incr counts srams
        continue
    }
    if {[string match *__conb_1 $master_name]} {
        dict incr counts tie_cells
        continue
    }
    set name [$inst getName]
    set found ""
    foreach {class pattern} $classes {
        if {[regexp $pattern $name]} {
            set found $class
            break
        }
    }
    if {$found ne ""} {
        dict incr counts $found
    } elseif {[regexp {^_\d+_$} $name] || [string match u_* $name]} {
        dict incr counts synthesized
    } else {
        dict incr unknown [regsub {\d+$} $name N]
    }
}

set total 0
dict for {class count} $counts {
    if {$class ne "srams"} { incr total $count }
    puts "census: $class $count"
}
puts "census: cells $total"
if {[dict size $unknown]} {
    dict for {prefix count} $unknown { puts "census: unknown $prefix $count" }
    error "census: [dict size $unknown] name patterns fit no class"
}
