# tclsh tests/targets/unreset_write_valid.tcl OUT
# Writes a copy of the blob table whose write_valid flop has no reset, so
# that the write in flight at a core reset is taken at the reset's first
# clock edge.

set in [open rtl/blob_table.sv]
set text [read $in]
close $in

set load "write_valid <= stage2_valid & (stage2.write | stage2.result);"
set found [regsub {\n\s*write_valid <= 1'b0;} $text {} text]
incr found [regsub {\n\s*write_valid <= stage2_valid & \(stage2.write \| stage2.result\);} $text {} text]
set stages [string first "  // operation stages\n" $text]
if {$found != 2 || $stages < 0} {
    puts stderr "unreset_write_valid: the reset and load of write_valid are not found in rtl/blob_table.sv"
    exit 1
}
set text [string replace $text $stages $stages "  always_ff @(posedge clk) begin\n    $load\n  end\n\n "]

set out [open [lindex $argv 0] w]
puts -nonewline $out $text
close $out
