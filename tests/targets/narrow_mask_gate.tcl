# tclsh tests/targets/narrow_mask_gate.tcl OUT
# Writes a copy of the labeler whose mask gate does not open for a
# foreground pixel, so that an allocation is lost while the gate is closed.

set in [open rtl/labeler.sv]
set text [read $in]
close $in

if {[regsub {(assign mask_load = [^;]*) \| \(bin_valid & bin_fg\);} $text {\1;} text] != 1} {
    puts stderr "narrow_mask_gate: the foreground term of mask_load is not found in rtl/labeler.sv"
    exit 1
}

set out [open [lindex $argv 0] w]
puts -nonewline $out $text
close $out
