# tclsh tests/xcheck/drop_valid_reset.tcl OUT
# Writes a copy of descriptor_output whose queue flags, desc_valid among
# them, hold their value in reset instead of clearing, as if the reset had
# been lost.

set in [open rtl/descriptor_output.sv]
set text [read $in]
close $in

if {[regsub {(\n\s*)held <= '0;} $text {\1held <= held;} text] != 1} {
    puts stderr "drop_valid_reset: the reset of held is not found in rtl/descriptor_output.sv"
    exit 1
}

set out [open [lindex $argv 0] w]
puts -nonewline $out $text
close $out
