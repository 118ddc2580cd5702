module sensor_fifo (
  input  logic        sns_clk,
  input  logic        core_clk,
  input  logic        sns_rst_n,
  input  logic        sns_reset_n,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // sensor pins
  input  logic        sns_valid,
  input  logic        sns_frame_start,
  input  logic        sns_frame_end,
  input  logic        sns_line_start,
  input  logic        sns_line_end,
  input  logic        sns_config,
  input  logic [47:0] sns_lpd,
  input  logic [47:0] sns_spd,

  // captured beat for the configuration registers
  output logic        beat_valid,
  output logic        beat_config,
  output logic [7:0]  beat_address,
  output logic [23:0] beat_data,
  output logic        start_written,

  // read side
  output logic        head_valid,
  output logic        head_pair,
  output logic        head_frame_start,
  output logic        head_frame_end,
  output logic        head_line_start,
  output logic        head_line_end,
  output logic        head_no_pixel,
  output logic        head_overflow,
  output logic        head_stale_config,
  input  logic        take_pair,
  input  logic        take_entry,
  output logic [23:0] pair_lpd,
  output logic [23:0] pair_spd
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic        frame_start;
    logic        frame_end;
    logic        line_start;
    logic        line_end;
    logic        no_pixel;
    logic        overflow;
    logic [47:0] lpd;
    logic [47:0] spd;
  } entry_t;

  // capture register
  logic        capture_valid;
  logic        capture_frame_start;
  logic        capture_frame_end;
  logic        capture_line_start;
  logic        capture_line_end;
  logic        capture_config;
  logic        capture_live;
  logic [47:0] capture_lpd;
  logic [47:0] capture_spd;

  always_ff @(posedge sns_clk) begin
    capture_valid <= sns_valid;
    capture_frame_start <= sns_frame_start;
    capture_frame_end <= sns_frame_end;
    capture_line_start <= sns_line_start;
    capture_line_end <= sns_line_end;
    capture_config <= sns_config;
    capture_live <= sns_reset_n;
    capture_lpd <= sns_lpd;
    capture_spd <= sns_spd;
  end

  assign beat_valid = capture_valid;
  assign beat_config = capture_config;
  assign beat_address = capture_lpd[7:0];
  assign beat_data = capture_spd[23:0];

  // write-side reset
  // The write pointer and everything that steers it change only on sns_clk
  // edges, so the sensor reset reaches them through a pulse catcher and a
  // synchronizer instead of asynchronously.
  logic reset_caught;
  logic write_run;

  always_ff @(posedge sns_clk or negedge sns_rst_n) begin
    if (!sns_rst_n) begin
      reset_caught <= 1'b0;
    end else begin
      reset_caught <= 1'b1;
    end
  end

  sync_2ff u_write_reset_sync (
    .clk   (sns_clk),
    .rst_n (1'b1),
    .d     (reset_caught),
    .q     (write_run)
  );

  // clear handshake resets
  // Its state is reset only while both port resets are low, which happens at
  // power-up, so that a core reset alone never cuts a handshake in flight.
  logic fifo_reset_n;
  logic handshake_sns_reset_n;
  logic handshake_core_reset_n;

  assign fifo_reset_n = sns_reset_n | core_reset_n;

  reset_sync u_handshake_sns_reset (
    .clk       (sns_clk),
    .rst_in_n  (fifo_reset_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_sns_reset_n)
  );

  reset_sync u_handshake_core_reset (
    .clk       (core_clk),
    .rst_in_n  (fifo_reset_n),
    .test_mode (test_mode),
    .rst_out_n (handshake_core_reset_n)
  );

  // clear handshake, sensor side
  logic clear_request;
  logic request_seen;
  logic clearing;
  logic clear_ack;

  sync_2ff u_request_sync (
    .clk   (sns_clk),
    .rst_n (handshake_sns_reset_n),
    .d     (clear_request),
    .q     (request_seen)
  );

  always_ff @(posedge sns_clk or negedge handshake_sns_reset_n) begin
    if (!handshake_sns_reset_n) begin
      clearing <= 1'b0;
      clear_ack <= 1'b0;
    end else begin
      clearing <= request_seen;
      clear_ack <= clearing;
    end
  end

  // write pointer
  logic [4:0] write_pointer;
  logic [4:0] write_next;
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] read_gray_seen;
  logic       full;

  sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (sns_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_next = write_pointer + 5'd1;
  assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};

  // write decision
  // A beat that would write a frame start waits, as on a full FIFO, while the
  // frame-start entry written before it may still be in the FIFO. A beat
  // sampled in the sensor reset writes no frame start (see entry contents).
  logic accepting;
  logic pixel_beat;
  logic waiting_frame;
  logic beat_live;
  logic held_frame_start;
  logic held_line_start;
  logic held_frame_end;
  logic held_line_end;
  logic held_end;
  logic overflow_pending;
  logic start_waiting;
  logic start_blocked;
  logic write_held_end;
  logic write_beat;
  logic write_entry;
  logic write_start;
  logic drop_beat;
  logic beat_void;

  assign beat_void = ~capture_live;
  assign accepting = write_run & ~request_seen & ~clearing;
  assign pixel_beat = capture_valid & ~capture_config;
  assign beat_live = accepting & pixel_beat & (~waiting_frame | capture_frame_start);
  assign held_end = held_frame_end | held_line_end;
  assign start_blocked = start_waiting & (capture_frame_start | held_frame_start);
  assign write_held_end = accepting & held_end & ~full;
  assign write_beat = beat_live & ~held_end & ~full & ~start_blocked;
  assign write_entry = write_held_end | write_beat;
  assign write_start = write_beat & ~beat_void & (capture_frame_start | held_frame_start);
  assign drop_beat = beat_live & (held_end | full | start_blocked);

  // the last frame-start entry written, while the sensor side may still see
  // it in the FIFO
  // The flag falls once the synchronized read pointer has passed the entry,
  // and so after the core has opened its frame and copied the active set.
  // The active set loads only as the next frame-start entry is written, so it
  // holds still from before a frame's entry is written until after the core
  // has copied it. The flag also falls while the write side is in reset: a
  // frame that opens on an entry written before the reset copies the reset
  // values, or, within three core cycles of the reset, the active set, which
  // no frame start can load until two and a half sensor cycles after the
  // release.
  logic [4:0] start_pointer;
  logic [4:0] read_seen_pointer;
  logic       start_in_fifo;

  always_comb begin
    read_seen_pointer[4] = read_gray_seen[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      read_seen_pointer[bit_index] = read_seen_pointer[bit_index + 1] ^ read_gray_seen[bit_index];
    end
  end

  assign start_in_fifo = (start_pointer - read_seen_pointer) < (write_pointer - read_seen_pointer);

  always_ff @(posedge sns_clk) begin
    if (request_seen || !write_run) begin
      start_waiting <= 1'b0;
    end else if (write_start) begin
      start_waiting <= 1'b1;
    end else if (!start_in_fifo) begin
      start_waiting <= 1'b0;
    end
  end

  always_ff @(posedge sns_clk) begin
    if (write_start) begin
      start_pointer <= write_pointer;
    end
  end

  assign start_written = write_start;

  always_ff @(posedge sns_clk) begin
    if (request_seen) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_entry) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // held flags of dropped beats
  always_ff @(posedge sns_clk) begin
    if (!accepting) begin
      held_frame_start <= 1'b0;
      held_line_start <= 1'b0;
      held_frame_end <= 1'b0;
      held_line_end <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      held_frame_start <= (held_frame_start & ~write_beat) | (drop_beat & capture_frame_start);
      held_line_start <= (held_line_start & ~write_beat) | (drop_beat & capture_line_start);
      held_frame_end <= (held_frame_end & ~write_held_end) | (drop_beat & capture_frame_end);
      held_line_end <= (held_line_end & ~write_held_end) | (drop_beat & capture_line_end);
      overflow_pending <= (overflow_pending & ~write_entry) | drop_beat;
    end
  end

  // after a sensor reset, wait for a frame start
  always_ff @(posedge sns_clk) begin
    if (!write_run) begin
      waiting_frame <= 1'b1;
    end else if (beat_live & capture_frame_start) begin
      waiting_frame <= 1'b0;
    end
  end

  // entry contents
  // A beat sampled while the sensor reset is asserted is written, if at all,
  // as an entry without pixels or flags, and it writes no frame start for the
  // active set and the writer's flag. The mark is sampled from the reset
  // synchronizer's output, which falls asynchronously, so a sample at that
  // fall has the rest of the cycle to settle: half a cycle before the entry
  // and the active set load, a whole one before the flag.
  entry_t write_data;

  always_comb begin
    write_data.frame_start = ~held_end & ~beat_void & (capture_frame_start | held_frame_start);
    write_data.line_start = ~held_end & ~beat_void & (capture_line_start | held_line_start);
    write_data.frame_end = held_end ? held_frame_end : ~beat_void & capture_frame_end;
    write_data.line_end = held_end ? held_line_end : ~beat_void & capture_line_end;
    write_data.no_pixel = held_end | beat_void;
    write_data.overflow = overflow_pending & (held_end | ~beat_void);
    write_data.lpd = capture_lpd;
    write_data.spd = capture_spd;
  end

  // entries
  // An entry is written on the falling edge of sns_clk, half a cycle after
  // the capture register launches its data. The capture register is clocked
  // early for the pins' hold, so on the rising edge the entries would need
  // hold buffers on every data bit. The write pointer moves on the next
  // rising edge, after the entry is written.
  entry_t stored [DEPTH];
  logic   entry_write_clk;

  clock_invert u_entry_clock (
    .clk   (sns_clk),
    .clk_n (entry_write_clk)
  );

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic   entry_clk;
    entry_t entry_q;

    clock_gate u_entry_gate (
      .clk         (entry_write_clk),
      .enable      (write_entry && write_pointer[3:0] == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign stored[index] = entry_q;
  end

  // clear handshake, core side
  logic core_running;
  logic ack_seen;
  logic clear_needed;
  logic releasing;
  logic clear_done;

  sync_2ff u_core_running_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_reset_n),
    .q     (core_running)
  );

  sync_2ff u_ack_sync (
    .clk   (core_clk),
    .rst_n (handshake_core_reset_n),
    .d     (clear_ack),
    .q     (ack_seen)
  );

  assign clear_done = clear_request & ack_seen & core_running;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_needed <= 1'b1;
    end else if (clear_done) begin
      clear_needed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge handshake_core_reset_n) begin
    if (!handshake_core_reset_n) begin
      clear_request <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (clear_done) begin
        clear_request <= 1'b0;
      end else if (~releasing & clear_needed & ~ack_seen) begin
        clear_request <= 1'b1;
      end

      if (clear_done) begin
        releasing <= 1'b1;
      end else if (~ack_seen) begin
        releasing <= 1'b0;
      end
    end
  end

  // read pointer
  // It is cleared only while the sensor side holds its acknowledge, when the
  // sensor side does not look at it.
  logic [4:0] read_pointer;
  logic [4:0] read_next;
  logic [4:0] write_gray_seen;
  logic       pop;
  entry_t     head;

  sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_next = read_pointer + 5'd1;
  assign pop = take_entry | (take_pair & head_pair);

  always_ff @(posedge core_clk) begin
    if (clear_done) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      head_pair <= 1'b0;
    end else if (pop | clear_done) begin
      head_pair <= 1'b0;
    end else if (take_pair) begin
      head_pair <= 1'b1;
    end
  end

  // head entry
  assign head = stored[read_pointer[3:0]];
  assign head_valid = ~clear_needed & (read_gray != write_gray_seen);
  assign head_frame_start = head.frame_start;
  assign head_frame_end = head.frame_end;
  assign head_line_start = head.line_start;
  assign head_line_end = head.line_end;
  assign head_no_pixel = head.no_pixel;
  assign head_overflow = head.overflow;

  // entries written before a sensor reset
  // The sensor reset does not clear the active configuration, because the
  // core may be copying it then. A frame that opens on an entry written
  // before the reset, or while the core sees the reset, takes the reset
  // values instead. The count loads for one cycle more than the reset is
  // seen, which puts its last pointer sample about a core cycle from the
  // last move before the reset and from the first move after it.
  logic       sensor_running;
  logic       sensor_running_late;
  logic [4:0] write_seen_pointer;
  logic [4:0] stale_entries;

  sync_2ff #(.RESET_VALUE(1'b1)) u_sensor_running_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (sns_reset_n),
    .q     (sensor_running)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sensor_running_late <= 1'b1;
    end else begin
      sensor_running_late <= sensor_running;
    end
  end

  always_comb begin
    write_seen_pointer[4] = write_gray_seen[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      write_seen_pointer[bit_index] = write_seen_pointer[bit_index + 1] ^ write_gray_seen[bit_index];
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stale_entries <= '0;
    end else if (clear_done) begin
      stale_entries <= '0;
    end else if (!sensor_running || !sensor_running_late) begin
      stale_entries <= write_seen_pointer - (pop ? read_next : read_pointer);
    end else if (pop && stale_entries != '0) begin
      stale_entries <= stale_entries - 5'd1;
    end
  end

  assign head_stale_config = ~sensor_running | (stale_entries != '0);

  always_ff @(posedge core_clk) begin
    if (take_pair) begin
      pair_lpd <= head_pair ? head.lpd[47:24] : head.lpd[23:0];
      pair_spd <= head_pair ? head.spd[47:24] : head.spd[23:0];
    end
  end

endmodule
