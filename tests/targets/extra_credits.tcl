# tclsh tests/targets/extra_credits.tcl OUT
# Writes a copy of the pixel output buffer with twelve credits instead of ten.
# After a stall eleven pairs are then in flight or buffered, and each pair
# leaves 11 cycles after its take until the next bubble. An eleventh credit
# alone is not enough to fail, because its pairs still leave after 10 cycles.

set in [open rtl/pixel_output.sv]
set text [read $in]
close $in

if {[regsub {(parameter int CREDITS = )10\M} $text {\112} text] != 1} {
    puts stderr "extra_credits: the credit count of 10 is not found in rtl/pixel_output.sv"
    exit 1
}

set out [open [lindex $argv 0] w]
puts -nonewline $out $text
close $out
