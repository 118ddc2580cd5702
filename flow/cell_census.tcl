# CENSUS_DB names the database to count; taps, fill and decap are left out.

read_db $::env(CENSUS_DB)

# classes by instance name, as each step of the flow names its cells
set classes {
    port_buffers     {^(input|output|port_buffer)\d+$|^scan_(in|out)_buffer_\d+$}
    scan_enable      {^scan_enable_\d+_\d+$}
    slew_buffers     {^(load_slew|max_cap|max_length|split|wire)\d+$}
    timing_buffers   {^rebuffer\d+$}
    rebuilt_logic    {^remap\d+$}
    hold_buffers     {^hold\d+$}
    clock_tree       {^(clkbuf_|clkload|clock_gate_drive|clock_root_drive|clock_split)|^(core|sns)_clk_}
    antenna          {^(ANTENNA_|antload|antbuf)}
    spares           {^spare_g\d+_}
}
set counts [dict create]
foreach {class pattern} $classes { dict set counts $class 0 }
dict set counts tie_cells 0
dict set counts synthesized 0
dict set counts flops 0
set areas [dict create]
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
    if {[string match *__conb_1 $master_name] && ![string match spare_* [$inst getName]]} {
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
    if {$found eq "" && ([regexp {^_\d+_$} $name] || [string match u_* $name])} {
        set found [expr {[$inst findITerm CLK] ne "NULL" && ![string match *dlclkp* $master_name] ? "flops" : "synthesized"}]
    }
    if {$found ne ""} {
        dict incr counts $found
        if {![dict exists $areas $found]} { dict set areas $found 0.0 }
        dict set areas $found [expr {[dict get $areas $found] + [$master getWidth] * [$master getHeight] / 1e6}]
    } else {
        dict incr unknown [regsub {\d+$} $name N]
    }
}

# hold buffers by the unit of the flops they lead to, through other
# repeaters; the lamp boxes are the lamp set copy, and the lamp set's own
# registers its shift
proc hold_endpoints {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set repeater [repeater_pin [[$inst getMaster] getName]]
        if {$repeater ne "" && $depth < 64} {
            set output [$inst findITerm $repeater]
            if {[$output getNet] ne "NULL"} { lappend found {*}[hold_endpoints [$output getNet] [expr {$depth + 1}]] }
        } else {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc repeater_pin {master_name} {
    if {[regexp {__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master_name]} { return X }
    if {[regexp {__(inv|clkinv)_\d+$} $master_name]} { return Y }
    return ""
}

set hold_units [dict create]
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
    set endpoint [lindex [hold_endpoints [[$inst findITerm X] getNet] 0] 0]
    if {[regexp {u_lamp_marker\.(boxes|box_valid)} $endpoint]} {
        set unit lamp_set_copy
    } elseif {[regexp {u_tracker\.lamp_set_(boxes|valid)} $endpoint]} {
        set unit lamp_set_shift
    } elseif {![regexp {^u_(?:pixel_path|blob_path)\.(u_\w+)} $endpoint -> unit]} {
        set unit other
    }
    dict incr hold_units $unit
}
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $hold_units] {
    puts "census: hold_buffers into $unit $count"
}
puts [format "census: hold_buffers area %.0f um2" $hold_area]

set total 0
set total_area 0.0
dict for {class count} $counts {
    if {$class ne "srams"} { incr total $count }
    puts "census: $class $count"
}
puts "census: cells $total"
dict for {class area} $areas {
    set total_area [expr {$total_area + $area}]
    puts [format "census: area %s %.0f um2" $class $area]
}
puts [format "census: area of the cells above %.0f um2" $total_area]
if {[dict size $unknown]} {
    dict for {prefix count} $unknown { puts "census: unknown $prefix $count" }
    error "census: [dict size $unknown] name patterns fit no class"
}
