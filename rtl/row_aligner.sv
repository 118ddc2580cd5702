module row_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        store,
  input  logic        fetch,
  input  logic [9:0]  column,
  input  logic [23:0] lpd,
  output logic [23:0] lpd_above
);

  // the write of a column follows its read by one cycle
  logic        write_enable;
  logic [9:0]  write_address;
  logic [23:0] write_data;
  logic        fetched;
  logic        above_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      fetched <= 1'b0;
      above_ready <= 1'b0;
    end else begin
      write_enable <= store;
      fetched <= fetch;
      above_ready <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= column;
    write_data <= lpd;
  end

  // line memories, one byte of the pair each
  logic [23:0] read_data;

  sram_8x1024 u_a0 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[7:0]),
    .read_enable   (fetch),
    .read_address  (column),
    .read_data     (read_data[7:0])
  );

  sram_8x1024 u_a1 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[15:8]),
    .read_enable   (fetch),
    .read_address  (column),
    .read_data     (read_data[15:8])
  );

  sram_8x1024 u_a2 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[23:16]),
    .read_enable   (fetch),
    .read_address  (column),
    .read_data     (read_data[23:16])
  );

  // columns the line above never wrote read as zero
  assign lpd_above = above_ready ? read_data : 24'd0;

  // checks
  column_apart: assert property (@(posedge clk) disable iff (!rst_n) !(fetch & write_enable & (column == write_address)));

endmodule
