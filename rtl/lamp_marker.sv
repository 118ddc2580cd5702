module lamp_marker (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        set_take,
  input  logic                                        set_expired,
  input  logic [lamp_pkg::LAMP_BOXES-1:0]             set_valid,
  input  logic [lamp_pkg::LAMP_BOXES*40-1:0]          set_boxes,
  input  logic                                        row_start,
  input  logic [9:0]                                  row_y,
  input  logic [9:0]                                  column,
  output logic                                        lamp
);

  import lamp_pkg::*;

  // active lamp set
  // the gate stays open during reset so that the reset values load on a clock
  logic                  box_clk;
  logic [LAMP_BOXES-1:0] box_valid;
  box_t                  boxes [LAMP_BOXES];

  clock_gate u_box_gate (
    .clk         (clk),
    .enable      (set_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid <= '0;
    end else begin
      box_valid <= set_valid;
    end
  end

  always_ff @(posedge box_clk) begin
    for (int box = 0; box < LAMP_BOXES; box++) begin
      boxes[box] <= set_boxes[box*40 +: 40];
    end
  end

  // rows of the line, once per line
  logic [LAMP_BOXES-1:0] row_match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_match <= '0;
    end else if (row_start) begin
      for (int box = 0; box < LAMP_BOXES; box++) begin
        row_match[box] <= box_valid[box] & (row_y >= boxes[box].y_min) & (row_y <= boxes[box].y_max);
      end
    end
  end

  // an expired set stops marking from the next line, as an empty set would
  logic expired_row;

  always_ff @(posedge clk) begin
    if (row_start) begin
      expired_row <= set_expired;
    end
  end

  // columns of each pair
  logic [LAMP_BOXES-1:0] column_match;

  always_comb begin
    for (int box = 0; box < LAMP_BOXES; box++) begin
      column_match[box] = row_match[box] & (column >= boxes[box].x_min) & (column <= boxes[box].x_max);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lamp <= 1'b0;
    end else begin
      lamp <= |column_match & ~expired_row;
    end
  end

endmodule
