set out [lindex $argv 0]
if {$out eq ""} { error "usage: prepare_kit.tcl OUTPUT_FOLDER" }
file mkdir $out

set pdk $env(PDK_ROOT)/sky130A
set sram_dir $pdk/libs.ref/sky130_sram_macros
set masters {
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# sram liberty
# The kit limits address and mask slew to 0.04 ns, the edge of its tables,
# which at the slow corner only a 16-fold inverter close to the pin meets.
# Every input but the clocks is held to 0.15 ns instead, which a buf_4
# within about 75 um meets there, so that repair drives each pin from close
# by.
set sram_input_slew 0.15
foreach master $masters {
    set source $sram_dir/lib/${master}_TT_1p8V_25C.lib
    set lines {}
    set group ""
    set removed 0
    set limited {}
    foreach line [split [read_file $source] \n] {
        if {[regexp {^\s*(?:bus|pin)\((\w+)\)\s*\{} $line -> name]} { set group $name }
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr removed
            continue
        }
        lappend lines $line
        if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && ![string match clk* $group]} {
            lappend lines "${indent}max_transition : $sram_input_slew;"
            lappend limited $group
        }
    }
    if {$removed == 0} { error "$source: no 0.04 ns pin limit found" }
    if {[llength $limited] == 0} { error "$source: no input pin found" }
    write_file $out/[file tail $source] [join $lines \n]
    puts "kit: $master liberty, $removed pin limits of 0.04 ns replaced, $sram_input_slew ns on [join $limited {, }]"
}

# sram lef
# The macro views carry no antenna figures, so nets into them would escape
# the antenna check. Each input pin gets a gate area for the repair to see.
foreach master $masters {
    set source $sram_dir/lef/$master.lef
    set text [read_file $source]
    set added [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
    if {$added == 0} { error "$source: no input pin found" }
    write_file $out/$master.lef $text
    puts "kit: $master lef, $added input pins with antenna gate area"
}
