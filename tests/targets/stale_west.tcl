# tclsh tests/targets/stale_west.tcl OUT
# Writes a copy of the labeler whose decision takes the W neighbour from a
# register one pixel older, as if the label of x - 1 were not ready in time.

set in [open rtl/labeler.sv]
set text [read $in]
close $in

if {[regsub -all {\mwest\.} $text {west_older.} text] != 3} {
    puts stderr "stale_west: the three uses of west in the decision are not found in rtl/labeler.sv"
    exit 1
}

set declaration "  neighbour_t                  west_older;\n"
set register {  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_older <= BACKGROUND;
    end else if (row_start) begin
      west_older <= BACKGROUND;
    end else if (bin_valid) begin
      west_older <= west;
    end
  end

}

if {[regsub {(\n\s*neighbour_t\s+west;\n)} $text "\\1$declaration" text] != 1
    || [regsub {\n(  // row widths\n)} $text "\n$register\\1" text] != 1} {
    puts stderr "stale_west: the declaration of west or the row widths are not found in rtl/labeler.sv"
    exit 1
}

set out [open [lindex $argv 0] w]
puts -nonewline $out $text
close $out
