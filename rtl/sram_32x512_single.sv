module sram_32x512_single (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        read_pending;

  // port 1 faces away from the logic and is left deselected
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write_enable),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (macro_dout1)
  );

  // read data is valid after the falling edge: capture it next to the macro
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout0;
    end
  end

endmodule
