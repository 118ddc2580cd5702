module stream_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // configuration
  input  lamp_pkg::config_t active_config,
  output lamp_pkg::config_t frame_config,

  // input FIFO head
  input  logic              head_valid,
  input  logic              head_pair,
  input  logic              head_frame_start,
  input  logic              head_frame_end,
  input  logic              head_line_start,
  input  logic              head_line_end,
  input  logic              head_no_pixel,
  input  logic              head_overflow,
  input  logic              head_stale_config,
  output logic              take_pair,
  output logic              take_entry,

  // output credits
  input  logic              credit_available,
  output logic              credit_take,

  // frame boundary
  output logic              frame_open,
  input  logic              frame_close,
  output logic              frame_broken,
  output logic              frame_overflow,
  input  logic              lamp_set_ready,
  output logic              lamp_set_take,

  // pair in the first stage
  output logic              first_store,
  output logic              first_fetch,
  output logic [9:0]        first_column,

  // pair in the fifth and sixth stages
  output logic              fifth_row_start,
  output logic [9:0]        fifth_row_y,
  output logic              sixth_deliver,
  output logic              sixth_row_odd,
  output logic [9:0]        sixth_column,

  // pair in the seventh stage
  output logic              last_deliver,
  output logic [9:0]        last_column,
  output logic [10:0]       last_row,
  output logic              last_above_valid,
  output logic              last_frame_start,
  output logic              last_frame_end,
  output logic              last_line_start,
  output logic              last_line_end,
  output logic              last_row_end,
  output logic              last_close
);

  import lamp_pkg::*;

  localparam int STAGES = 7;

  // limits of the open frame
  logic [8:0]  line_entries;
  logic [10:0] height;

  assign line_entries = frame_config.width[10:2];
  assign height = frame_config.height;

  // frame and line state
  logic        frame_active;
  logic        close_pending;
  logic [10:0] sensor_line;
  logic [8:0]  entry_count;
  logic        line_active;
  logic        line_first;
  logic        frame_first;
  logic [9:0]  above_pairs;

  // head entry classification
  logic entry_first;
  logic starting;
  logic close_by_start;
  logic open_frame;
  logic discard;
  logic implicit_end;
  logic normal;

  assign entry_first = ~head_pair;
  assign starting = head_valid & entry_first & head_frame_start;
  assign close_by_start = starting & frame_active;
  assign open_frame = starting & ~frame_active & ~close_pending;
  assign discard = head_valid & ~frame_active & ~starting;
  assign implicit_end = head_valid & frame_active & entry_first & ~head_frame_start & head_line_start & line_active;
  assign normal = open_frame | (head_valid & frame_active & ~close_by_start & ~implicit_end);

  // pixels of the head entry
  logic in_width;
  logic pair_store;
  logic pair_deliver;
  logic entry_done;
  logic taken;

  assign in_width = entry_count < line_entries;
  assign pair_store = normal & ~head_no_pixel & in_width;
  assign pair_deliver = pair_store & (sensor_line != 11'd0);
  assign take_pair = pair_store & (credit_available | ~pair_deliver);
  assign take_entry = discard | (normal & ~pair_store);
  assign credit_take = take_pair & pair_deliver;
  assign entry_done = (normal & ~pair_store) | (take_pair & head_pair);
  assign taken = take_pair | (normal & take_entry);

  // line and frame ends
  logic [8:0] entries_after;
  logic [8:0] line_total;
  logic       ends_line;
  logic       last_line;
  logic       close_here;
  logic       line_end_event;
  logic       close_event;
  logic       length_bad;
  logic       close_bad;
  logic       odd_row;
  logic       row_end_event;
  logic [8:0] stored_entries;

  assign entries_after = (head_no_pixel || entry_count == 9'd511) ? entry_count : entry_count + 9'd1;
  assign ends_line = head_line_end | (head_frame_end & (line_active | ~head_no_pixel));
  assign last_line = sensor_line == height;
  assign close_here = head_frame_end | (ends_line & last_line);
  assign line_end_event = (entry_done & ends_line) | implicit_end;
  assign close_event = (entry_done & close_here) | close_by_start | (implicit_end & last_line);
  assign line_total = implicit_end ? entry_count : entries_after;
  assign length_bad = line_total != line_entries;
  assign close_bad = close_by_start | (entry_done & close_here & ~(ends_line & last_line));
  assign odd_row = ~sensor_line[0] & (sensor_line != 11'd0);
  assign row_end_event = odd_row & (line_end_event | (close_by_start & line_active));
  assign stored_entries = (line_total < line_entries) ? line_total : line_entries;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      close_pending <= 1'b0;
      entry_count <= '0;
      line_active <= 1'b0;
      line_first <= 1'b1;
      frame_first <= 1'b0;
      frame_broken <= 1'b0;
      frame_overflow <= 1'b0;
      frame_open <= 1'b0;
      lamp_set_take <= 1'b0;
    end else begin
      if (close_event) begin
        frame_active <= 1'b0;
      end else if (open_frame) begin
        frame_active <= 1'b1;
      end

      if (close_event) begin
        close_pending <= 1'b1;
      end else if (frame_close) begin
        close_pending <= 1'b0;
      end

      if (close_event | line_end_event) begin
        entry_count <= '0;
      end else if (entry_done) begin
        entry_count <= entries_after;
      end

      if (close_event | line_end_event) begin
        line_active <= 1'b0;
      end else if (taken & ~head_no_pixel) begin
        line_active <= 1'b1;
      end

      if (close_event | line_end_event | open_frame) begin
        line_first <= 1'b1;
      end else if (credit_take) begin
        line_first <= 1'b0;
      end

      if (open_frame) begin
        frame_first <= 1'b1;
      end else if (credit_take) begin
        frame_first <= 1'b0;
      end

      frame_broken <= (frame_broken & ~open_frame)
                    | (taken & head_overflow)
                    | (line_end_event & length_bad)
                    | close_bad;
      frame_overflow <= (frame_overflow & ~open_frame) | (taken & head_overflow);

      frame_open <= open_frame;
      lamp_set_take <= open_frame & lamp_set_ready;
    end
  end

  // line number and length of the line above
  // Line and frame ends settle late in the cycle, so the gate opens for every
  // head entry that carries a frame or line flag, a few cycles a line. It
  // stays open during reset so that the reset values load on a clock.
  logic line_load;
  logic line_clk;

  assign line_load = head_valid & (head_frame_start | head_frame_end | head_line_start | head_line_end);

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_line <= '0;
      above_pairs <= '0;
    end else begin
      if (close_event) begin
        sensor_line <= '0;
      end else if (line_end_event) begin
        sensor_line <= sensor_line + 11'd1;
      end
      if (line_end_event) begin
        above_pairs <= {stored_entries, 1'b0};
      end
    end
  end

  line_gate_enable: assert property (@(posedge clk) disable iff (!rst_n)
    close_event || line_end_event |-> line_load);

  // frame configuration, copied as the frame opens
  // A frame that opens on an entry from before a sensor reset runs on the
  // reset values. The gate stays open during reset so that the reset values
  // load on a clock.
  logic config_clk;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (open_frame | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_config <= CONFIG_RESET;
    end else begin
      frame_config <= head_stale_config ? CONFIG_RESET : active_config;
    end
  end

  // pair tokens through the merge pipeline
  typedef struct packed {
    logic deliver;
    logic row_end;
    logic close;
  } control_t;

  typedef struct packed {
    logic [9:0]  column;
    logic [10:0] row;
    logic        above_valid;
    logic        frame_start;
    logic        frame_end;
    logic        line_start;
    logic        line_end;
  } detail_t;

  control_t control [1:STAGES];
  detail_t  detail [1:STAGES];
  logic     store;
  logic     fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        control[stage] <= '0;
      end
      store <= 1'b0;
      fetch <= 1'b0;
    end else begin
      control[1].deliver <= credit_take;
      control[1].row_end <= row_end_event;
      control[1].close <= close_event;
      for (int stage = 2; stage <= STAGES; stage++) begin
        control[stage] <= control[stage-1];
      end
      store <= take_pair;
      fetch <= credit_take & ({entry_count, head_pair} < above_pairs);
    end
  end

  always_ff @(posedge clk) begin
    detail[1].column <= {entry_count, head_pair};
    detail[1].row <= sensor_line - 11'd1;
    detail[1].above_valid <= {entry_count, head_pair} < above_pairs;
    detail[1].frame_start <= frame_first;
    detail[1].frame_end <= head_pair & close_here;
    detail[1].line_start <= line_first;
    detail[1].line_end <= head_pair & head_line_end;
    for (int stage = 2; stage <= STAGES; stage++) begin
      detail[stage] <= detail[stage-1];
    end
  end

  assign first_store = store;
  assign first_fetch = fetch;
  assign first_column = detail[1].column;

  assign fifth_row_start = control[5].deliver & detail[5].line_start;
  assign fifth_row_y = detail[5].row[10:1];
  assign sixth_deliver = control[6].deliver;
  assign sixth_row_odd = detail[6].row[0];
  assign sixth_column = detail[6].column;

  assign last_deliver = control[STAGES].deliver;
  assign last_column = detail[STAGES].column;
  assign last_row = detail[STAGES].row;
  assign last_above_valid = detail[STAGES].above_valid;
  assign last_frame_start = detail[STAGES].frame_start;
  assign last_frame_end = detail[STAGES].frame_end;
  assign last_line_start = detail[STAGES].line_start;
  assign last_line_end = detail[STAGES].line_end;
  assign last_row_end = control[STAGES].row_end;
  assign last_close = control[STAGES].close;

endmodule
