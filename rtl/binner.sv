module binner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  half_width,
  input  logic [21:0] blob_threshold,

  // pair one stage ahead, for the bank reads
  input  logic        ahead_deliver,
  input  logic        ahead_odd,
  input  logic [9:0]  ahead_column,

  // pair entering
  input  logic        pair_deliver,
  input  logic [9:0]  pair_column,
  input  logic [10:0] pair_row,
  input  logic        pair_above_valid,
  input  logic        pair_row_end,
  input  logic        pair_close,
  input  logic [19:0] merged_left,
  input  logic [19:0] merged_right,
  input  logic        flagged_left,
  input  logic        flagged_right,

  // binned stream
  output logic        bin_valid,
  output logic [9:0]  bin_x,
  output logic [9:0]  bin_y,
  output logic [21:0] bin_sum,
  output logic        bin_fg,
  output logic        bin_last_col,
  output logic        bin_row_end,
  output logic        frame_close
);

  // pair sum
  logic [20:0] pair_sum;
  logic        pair_flag;

  always_ff @(posedge clk) begin
    pair_sum <= 21'(merged_left) + 21'(merged_right);
    pair_flag <= flagged_left | flagged_right;
  end

  // bank ports
  // Consecutive pairs fall in opposite banks, so the read of one pair and the
  // write of the pair before it never meet on one bank.
  logic [1:0]  write_next;
  logic [1:0]  read_next;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [31:0] bank_read [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    assign write_next[bank] = pair_deliver & ~pair_row[0] & (pair_column[0] == 1'(bank));
    assign read_next[bank] = ahead_deliver & ahead_odd & (ahead_column[0] == 1'(bank));

    always_ff @(posedge clk) begin
      bank_address[bank] <= write_next[bank] ? pair_column[9:1] : ahead_column[9:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= write_next | read_next;
      bank_write <= write_next;
    end
  end

  sram_32x512_single u_b0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   ({10'd0, pair_flag, pair_sum}),
    .read_data    (bank_read[0])
  );

  sram_32x512_single u_b1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   ({10'd0, pair_flag, pair_sum}),
    .read_data    (bank_read[1])
  );

  // pair through the bank access
  logic        deliver_s8;
  logic        deliver_s9;
  logic        row_end_s8;
  logic        row_end_s9;
  logic        row_end_s10;
  logic        close_s8;
  logic        close_s9;
  logic        close_s10;
  logic        close_s11;
  logic [9:0]  column_s8;
  logic [9:0]  column_s9;
  logic [10:0] row_s8;
  logic [10:0] row_s9;
  logic        above_valid_s8;
  logic        above_valid_s9;
  logic [20:0] pair_sum_s9;
  logic        pair_flag_s9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deliver_s8 <= 1'b0;
      deliver_s9 <= 1'b0;
      row_end_s8 <= 1'b0;
      row_end_s9 <= 1'b0;
      row_end_s10 <= 1'b0;
      close_s8 <= 1'b0;
      close_s9 <= 1'b0;
      close_s10 <= 1'b0;
      close_s11 <= 1'b0;
    end else begin
      deliver_s8 <= pair_deliver;
      deliver_s9 <= deliver_s8;
      row_end_s8 <= pair_row_end;
      row_end_s9 <= row_end_s8;
      row_end_s10 <= row_end_s9;
      close_s8 <= pair_close;
      close_s9 <= close_s8;
      close_s10 <= close_s9;
      close_s11 <= close_s10;
    end
  end

  always_ff @(posedge clk) begin
    column_s8 <= pair_column;
    column_s9 <= column_s8;
    row_s8 <= pair_row;
    row_s9 <= row_s8;
    above_valid_s8 <= pair_above_valid;
    above_valid_s9 <= above_valid_s8;
    pair_sum_s9 <= pair_sum;
    pair_flag_s9 <= pair_flag;
  end

  // binned pixel, completed on odd lines
  logic [31:0] stored_word;
  logic [20:0] stored_sum;
  logic        stored_flag;
  logic [21:0] binned_sum;
  logic [9:0]  last_column;

  assign stored_word = column_s9[0] ? bank_read[1] : bank_read[0];
  assign stored_sum = above_valid_s9 ? stored_word[20:0] : 21'd0;
  assign stored_flag = above_valid_s9 & stored_word[21];
  assign binned_sum = 22'(pair_sum_s9) + 22'(stored_sum);
  assign last_column = half_width - 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_row_end <= 1'b0;
      frame_close <= 1'b0;
    end else begin
      bin_valid <= deliver_s9 & row_s9[0];
      bin_row_end <= row_end_s10;
      frame_close <= close_s11;
    end
  end

  always_ff @(posedge clk) begin
    bin_x <= column_s9;
    bin_y <= row_s9[10:1];
    bin_sum <= binned_sum;
    bin_fg <= (binned_sum >= blob_threshold) | pair_flag_s9 | stored_flag;
    bin_last_col <= column_s9 == last_column;
  end

  // checks
  bank0_single_access: assert property (@(posedge clk) disable iff (!rst_n) !(write_next[0] & read_next[0]));
  bank1_single_access: assert property (@(posedge clk) disable iff (!rst_n) !(write_next[1] & read_next[1]));

endmodule
