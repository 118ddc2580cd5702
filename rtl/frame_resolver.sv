module frame_resolver
  import lamp_pkg::*;
#(
  parameter int CAPACITY = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // frame events
  input  logic                  parity,
  input  logic                  close_request,
  input  logic                  close_tracked,
  input  logic                  bin_valid,
  output logic                  busy,
  output logic                  done_tracked,
  output logic                  done_aborted,
  output logic [CAPACITY-1:0]   live_mask,

  // label state
  input  logic                  merge_valid,
  input  logic [LABEL_BITS-1:0] merge_absorbed,
  input  logic [LABEL_BITS-1:0] merge_survivor,
  input  logic [CAPACITY-1:0]   root_mask,
  input  logic [LABEL_BITS-1:0] lookup_root,
  output logic [LABEL_BITS-1:0] lookup_label,
  output logic                  state_clear,
  output logic [CAPACITY-1:0]   fold_pending,

  // blob table
  output logic                  fold_read_request,
  output logic [7:0]            fold_read_address,
  input  logic                  fold_read_grant,
  input  logic                  fold_read_done,
  output logic                  fold_update_request,
  output logic [7:0]            fold_update_address,
  output record_t               fold_update_record,
  input  logic                  fold_update_grant,
  input  record_t               read_record
);

  localparam int SLOTS = 3;

  typedef enum logic [1:0] {
    RESOLVE_CLEAR,
    RESOLVE_IDLE,
    RESOLVE_DRAIN,
    RESOLVE_FINISH
  } resolve_state_t;

  typedef enum logic [1:0] {
    FOLD_FREE,
    FOLD_READ,
    FOLD_WAIT,
    FOLD_UPDATE
  } fold_state_t;

  typedef struct packed {
    logic [LABEL_BITS-1:0] source;
    logic [LABEL_BITS-1:0] target;
    record_t               record;
  } fold_t;

  resolve_state_t          state;
  logic                    bank;
  fold_state_t [SLOTS-1:0] slot_state;
  fold_t [SLOTS-1:0]       slot;
  logic [SLOTS-1:0][LABEL_BITS-1:0] slot_source;
  logic [SLOTS-1:0][LABEL_BITS-1:0] slot_target;
  logic [SLOTS-1:0][LABEL_BITS-1:0] target_now;
  logic                    candidate_valid;
  logic [LABEL_BITS-1:0]   candidate;
  logic [CAPACITY-1:0]     engaged;
  logic [CAPACITY-1:0]     absorbed_bit;
  logic [CAPACITY-1:0]     folded_bit;
  logic                    next_found;
  logic [LABEL_BITS-1:0]   next_label;
  logic                    free_slot_found;
  logic [1:0]              free_slot;
  logic [1:0]              read_slot;
  logic [1:0]              update_slot;
  logic [2:0]              returning_valid;
  logic [2:0]              returning_kept;
  logic [2:0][1:0]         returning_slot;
  logic                    engine_empty;
  logic                    abort;

  assign busy = state != RESOLVE_IDLE;

  // folds of a closed frame stay in its own bank after the next frame opens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= 1'b0;
    end else if (!busy) begin
      bank <= parity;
    end
  end

  // targets follow every merge until their update is issued
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      target_now[index] = slot[index].target;
      if (merge_valid && slot[index].target == merge_absorbed) begin
        target_now[index] = merge_survivor;
      end
    end
  end

  // next label to fold
  always_comb begin
    engaged = candidate_valid ? (CAPACITY'(1) << candidate) : '0;
    for (int index = 0; index < SLOTS; index++) begin
      if (slot_state[index] != FOLD_FREE) begin
        engaged = engaged | (CAPACITY'(1) << slot[index].source);
      end
    end
  end

  lowest_set #(
    .WIDTH      (CAPACITY),
    .INDEX_BITS (LABEL_BITS)
  ) u_next_fold (
    .bits  (fold_pending & ~engaged),
    .found (next_found),
    .index (next_label)
  );

  // lowest slot in each state
  always_comb begin
    free_slot_found = 1'b0;
    free_slot = '0;
    read_slot = '0;
    update_slot = '0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (slot_state[index] == FOLD_FREE) begin
        free_slot_found = 1'b1;
        free_slot = 2'(index);
      end
      if (slot_state[index] == FOLD_READ) begin
        read_slot = 2'(index);
      end
      if (slot_state[index] == FOLD_UPDATE) begin
        update_slot = 2'(index);
      end
    end
  end

  assign lookup_label = candidate;

  // blob table requests
  assign fold_read_request = slot_state[read_slot] == FOLD_READ;
  assign fold_read_address = {bank, slot[read_slot].source};
  assign fold_update_request = slot_state[update_slot] == FOLD_UPDATE;
  assign fold_update_address = {bank, target_now[update_slot]};
  assign fold_update_record = slot[update_slot].record;

  // a binned pixel of the next frame ends the resolve wherever it stands
  assign abort = state == RESOLVE_DRAIN && bin_valid;

  always_comb begin
    engine_empty = !candidate_valid;
    for (int index = 0; index < SLOTS; index++) begin
      if (slot_state[index] != FOLD_FREE) begin
        engine_empty = 1'b0;
      end
    end
  end

  always_comb begin
    state_clear = 1'b0;
    done_tracked = 1'b0;
    done_aborted = 1'b0;
    case (state)
      RESOLVE_CLEAR: begin
        state_clear = 1'b1;
      end
      RESOLVE_DRAIN: begin
        if (abort) begin
          state_clear = 1'b1;
          done_aborted = 1'b1;
        end else if (engine_empty && fold_pending == '0) begin
          state_clear = 1'b1;
          done_tracked = 1'b1;
        end
      end
      RESOLVE_FINISH: begin
        state_clear = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RESOLVE_CLEAR;
    end else begin
      case (state)
        RESOLVE_IDLE: begin
          if (close_request) begin
            state <= close_tracked ? RESOLVE_DRAIN : RESOLVE_FINISH;
          end
        end
        default: begin
          if (state_clear) begin
            state <= RESOLVE_IDLE;
          end
        end
      endcase
    end
  end

  logic live_clk;

  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (done_tracked),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_mask <= root_mask;
  end

  live_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(done_tracked) && !done_tracked);

  // pending folds
  always_comb begin
    absorbed_bit = merge_valid ? (CAPACITY'(1) << merge_absorbed) : '0;
    folded_bit = fold_update_grant ? (CAPACITY'(1) << slot[update_slot].source) : '0;
  end

  // the mask changes only on a clear, a merge or an update
  // the gate stays open during reset so that the reset value loads on a clock
  logic pending_load;
  logic pending_clk;

  assign pending_load = state_clear | merge_valid | fold_update_grant;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_pending <= '0;
    end else if (state_clear) begin
      fold_pending <= '0;
    end else begin
      fold_pending <= (fold_pending & ~folded_bit) | absorbed_bit;
    end
  end

  pending_gate_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !pending_load |-> (state_clear ? '0 : (fold_pending & ~folded_bit) | absorbed_bit) == fold_pending);

  // fold engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      returning_kept <= '0;
      for (int index = 0; index < SLOTS; index++) begin
        slot_state[index] <= FOLD_FREE;
      end
    end else if (state_clear) begin
      candidate_valid <= 1'b0;
      returning_kept <= '0;
      for (int index = 0; index < SLOTS; index++) begin
        slot_state[index] <= FOLD_FREE;
      end
    end else begin
      returning_kept <= {returning_kept[1:0], fold_read_grant};

      // candidate moves into a free slot with its root
      if (!candidate_valid) begin
        candidate_valid <= next_found;
      end else if (free_slot_found) begin
        candidate_valid <= next_found;
        slot_state[free_slot] <= FOLD_READ;
      end

      if (fold_read_grant) begin
        slot_state[read_slot] <= FOLD_WAIT;
      end
      if (returning_kept[2]) begin
        slot_state[returning_slot[2]] <= FOLD_UPDATE;
      end
      if (fold_update_grant) begin
        slot_state[update_slot] <= FOLD_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    returning_slot <= {returning_slot[1:0], read_slot};
    if (!candidate_valid || free_slot_found) begin
      candidate <= next_label;
    end
  end

  // slot labels, which change only on a claim or a merge
  logic claim;
  logic label_load;
  logic label_clk;

  assign claim = candidate_valid && free_slot_found;
  assign label_load = claim || merge_valid;

  clock_gate u_label_gate (
    .clk         (clk),
    .enable      (label_load),
    .test_enable (scan_en),
    .gated_clk   (label_clk)
  );

  always_ff @(posedge label_clk) begin
    if (claim) begin
      slot_source[free_slot] <= candidate;
    end
    for (int index = 0; index < SLOTS; index++) begin
      if (claim && free_slot == 2'(index)) begin
        slot_target[index] <= lookup_root;
      end else begin
        slot_target[index] <= target_now[index];
      end
    end
  end

  label_gate_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !label_load |-> !(candidate_valid && free_slot_found) && target_now === slot_target);

  // slot records, each loaded as its read returns
  for (genvar index = 0; index < SLOTS; index++) begin : g_slot
    logic    record_load;
    logic    record_clk;
    record_t record;

    assign record_load = returning_kept[2] && returning_slot[2] == 2'(index);

    clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= read_record;
    end

    record_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(record_load) && !record_load);

    assign slot[index] = '{source: slot_source[index], target: slot_target[index], record: record};
  end

  // reads still on their way at a clear return without a slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning_valid <= '0;
    end else begin
      returning_valid <= {returning_valid[1:0], fold_read_grant};
    end
  end

  fold_return: assert property (@(posedge clk) disable iff (!rst_n) returning_valid[2] == fold_read_done);

endmodule
