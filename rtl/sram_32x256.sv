module sram_32x256 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_pending;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (~write_enable),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_dout1)
  );

  // read data is valid after the falling edge: capture it next to the macro
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout1;
  end

  capture_gate_closes: cover property (@(posedge clk) $past(read_pending) && !read_pending);

endmodule
