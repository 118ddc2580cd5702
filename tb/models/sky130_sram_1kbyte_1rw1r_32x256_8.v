module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input                 clk0,
  input                 csb0,
  input                 web0,
  input  [3:0]         wmask0,
  input  [7:0]         addr0,
  input  [31:0]         din0,
  output reg [31:0]     dout0,
  input                 clk1,
  input                 csb1,
  input  [7:0]         addr1,
  output reg [31:0]     dout1
);

  reg [31:0] mem [0:255];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // write requests at port 0, counted for the testbench's reset check
  bit requesting = 1'b0;

  always @(csb0 or web0) begin
    if ((csb0 === 1'b0 && web0 === 1'b0) != requesting) begin
      requesting = !requesting;
      if (requesting) begin
        lamp_bench_pkg::sram_requests[lamp_bench_pkg::MACRO_32X256]++;
      end else begin
        lamp_bench_pkg::sram_requests[lamp_bench_pkg::MACRO_32X256]--;
      end
    end
  end

  // read requests at port 1, counted for the testbench's short core resets
  bit reading = 1'b0;

  always @(csb1) begin
    if ((csb1 === 1'b0) != reading) begin
      reading = !reading;
      if (reading) begin
        lamp_bench_pkg::blob_table_reads++;
      end else begin
        lamp_bench_pkg::blob_table_reads--;
      end
    end
  end

  // inputs are registered on the rising edge, and writes counted there
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    if (!csb0 && !web0) begin
      lamp_bench_pkg::sram_writes[lamp_bench_pkg::MACRO_32X256]++;
    end
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // reads and writes happen on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) begin
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      end
      if (wmask0_reg[1]) begin
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      end
      if (wmask0_reg[2]) begin
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      end
      if (wmask0_reg[3]) begin
        mem[addr0_reg][31:24] <= din0_reg[31:24];
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= mem[addr1_reg];
    end
  end

endmodule
