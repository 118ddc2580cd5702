module descriptor_output
  import lamp_pkg::*;
#(
  parameter int CAPACITY = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // frame events
  input  logic                  frame_closed,
  input  logic                  closed_tracked,
  input  logic [15:0]           closed_frame,
  input  logic [7:0]            closed_live,
  input  logic [7:0]            closed_unlabeled,
  input  logic                  closed_overflow,
  input  logic                  closed_broken,
  output logic                  tracking_running,
  input  logic                  tracking_done,
  input  logic                  tracking_failed,
  input  logic [7:0]            tracking_lamps,
  input  logic [7:0]            tracking_unmarked,
  input  logic [4:0]            tracking_replaced,
  input  logic                  bank,
  input  logic [CAPACITY-1:0]   live_mask,

  // blob table
  output logic                  read_request,
  output logic [7:0]            read_address,
  input  logic                  read_grant,
  input  logic                  read_done,
  input  record_t               record,

  // descriptor port
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [63:0]           desc_data
);

  localparam int QUEUE = 4;

  typedef struct packed {
    logic        kind;
    logic [15:0] frame;
    logic [7:0]  live;
    logic [7:0]  unlabeled;
    logic [7:0]  lamps;
    logic [7:0]  unmarked;
    logic [7:0]  dropped;
    logic        overflow;
    logic        broken;
    logic [4:0]  replaced;
  } summary_t;

  typedef struct packed {
    logic                  kind;
    logic                  lamp;
    logic [LABEL_BITS-1:0] track;
    box_t                  box;
    logic [CODE_BITS-1:0]  peak;
    logic [4:0]            area;
  } descriptor_t;

  typedef enum logic [1:0] {
    ACTIVE_IDLE,
    ACTIVE_TRACKING,
    ACTIVE_EMIT
  } active_state_t;

  function automatic logic [7:0] saturated_sum(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    return sum[8] ? 8'hff : sum[7:0];
  endfunction

  active_state_t           active_state;
  summary_t                active;
  logic                    active_drop_all;
  logic [LABEL_BITS-1:0]   walk_position;
  logic                    walk_started;
  logic [CAPACITY-1:0]     walk_passed;
  logic [7:0]              remaining;
  logic                    walk_ended;
  logic                    walk_found;
  logic [LABEL_BITS-1:0]   walk_first;
  logic [2:0]              reading;
  logic [1:0]              in_flight;

  summary_t                closed;
  summary_t                finished;
  logic                    finish;
  logic                    defer;
  summary_t                deferred;
  logic                    deferred_valid;
  logic                    deferred_behind;
  summary_t                pending;
  logic                    pending_valid;
  logic                    queue_full;
  logic                    take_deferred;
  logic                    pending_enters;
  logic                    pending_kept;
  summary_t                incoming;

  logic [QUEUE-1:0][63:0]  queue;
  logic [QUEUE-1:0]        held;
  logic [QUEUE-1:0]        kept;
  logic [QUEUE-1:0]        placed;
  logic [2:0]              queue_count;
  logic                    queue_pop;
  logic                    queue_push;
  logic [63:0]             queue_word;
  descriptor_t             descriptor;
  result_t                 result;

  assign tracking_running = active_state == ACTIVE_TRACKING;

  // summary of the frame that just closed
  always_comb begin
    closed = '0;
    closed.kind = 1'b1;
    closed.frame = closed_frame;
    closed.live = closed_live;
    closed.unlabeled = closed_unlabeled;
    closed.overflow = closed_overflow;
    closed.broken = closed_broken;
  end

  // live blobs in ascending label
  always_comb begin
    walk_passed = walk_started ? ~({CAPACITY{1'b1}} << walk_position << 1) : '0;
  end

  lowest_set #(
    .WIDTH      (CAPACITY),
    .INDEX_BITS (LABEL_BITS)
  ) u_walk (
    .bits  (live_mask & ~walk_passed),
    .found (walk_found),
    .index (walk_first)
  );

  assign in_flight = 2'(reading[0]) + 2'(reading[1]) + 2'(reading[2]);
  assign read_request = active_state == ACTIVE_EMIT && walk_found && !pending_valid && !frame_closed
                        && !(deferred_valid && !deferred_behind)
                        && queue_count + 3'(in_flight) < 3'(QUEUE);
  assign read_address = {bank, walk_first};

  // the active frame finishes when its last record is read or when it is dropped
  always_comb begin
    finished = active;
    finish = 1'b0;
    if (active_state == ACTIVE_EMIT && frame_closed) begin
      finished.dropped = remaining;
      finish = 1'b1;
    end else if (active_state == ACTIVE_EMIT && walk_ended) begin
      finish = 1'b1;
    end else if (active_state == ACTIVE_TRACKING && tracking_done) begin
      finished.lamps = tracking_failed ? 8'd0 : tracking_lamps;
      finished.unmarked = tracking_failed ? 8'd0 : tracking_unmarked;
      finished.replaced = tracking_failed ? 5'd0 : tracking_replaced;
      finished.broken = tracking_failed;
      finished.dropped = (active_drop_all || frame_closed) && !tracking_failed ? active.live : 8'd0;
      finish = tracking_failed || active_drop_all || frame_closed;
    end
  end

  // a broken frame's summary waits behind the active frame
  assign defer = frame_closed && !closed_tracked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_state <= ACTIVE_IDLE;
    end else begin
      case (active_state)
        ACTIVE_TRACKING: begin
          if (tracking_done) begin
            active_state <= finish ? ACTIVE_IDLE : ACTIVE_EMIT;
          end
        end
        ACTIVE_EMIT: begin
          if (finish) begin
            active_state <= ACTIVE_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (frame_closed && closed_tracked) begin
        active_state <= ACTIVE_TRACKING;
      end
    end
  end

  // active frame summary
  logic active_load;
  logic active_clk;

  assign active_load = (frame_closed && closed_tracked) || (active_state == ACTIVE_TRACKING && tracking_done);

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (frame_closed && closed_tracked) begin
      active <= closed;
    end else begin
      active <= finished;
    end
  end

  active_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(active_load) && !active_load);

  // walk over the live labels
  // The gate opens for the whole emit phase, because the read grant settles
  // too late in the cycle to drive it.
  logic walk_load;
  logic walk_clk;

  assign walk_load = (active_state == ACTIVE_TRACKING && tracking_done) || active_state == ACTIVE_EMIT;

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (active_state == ACTIVE_TRACKING && tracking_done) begin
      remaining <= active.live;
      walk_started <= 1'b0;
    end else if (read_request && read_grant) begin
      remaining <= remaining - 1'b1;
      walk_position <= walk_first;
      walk_started <= 1'b1;
    end
  end

  walk_gate_enable: assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_closed && closed_tracked)
    && ((active_state == ACTIVE_TRACKING && tracking_done) || (read_request && read_grant)) |-> walk_load);

  always_ff @(posedge clk) begin
    if (frame_closed && closed_tracked) begin
      active_drop_all <= 1'b0;
    end else if (active_state == ACTIVE_TRACKING && frame_closed) begin
      active_drop_all <= 1'b1;
    end
    walk_ended <= active_state == ACTIVE_EMIT && !walk_found && !finish;
  end

  // reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
    end else begin
      reading <= {reading[1:0], read_request && read_grant};
    end
  end

  // summaries leave in frame order through one pending register. A newer
  // summary replaces a waiting older one and takes over its dropped count.
  // A deferred summary that is not behind the active frame is older than it
  assign queue_full = held[QUEUE-1];
  assign take_deferred = deferred_valid && !deferred_behind && (finish || !pending_valid || queue_full);
  assign pending_enters = pending_valid && in_flight == '0 && !queue_full;
  assign pending_kept = pending_valid && !pending_enters;

  always_comb begin
    incoming = finish ? finished : deferred;
    if (finish && take_deferred) begin
      incoming.dropped = saturated_sum(finished.dropped, deferred.dropped);
    end
    if (pending_kept) begin
      incoming.dropped = saturated_sum(incoming.dropped, pending.dropped);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_valid <= 1'b0;
      deferred_behind <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (defer) begin
        deferred_valid <= 1'b1;
        deferred_behind <= active_state == ACTIVE_TRACKING && !finish;
      end else if (take_deferred) begin
        deferred_valid <= 1'b0;
      end else if (finish) begin
        deferred_behind <= 1'b0;
      end
      pending_valid <= finish || take_deferred || pending_kept;
    end
  end

  logic deferred_clk;
  logic pending_load;
  logic pending_clk;

  clock_gate u_deferred_gate (
    .clk         (clk),
    .enable      (defer),
    .test_enable (scan_en),
    .gated_clk   (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred <= closed;
    if (deferred_valid && !take_deferred) begin
      deferred.dropped <= saturated_sum(closed.dropped, deferred.dropped);
    end
  end

  deferred_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(defer) && !defer);

  assign pending_load = finish || take_deferred;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= incoming;
  end

  pending_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(pending_load) && !pending_load);

  // output queue, head in entry 0
  assign result = result_t'(record.area);

  always_comb begin
    descriptor.kind = 1'b0;
    descriptor.lamp = result.lamp;
    descriptor.track = result.track;
    descriptor.box = record.box;
    descriptor.peak = record.peak;
    descriptor.area = result.area_code[4:0];
  end

  // occupancy is kept as a thermometer, so that the ready input reaches the
  // valid flop through two gates
  assign queue_pop = held[0] && desc_ready;
  assign queue_push = read_done || pending_enters;
  assign queue_word = read_done ? 64'(descriptor) : 64'(pending);
  assign queue_count = 3'(held[0]) + 3'(held[1]) + 3'(held[2]) + 3'(held[3]);

  always_comb begin
    kept = queue_pop ? {1'b0, held[QUEUE-1:1]} : held;
    placed = queue_push ? ({kept[QUEUE-2:0], 1'b1} & ~kept) : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= kept | placed;
    end
  end

  // entry loads
  // An entry loads when a word is placed in it or the queue moves. The ready
  // input selects last, so that it reaches the gates through one level of
  // logic and they are enabled in time.
  logic [QUEUE-1:0] load_staying;
  logic [QUEUE-1:0] load_leaving;

  always_comb begin
    load_staying = queue_push ? ({held[QUEUE-2:0], 1'b1} & ~held) : '0;
    load_leaving = held[0] ? {queue_push & held[QUEUE-1], {(QUEUE-1){1'b1}}} : load_staying;
  end

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic        load;
    logic        entry_clk;
    logic [63:0] word;

    assign load = desc_ready ? load_leaving[entry] : load_staying[entry];
    assign queue[entry] = word;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (entry + 1 < QUEUE) begin : g_lower
      always_ff @(posedge entry_clk) begin
        if (placed[entry]) begin
          word <= queue_word;
        end else begin
          word <= queue[entry + 1];
        end
      end
    end else begin : g_top
      always_ff @(posedge entry_clk) begin
        word <= queue_word;
      end
    end

    queue_gate_enable: assert property (@(posedge clk) disable iff (!rst_n)
      load == (placed[entry] || (queue_pop && entry + 1 < QUEUE)));
  end

  assign desc_valid = held[0];
  assign desc_data = queue[0];

  single_push: assert property (@(posedge clk) disable iff (!rst_n) !(read_done && pending_enters));

endmodule
