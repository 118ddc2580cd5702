module pixel_output #(
  parameter int CREDITS = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // credits toward the input FIFO
  input  logic        credit_take,
  output logic        credit_available,

  // merged pair from the pipeline
  input  logic        pair_valid,
  input  logic [39:0] pair_data,
  input  logic        pair_lamp,
  input  logic        pair_frame_start,
  input  logic        pair_frame_end,
  input  logic        pair_line_start,
  input  logic        pair_line_end,

  // pixel port
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        pix_frame_start,
  output logic        pix_frame_end,
  output logic        pix_line_start,
  output logic        pix_line_end,
  output logic [39:0] pix_data,
  output logic [1:0]  pix_lamp
);

  typedef struct packed {
    logic        frame_start;
    logic        frame_end;
    logic        line_start;
    logic        line_end;
    logic        lamp;
    logic [39:0] data;
  } slot_t;

  // credits
  logic [3:0] credits;
  logic       fire;

  assign fire = pix_valid & pix_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 4'(CREDITS);
    end else begin
      credits <= credits - 4'(credit_take) + 4'(fire);
    end
  end

  assign credit_available = credits != 4'd0;

  // buffer, slot 0 drives the port
  slot_t              incoming;
  slot_t [CREDITS-1:0] slots;
  logic [CREDITS-1:0] occupied;
  logic [CREDITS-1:0] occupied_next;
  logic [CREDITS-1:0] occupied_below;

  assign incoming = '{
    frame_start: pair_frame_start,
    frame_end:   pair_frame_end,
    line_start:  pair_line_start,
    line_end:    pair_line_end,
    lamp:        pair_lamp,
    data:        pair_data
  };

  assign occupied_next = {1'b0, occupied[CREDITS-1:1]};
  assign occupied_below = {occupied[CREDITS-2:0], 1'b1};

  for (genvar slot = 0; slot < CREDITS; slot++) begin : g_slot
    logic load;

    // after a shift the pair lands on the last occupied slot, else on the first free one
    assign load = pair_valid & (fire ? occupied[slot] & ~occupied_next[slot] : ~occupied[slot] & occupied_below[slot]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied[slot] <= 1'b0;
      end else if (fire) begin
        occupied[slot] <= occupied_next[slot] | load;
      end else if (load) begin
        occupied[slot] <= 1'b1;
      end
    end

    // Slot 0 takes a pair in nearly every cycle of a line and stays on the
    // ungated clock. The slots above it fill only while the port stalls.
    if (slot == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (fire & occupied_next[slot]) begin
          slots[slot] <= slots[slot+1];
        end else if (load) begin
          slots[slot] <= incoming;
        end
      end
    end else if (slot == CREDITS - 1) begin : g_top
      logic slot_clk;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slots[slot] <= incoming;
      end

      slot_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(load) && !load);
    end else begin : g_lower
      logic move;
      logic slot_clk;

      assign move = fire & occupied_next[slot];

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (move | load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        if (move) begin
          slots[slot] <= slots[slot+1];
        end else begin
          slots[slot] <= incoming;
        end
      end

      slot_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(move | load) && !(move | load));
    end
  end

  assign pix_valid = occupied[0];
  // flags are defined while no pair is presented too
  assign pix_frame_start = occupied[0] & slots[0].frame_start;
  assign pix_frame_end = occupied[0] & slots[0].frame_end;
  assign pix_line_start = occupied[0] & slots[0].line_start;
  assign pix_line_end = occupied[0] & slots[0].line_end;
  assign pix_data = slots[0].data;
  assign pix_lamp = {2{slots[0].lamp}};

  // checks
  // A pair reaches this buffer seven cycles after its credit is taken. While
  // pix_ready stays high it must find at most two pairs ahead of it, so that
  // it leaves no later than ten cycles after its take.
  arrival: assert property (@(posedge clk) disable iff (!rst_n) pair_valid |-> $past(credit_take, 7));
  latency_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (pair_valid & pix_ready & $past(pix_ready, 1) & $past(pix_ready, 2) & $past(pix_ready, 3)
      & $past(pix_ready, 4) & $past(pix_ready, 5) & $past(pix_ready, 6) & $past(pix_ready, 7))
    |-> (fire ? ~occupied[3] : ~occupied[2]));
  credit_bound: assert property (@(posedge clk) disable iff (!rst_n) credits <= 4'(CREDITS));
  credit_held: assert property (@(posedge clk) disable iff (!rst_n) !(credit_take & ~credit_available));
  slot_free: assert property (@(posedge clk) disable iff (!rst_n) !(pair_valid & ~fire & occupied[CREDITS-1]));

endmodule
