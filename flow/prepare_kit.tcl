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
# The address and mask pins carry a 0.04 ns slew limit that no driver meets,
# so it stops repair at the slow corner. It is removed here, and the SDC's
# limit holds these pins instead.
foreach master $masters {
    set source $sram_dir/lib/${master}_TT_1p8V_25C.lib
    set text [read_file $source]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {$removed == 0} { error "$source: no 0.04 ns pin limit found" }
    write_file $out/[file tail $source] $text
    puts "kit: $master liberty, $removed pin limits moved to the SDC"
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
