module lamp_detector_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lamp_bench_pkg::*;

  localparam real SNS_PERIOD = 26.936;
  localparam real SNS_OFFSET = 3.7;
  localparam real SNS_RISE = SNS_OFFSET + SNS_PERIOD / 2.0;
  localparam int STIM_WORDS = 262144;
  localparam int PIX_WORDS = 524288;
  localparam int DESC_WORDS = 65536;
  localparam int FRAMES_MAX = 512;
  localparam int SUMMARY_BOUND = 49500;
  localparam int TAIL_TRACKING_BOUND = 12450;
  localparam int LATENCY_BOUND = 24;
  localparam int STALL_BUDGET = 24;
  localparam int RANDOM_STALL_BUDGET = 12;
  localparam int ERRORS_SHOWN = 12;
  localparam int RESET_ROUNDS = 24;
  localparam int BACKLOG_STALL = 20;
  localparam int RESET_BLANK = 1500;
  localparam int TRACKED_BLANK = 3100;

  // The basic case's last frame closes while four folds are in flight, the fourth waiting for a slot. Its
  // summary leaves exactly this many cycles after the frame's last pixel handshake on the release 1.1 RTL.
  // A fold that starts or takes its slot a cycle off moves the figure, and nothing else at the ports shows it.
  localparam string RESOLVE_CASE = "basic";
  localparam int RESOLVE_FRAME = 3;
  localparam int RESOLVE_CYCLES = 353;

  // workload squares, one per label
  localparam int SQUARE_COLUMNS = 12;
  localparam int SQUARE_ROWS = BLOB_CAPACITY / SQUARE_COLUMNS;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_FILE = 1;
  localparam int CHECK_GENERATED = 2;

  localparam int PATTERN = 0;
  localparam int NUMBERED = 1;
  localparam int FLASHING = 2;
  localparam int DOTS = 3;
  localparam int COMB = 4;

  // dots of one binned pixel, three columns and two rows apart, one per label
  localparam int DOT_COLUMNS = 16;
  localparam int DOT_ROWS = BLOB_CAPACITY / DOT_COLUMNS;
  localparam int DOTS_BLANK = 7000;

  // A comb of teeth one binned pixel wide in even columns, closed by a bar in the row below them, gives the
  // blob table labeling updates in the teeth rows, folds in the bar row and tracking after the close.
  localparam int COMB_TEETH = 16;
  localparam int COMB_BAR_ROW = 4;

  // Core reset pulses of 2 to 13 ns, each falling 0.15 ns after a rising core_clk edge at which the blob
  // table took an operation, seen as a read request at its macros, and ending before the next rising edge.
  // The aim starts at the sensor line that carries binned row 1 (labeling), the bar row (folds) or the last
  // line, whose close starts tracking.
  localparam int SHORT_RESETS = 9;
  localparam int SHORT_BLANK = 300;
  localparam int SHORT_AIM_LIMIT = 3000;
  int short_aim_lines [3] = '{4, 2 * COMB_BAR_ROW + 2, 17};
  string short_activities [3] = '{"labeling", "folds", "tracking"};

  // A sensor reset while a frame-start entry waits at the FIFO head for the close of the frame before it to
  // drain. Trial k lets the reset fall COPY_FIRST + k * COPY_STEP ns after the last beat of the frame before is
  // driven, so that some trials fall in the core_clk period before the edge at which the waiting frame opens.
  // The ports cannot show which did, and the probes inside the RTL count them.
  localparam int COPY_TRIALS = 6;
  localparam real COPY_FIRST = 248.0;
  localparam real COPY_STEP = 3.0;
  localparam int COPY_BLANK = 300;

  // A frame whose frame-start entry waits at the FIFO head, behind the close of the frame before it, while the
  // next frame's frame-start beat arrives on a full FIFO (review finding M6). pix_ready goes low for
  // HELD_START_STALL core cycles from the first beat of the first frame's last sensor line, past the stall
  // budget. The configuration written between the waiting frame and the next frame start changes only the SPD
  // black level, so every pair shows which set its frame ran on. Each trial waits HELD_START_STEP sns_clk
  // cycles longer before it starts, which moves the clocks' phase by about 1.6 ns.
  localparam int HELD_START_TRIALS = 8;
  localparam int HELD_START_STALL = 68;
  localparam int HELD_START_BLANK = 400;
  localparam int HELD_START_STEP = 6;
  localparam int HELD_START_BLACK = 100;
  localparam int SPD_BEFORE = 300;
  localparam int SPD_WAITING = 600;
  localparam int SPD_NEXT = 2000;

  // A frame start right after a sensor reset alone. In a start trial a frame-start beat is sampled at the first
  // rising sns_clk edge after a reset of RESET_START_WIDTH ns that holds no rising edge, RESET_START_IDLE cycles
  // after the last frame closed, and a frame of two sensor lines, with no frame end, starts at the third edge,
  // the first that the sensor port takes. The registers are then at their reset values, under which the
  // merged value is the LPD sample less 64, so every pair shows the beat it came from. In a wait trial the
  // frame-start entry of a frame waits at the FIFO head behind the close of the frame before it while a
  // sensor reset of RESET_WAIT_WIDTH ns falls about five cycles after its start beat; pix_ready is low from
  // the last sensor line of the frame before until eight core cycles after the reset falls. After the
  // release the nine registers are written again, and the next frame starts at the 13th edge with its beats
  // one to four cycles apart. Each trial moves the reset against the clocks.
  localparam int RESET_START_TRIALS = 3;
  localparam int RESET_WAIT_TRIALS = 4;
  localparam int RESET_START_IDLE = 2000;
  localparam real RESET_START_WIDTH = 16.7;
  localparam real RESET_WAIT_WIDTH = 8.0;
  localparam int RESET_WAIT_READY = 8;
  localparam int LPD_BROKEN = 200;
  localparam int LPD_WHOLE = 1000;
  localparam int LPD_NEXT = 300;

  // sns_clk cycles from the end of a dot frame to the core reset that cuts its tracking. On the RTL as it
  // stands the reset falls in the new-track step, after 17 of the 96 takeovers.
  localparam int CUT_DELAY = 5200;

  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_MEASURE = 1;
  localparam int TRIGGER_EVERY_LINE = 2;
  localparam int TRIGGER_OVERFLOW_LINE = 3;

  localparam int SET_UNKNOWN = 0;
  localparam int SET_OLD = 1;
  localparam int SET_NEW = 2;

  // takeover counts that a run must show in the summary's replaced field
  localparam int MEET_EXACT = 1;
  localparam int MEET_SATURATED = 2;
  localparam int MEET_SCENE_CHANGE = 4;
  localparam int MEET_BROKEN = 8;
  localparam int MEET_REPLACING = 16;
  localparam int MEET_RESET = 32;
  localparam int MEET_CUT = 64;

  // First lines of the age case that the lamp set age rule decides. The core reset comes after frame 5, the
  // third broken frame in a row, and the case is then played again from its start.
  localparam int AGE_CHECKS = 13;
  localparam int AGE_RESET_FRAME = 6;
  int age_phases [AGE_CHECKS] = '{1, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2};
  int age_frames [AGE_CHECKS] = '{5, 0, 6, 10, 11, 12, 18, 19, 24, 25, 26, 31, 32};
  bit age_marked [AGE_CHECKS] = '{1, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1};
  string age_rules [AGE_CHECKS] = '{
    "two broken frames in a row keep the set up to the core reset",
    "a core reset after three broken frames leaves no box until a tracking completes",
    "three broken frames in a row keep the set",
    "the fourth broken frame in a row still shows the set",
    "four broken frames in a row empty the set from the next frame start",
    "the set of the frame tracked after four broken frames becomes active",
    "a set tracked while four frames close broken is taken but stays inactive",
    "the set of the frame tracked after four broken frames becomes active",
    "a frame that starts during tracking after four broken frames shows no box",
    "a set still waiting when a frame closes tracked after four broken frames is withdrawn",
    "the set of the frame tracked after four broken frames becomes active",
    "a frame cut short after three broken frames counts as tracked and keeps the set",
    "a broken frame after a frame cut short is the first of a new run"};
  bit age_judged [AGE_CHECKS];
  int age_phase;

  // a sensor reset behind a dropped frame end
  localparam int HELD_STALL = 140;

  // lamp set sweep around the end of tracking
  // Trial k releases the tracked frame's tail SWEEP_FIRST + k cycles before the next start beat. On the
  // RTL as it stands the fourth trial opens the next frame in the cycle in which tracking finishes. The
  // verdict needs only that the window holds the switch from the old set to the new one.
  localparam int SWEEP_TRIALS = 6;
  localparam int SWEEP_FIRST = 111;
  localparam int SWEEP_GAP = 400;

  logic        core_clk;
  logic        sns_clk;
  logic        core_rst_n;
  logic        sns_rst_n;
  logic        sns_valid;
  logic        sns_frame_start;
  logic        sns_frame_end;
  logic        sns_line_start;
  logic        sns_line_end;
  logic        sns_config;
  logic [47:0] sns_lpd;
  logic [47:0] sns_spd;
  logic        pix_valid;
  logic        pix_ready;
  logic        pix_frame_start;
  logic        pix_frame_end;
  logic        pix_line_start;
  logic        pix_line_end;
  logic [39:0] pix_data;
  logic [1:0]  pix_lamp;
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  lamp_detector dut (
    .core_clk        (core_clk),
    .sns_clk         (sns_clk),
    .core_rst_n      (core_rst_n),
    .sns_rst_n       (sns_rst_n),
    .sns_valid       (sns_valid),
    .sns_frame_start (sns_frame_start),
    .sns_frame_end   (sns_frame_end),
    .sns_line_start  (sns_line_start),
    .sns_line_end    (sns_line_end),
    .sns_config      (sns_config),
    .sns_lpd         (sns_lpd),
    .sns_spd         (sns_spd),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_frame_start (pix_frame_start),
    .pix_frame_end   (pix_frame_end),
    .pix_line_start  (pix_line_start),
    .pix_line_end    (pix_line_end),
    .pix_data        (pix_data),
    .pix_lamp        (pix_lamp),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  string age_case;
  string cases_folder;
  int stall_mode;
  int seed;
  int workload_frames;
  int workload_lines;
  int workload_tail;
  real core_period;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 13.333;
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    sns_clk = 1'b0;
    #(SNS_OFFSET);
    forever #(SNS_PERIOD / 2.0) sns_clk = ~sns_clk;
  end

  // verdict
  int error_count;
  longint core_cycle;
  bit checking;
  realtime watchdog_ns;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= ERRORS_SHOWN) begin
      $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, core_cycle, text);
    end
    if (error_count == ERRORS_SHOWN) begin
      finish_run();
    end
  endfunction

  initial begin
    forever begin
      #(1.0e6);
      if ($realtime > watchdog_ns) begin
        report_error($sformatf("watchdog: the run is still going at %0.3f ms", $realtime / 1.0e6));
        finish_run();
      end
    end
  end

  // sensor side as the bench sees it
  longint sns_ticks;
  longint window_ticks [$];
  int window_lengths [$];
  int window_request;
  int core_edges_since_release;
  int sensor_lines_started;
  settings_t shadow_settings;
  settings_t active_settings;
  realtime core_release_time;
  realtime sns_release_time;
  bit core_reset_busy;
  bit sns_reset_busy;
  bit reset_released;

  // generated frames
  typedef struct {
    int kind;
    int number;
    int width;
    int height;
    settings_t settings;
    int first_beat_number;
    bit affected;
    bit broken;
    bit tracks_known;
    int keep_pairs;
    int backlog_line;
    int seen_pairs;
    int box_x;
    int marked_x;
    int other_x;
    bit sweep;
    bit followed;  // the next frame's start beat follows its last beat at once
    int lamp_set;
    int phase;
    int last_phase;
    int descriptors_seen;
    int replaced;
    longint last_pair_cycle;
    longint summary_cycle;
    realtime start_time;
    realtime summary_time;
  } frame_t;

  frame_t frames [0:FRAMES_MAX-1];
  int frames_sent;
  int beats_numbered;
  realtime line_time [0:7];
  bit abort_frame;

  // recent beats, for what an sns reset must keep
  realtime recent_time [0:7];
  int recent_line [0:7];
  int recent_beat [0:7];
  int recent_frame [0:7];
  int recent_count;

  // ready control
  int pix_plan [$];
  int pix_plan_left;
  bit pix_plan_low;
  bit desc_hold_low;
  int desc_stall_left;
  int toggle_left;
  int line_low_used;
  int line_low_mark;
  int trigger_kind;
  int stalled_lines;
  longint trigger_done_key;
  bit measure_armed;

  // backlog drained after a reset
  bit backlog_armed;
  bit drain_pending;
  bit drain_watch;
  int backlog_frame;
  int drain_pairs;
  int backlogs_drained;

  // frame start behind a full FIFO
  int drop_beat_index;
  int drop_junk_index;
  int drop_frame;
  realtime drop_junk_time;
  int drop_stuck_pairs;
  bit drop_ready_low;
  realtime last_pix_high_time;

  // sensor reset with held flags
  int held_frame;
  realtime held_end_time;
  bit held_ready_low;

  // frame start behind a waiting frame start
  bit held_start_run;
  logic [47:0] held_start_pairs [$];
  logic [63:0] held_start_summaries [$];
  int flat_start_openings;

  // lamp set sweep
  bit sweep_hold;
  longint sweep_release;
  int sweep_first_frame;
  longint core_edge_ps;
  longint core_step_ps;

  // tracks as the tracking rules leave them, for counts that the case files do not give
  typedef struct {
    bit valid;
    int misses;
    logic [39:0] box;
  } shadow_track_t;

  shadow_track_t shadow [0:BLOB_CAPACITY-1];
  shadow_track_t shadow_kept [0:BLOB_CAPACITY-1];
  logic [63:0] shadow_blobs [$];
  int replaced_of [0:FRAMES_MAX-1];
  int frame_margin [0:FRAMES_MAX-1];

  // takeover counts met
  int replaced_met;
  int last_tracked_count;
  int last_tracked_lamps;
  longint last_tracked_cycle;
  longint first_pix_cycle [0:FRAMES_MAX-1];
  int cut_frame;
  int cut_valid;
  longint cut_cycle;

  // SRAM writes around core resets
  bit edge_in_reset;
  bit power_up_edge;
  int writes_seen [3];
  int core_resets;
  int resets_on_writes [3];

  // short core resets
  longint reset_fall_cycle;
  int pulse_edges;
  bit short_reset_done;
  int short_resets_met [3];

  // output side
  int out_frame;
  int out_line;
  int out_pair;
  longint last_pix_cycle [0:FRAMES_MAX-1];
  int pairs_seen [0:FRAMES_MAX-1];
  bit first_line_lamp [0:FRAMES_MAX-1];
  int line_ends_seen [0:FRAMES_MAX-1];
  bit frame_end_seen [0:FRAMES_MAX-1];
  int whole_pairs [0:FRAMES_MAX-1];
  int whole_lines [0:FRAMES_MAX-1];
  longint last_pix_low_cycle;
  longint last_desc_low_cycle;
  int pixel_check;
  int desc_check;
  bit latency_check;
  int latency_worst;
  longint tracking_worst;
  longint resolve_cycles;

  // throughput line
  int measure_line;
  int measure_pairs;
  longint measure_first;
  longint measure_last;
  bit measure_done;

  // case files
  logic [119:0] stim [0:STIM_WORDS-1];
  logic [47:0] pix_words [0:PIX_WORDS-1];
  logic [63:0] desc_words [0:DESC_WORDS-1];
  int stim_count;
  int pix_count;
  int desc_count;
  int pix_index;
  int pix_frame_first [0:FRAMES_MAX-1];
  int pix_file_frames;
  int desc_first [0:FRAMES_MAX-1];
  int desc_blobs [0:FRAMES_MAX-1];
  logic [63:0] desc_summary [0:FRAMES_MAX-1];
  bit desc_listed [0:FRAMES_MAX-1];
  int desc_file_frames;
  int stim_frames;
  int stim_lines;
  int skip_out_frame;
  int overflow_frame;
  bit drops_run;
  realtime beat_time_of [longint];

  // stim playback position
  int play_frame;
  int play_line;
  int play_beat;
  int stim_frame_of [0:FRAMES_MAX-1];
  int first_replay;
  int frames_closed;
  int drops_phase;

  // descriptor matching
  int described_frame;
  int described_position;
  int delivered [0:FRAMES_MAX-1];
  int last_summary_frame;
  int summary_frames [$];
  int epoch_first_frame;
  int epoch_summaries;
  int epoch_blobs;

  // generated pixel matching
  int expected_frame;
  int expected_index;
  int expected_line;
  int expected_pair;

  function automatic longint beat_key(int frame, int line, int beat);
    return (longint'(frame) << 40) | (longint'(line) << 20) | longint'(beat);
  endfunction

  function automatic realtime next_sns_edge();
    return $realtime + SNS_PERIOD / 2.0;
  endfunction

  // pixel values of generated frames

  function automatic int cell_width(int f);
    return frames[f].width / (2 * SQUARE_COLUMNS);
  endfunction

  function automatic int cell_height(int f);
    return frames[f].height / (2 * SQUARE_ROWS);
  endfunction

  function automatic int square_side(int f, int index);
    int side;
    side = 4 + index % 6;
    if (side > cell_width(f) / 3) begin
      side = cell_width(f) / 3;
    end
    if (side > cell_height(f) / 3) begin
      side = cell_height(f) / 3;
    end
    return side;
  endfunction

  function automatic int square_count(int f);
    if (frames[f].kind != PATTERN || cell_width(f) < 6 || cell_height(f) < 6) begin
      return 0;
    end
    return BLOB_CAPACITY;
  endfunction

  function automatic int square_x(int f, int index);
    return (index % SQUARE_COLUMNS) * cell_width(f) + cell_width(f) / 3;
  endfunction

  function automatic int square_y(int f, int index);
    return (index / SQUARE_COLUMNS) * cell_height(f) + cell_height(f) / 3;
  endfunction

  // square layout of the frame size in use, by binned column and row
  int layout_width;
  int layout_height;
  int grid_column [0:1023];
  int grid_row [0:1023];
  int offset_x [0:1023];
  int offset_y [0:1023];
  int side_of [0:BLOB_CAPACITY-1];

  function automatic void build_layout(int f);
    layout_width = frames[f].width;
    layout_height = frames[f].height;
    for (int x = 0; x < 1024; x++) begin
      grid_column[x] = -1;
      grid_row[x] = -1;
      if (square_count(f) != 0 && x / cell_width(f) < SQUARE_COLUMNS) begin
        grid_column[x] = x / cell_width(f);
        offset_x[x] = x - square_x(f, grid_column[x]);
      end
      if (square_count(f) != 0 && x / cell_height(f) < SQUARE_ROWS) begin
        grid_row[x] = x / cell_height(f);
        offset_y[x] = x - square_y(f, SQUARE_COLUMNS * grid_row[x]);
      end
    end
    for (int index = 0; index < BLOB_CAPACITY; index++) begin
      side_of[index] = square_side(f, index);
    end
  endfunction

  // square index of a binned pixel, or -1
  function automatic int square_at(int f, int x, int y);
    int index;
    if (grid_column[x] < 0 || grid_row[y] < 0) begin
      return -1;
    end
    index = SQUARE_COLUMNS * grid_row[y] + grid_column[x];
    if (offset_x[x] >= 0 && offset_x[x] < side_of[index] && offset_y[y] >= 0 && offset_y[y] < side_of[index]) begin
      return index;
    end
    return -1;
  endfunction

  // The last row of dots can sit at another of the three column phases, so that a frame moves it alone.
  function automatic int dot_phase(int f, int row);
    return (row == DOT_ROWS - 1) ? frames[f].last_phase : frames[f].phase;
  endfunction

  function automatic int dot_at(int f, int x, int y);
    int row;
    int shift;
    row = y / 2;
    if (y % 2 != 0 || row >= DOT_ROWS) begin
      return -1;
    end
    shift = x - dot_phase(f, row);
    if (shift < 0 || shift % 3 != 0 || shift / 3 >= DOT_COLUMNS) begin
      return -1;
    end
    return DOT_COLUMNS * row + shift / 3;
  endfunction

  function automatic int comb_at(int x, int y);
    if (x < 2 * COMB_TEETH - 1 && (y == COMB_BAR_ROW || (y < COMB_BAR_ROW && x % 2 == 0))) begin
      return 0;
    end
    return -1;
  endfunction

  function automatic int blob_at(int f, int x, int y);
    if (frames[f].kind == COMB) begin
      return comb_at(x, y);
    end
    return (frames[f].kind == DOTS) ? dot_at(f, x, y) : square_at(f, x, y);
  endfunction

  function automatic int square_spd(int index);
    return 64 + 1100 + 37 * (index % 32);
  endfunction

  function automatic int noise(int f, int line, int column);
    int unsigned hash;
    hash = column * 32'd2654435761 + line * 32'd40503 + frames[f].number * 32'd9973;
    return int'((hash >> 9) & 32'd1023);
  endfunction

  function automatic int numbered_lpd(int f, int line, int column);
    int beat_number;
    beat_number = frames[f].first_beat_number + line * (frames[f].width >> 2) + (column >> 2);
    if ((column & 1) == 0) begin
      return 64 + (beat_number & 'h7ff);
    end
    return 64 + ((((beat_number >> 11) & 'h3ff) << 1) | ((column >> 1) & 1));
  endfunction

  // one blob that alternates between two peaks two code steps apart, so that its track turns into a lamp
  function automatic bit in_lamp_box(int box_x, int x, int y);
    return box_x >= 0 && x >= box_x && x <= box_x + 3 && y >= 2 && y <= 5;
  endfunction

  function automatic bit flashing_bright(int f);
    return frames[f].number % 2 == 0;
  endfunction

  function automatic int sensor_lpd(int f, int line, int column);
    if (frames[f].kind == NUMBERED) begin
      return numbered_lpd(f, line, column);
    end
    if (frames[f].kind == FLASHING) begin
      if (in_lamp_box(frames[f].box_x, column >> 1, line >> 1)) begin
        return flashing_bright(f) ? 4000 : 4032;
      end
      return 64 + noise(f, line, column);
    end
    if (blob_at(f, column >> 1, line >> 1) >= 0) begin
      return 4000;
    end
    return 64 + noise(f, line, column);
  endfunction

  function automatic int sensor_spd(int f, int line, int column);
    int index;
    if (frames[f].kind == NUMBERED) begin
      return 0;
    end
    if (line == 0) begin
      return 64;
    end
    if (frames[f].kind == FLASHING) begin
      if (in_lamp_box(frames[f].box_x, column >> 1, (line - 1) >> 1)) begin
        return flashing_bright(f) ? 64 + 1500 : 64 + 625;
      end
      return 64 + (noise(f, line - 1, column) >> 4);
    end
    index = blob_at(f, column >> 1, (line - 1) >> 1);
    if (index >= 0) begin
      return square_spd(index);
    end
    return 64 + (noise(f, line - 1, column) >> 4);
  endfunction

  function automatic int frame_pairs(int f);
    return frames[f].width / 2 * frames[f].height;
  endfunction

  function automatic logic [47:0] generated_pair(int f, int line, int pair);
    return marked_pair(f, line, pair, frames[f].marked_x);
  endfunction

  // a pair with the lamp bits of the box at column marked_x, or of none for -1
  function automatic logic [47:0] marked_pair(int f, int line, int pair, int marked_x);
    int left;
    int right;
    int column;
    bit last_pair;
    bit marked;
    column = 2 * pair;
    left = merge_pixel(frames[f].settings, sensor_lpd(f, line, column), sensor_spd(f, line + 1, column));
    right = merge_pixel(frames[f].settings, sensor_lpd(f, line, column + 1), sensor_spd(f, line + 1, column + 1));
    last_pair = (column + 2 == frames[f].width);
    marked = frames[f].kind == FLASHING && in_lamp_box(marked_x, pair, line >> 1);
    return {2'b00, line == 0 && pair == 0, last_pair && line == frames[f].height - 1, pair == 0, last_pair,
            marked, marked, 20'(right), 20'(left)};
  endfunction

  function automatic int blob_count(int f);
    if (frames[f].kind == FLASHING) begin
      return 1;
    end
    if (frames[f].kind == DOTS) begin
      return BLOB_CAPACITY;
    end
    return square_count(f);
  endfunction

  // tracks flagged as lamps: the flashing track from its fourth frame on
  function automatic int lamp_count(int f);
    return (frames[f].kind == FLASHING && frames[f].number >= 3) ? 1 : 0;
  endfunction

  function automatic logic [63:0] blob_descriptor(int f, int index);
    if (frames[f].kind == FLASHING) begin
      return {1'b0, lamp_count(f) == 1, 7'd0, 10'(frames[f].box_x), 10'(frames[f].box_x + 3), 10'd2, 10'd5,
              10'(peak_code(flashing_bright(f) ? 4 * 24000 : 4 * 10000)), 5'(area_code(16))};
    end
    if (frames[f].kind == DOTS) begin
      return dot_descriptor(f, index);
    end
    return square_descriptor(f, index);
  endfunction

  // Every dot keeps the track of its own index: a frame after a reset takes the tracks in label order, and a
  // moved row takes over the tracks that the row left.
  function automatic logic [63:0] dot_descriptor(int f, int index);
    int x;
    int y;
    x = 3 * (index % DOT_COLUMNS) + dot_phase(f, index / DOT_COLUMNS);
    y = 2 * (index / DOT_COLUMNS);
    return {1'b0, 1'b0, 7'(index), 10'(x), 10'(x), 10'(y), 10'(y), 10'(peak_code(4 * 16 * (square_spd(index) - 64))),
            5'(area_code(1))};
  endfunction

  function automatic logic [63:0] square_descriptor(int f, int index);
    int side;
    int x;
    int y;
    side = square_side(f, index);
    x = square_x(f, index);
    y = square_y(f, index);
    return {1'b0, 1'b0, 7'(index), 10'(x), 10'(x + side - 1), 10'(y), 10'(y + side - 1),
            10'(peak_code(4 * 16 * (square_spd(index) - 64))), 5'(area_code(side * side))};
  endfunction

  // sensor port

  task automatic sns_cycle(bit valid, bit configuration, bit frame_start, bit frame_end, bit line_start, bit line_end,
                           logic [47:0] lpd, logic [47:0] spd);
    @(negedge sns_clk);
    sns_ticks++;
    if (window_ticks.size() > 0 && sns_ticks == window_ticks[0]) begin
      window_request = window_lengths.pop_front();
      void'(window_ticks.pop_front());
    end
    sns_valid = valid;
    sns_config = configuration;
    sns_frame_start = frame_start;
    sns_frame_end = frame_end;
    sns_line_start = line_start;
    sns_line_end = line_end;
    sns_lpd = lpd;
    sns_spd = spd;
    if (valid && !configuration && line_start) begin
      sensor_lines_started++;
    end
    if (valid && !configuration && frame_start && sns_rst_n) begin
      active_settings = shadow_settings;
    end
  endtask

  task automatic sns_idle(int cycles);
    repeat (cycles) begin
      sns_cycle(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, '0, '0);
    end
  endtask

  task automatic write_config(int address, int data);
    sns_cycle(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 48'(address), 48'(data));
    if (sns_rst_n && !sns_reset_busy) begin
      shadow_settings = write_register(shadow_settings, address, data);
    end
  endtask

  task automatic write_settings(settings_t settings);
    write_config(REG_FRAME_WIDTH, settings.width);
    write_config(REG_FRAME_HEIGHT, settings.height);
    write_config(REG_BLACK_LEVEL, settings.black_lpd | (settings.black_spd << 12));
    write_config(REG_EXPOSURE_RATIO, settings.exposure_ratio);
    write_config(REG_KNEE, settings.knee_start | (settings.knee_shift << 12));
    write_config(REG_SATURATION, settings.saturation);
    write_config(REG_PULSE_SHIFT, settings.pulse_shift);
    write_config(REG_BLOB_THRESHOLD, settings.blob_threshold);
    write_config(REG_TRACKING, settings.match_margin | (settings.alternation_step << 8)
                               | (settings.alternation_count << 18));
  endtask

  function automatic void remember_beat(int f, int line, int beat);
    recent_time[recent_count % 8] = next_sns_edge();
    recent_frame[recent_count % 8] = f;
    recent_line[recent_count % 8] = line;
    recent_beat[recent_count % 8] = beat;
    recent_count++;
  endfunction

  // a new generated frame, with the settings that its first beat will make active
  function automatic int new_frame(int kind, int number, int width, int height);
    int f;
    f = frames_sent;
    frames[f].kind = kind;
    frames[f].number = number;
    frames[f].width = width;
    frames[f].height = height;
    frames[f].first_beat_number = beats_numbered;
    frames[f].affected = 1'b0;
    frames[f].broken = 1'b0;
    frames[f].tracks_known = 1'b1;
    frames[f].keep_pairs = 0;
    frames[f].backlog_line = -1;
    frames[f].seen_pairs = -1;
    frames[f].box_x = 8;
    // the lamp set of the fourth frame's tracking applies from the fifth frame
    frames[f].marked_x = (kind == FLASHING && number >= 4) ? 8 : -1;
    frames[f].other_x = -1;
    frames[f].sweep = 1'b0;
    frames[f].followed = 1'b0;
    frames[f].lamp_set = SET_UNKNOWN;
    frames[f].phase = 0;
    frames[f].last_phase = 0;
    frames[f].descriptors_seen = 0;
    frames[f].replaced = -1;
    frames[f].last_pair_cycle = -1;
    frames[f].summary_cycle = -1;
    frames[f].start_time = 0.0;
    frames[f].summary_time = 0.0;
    if (kind == PATTERN && (width != layout_width || height != layout_height)) begin
      build_layout(f);
    end
    return f;
  endfunction

  task automatic send_frame(int f, int line_idle, int reset_beat, bit reset_core, realtime reset_delay,
                            realtime reset_width, bit stop_at_release);
    int beats;
    int beat_count;
    int idles;
    logic [47:0] lpd;
    logic [47:0] spd;
    beats = frames[f].width / 4;
    beat_count = 0;
    abort_frame = 1'b0;
    if (reset_beat >= 0) begin
      reset_released = 1'b0;
    end
    for (int line = 0; line <= frames[f].height; line++) begin
      for (int beat = 0; beat < beats; beat++) begin
        for (int p = 0; p < 4; p++) begin
          lpd[12*p +: 12] = 12'(sensor_lpd(f, line, 4 * beat + p));
          spd[12*p +: 12] = 12'(sensor_spd(f, line, 4 * beat + p));
        end
        sns_cycle(1'b1, 1'b0, line == 0 && beat == 0, line == frames[f].height && beat == beats - 1,
                  beat == 0, beat == beats - 1, lpd, spd);
        if (line == 0 && beat == 0) begin
          frames[f].settings = active_settings;
          frames[f].start_time = next_sns_edge();
          if (core_reset_busy || sns_reset_busy || !core_rst_n || !sns_rst_n
              || next_sns_edge() < core_release_time + 8 * SNS_PERIOD) begin
            frames[f].affected = 1'b1;
          end
          frames_sent = f + 1;
        end
        if (beat == 0) begin
          line_time[line % 8] = next_sns_edge();
          if (line == frames[f].backlog_line) begin
            backlog_armed = 1'b1;
            backlog_frame = f;
          end
        end
        remember_beat(f, line, beat);

        if (beat_count == reset_beat) begin
          // Hold pix_ready low across an sns reset, so that the FIFO then holds entries that the reset must keep.
          if (!reset_core) begin
            pix_plan.push_back(STALL_BUDGET);
          end
          fork
            pulse_reset(reset_core, reset_core ? reset_delay : reset_delay + 10 * SNS_PERIOD, reset_width);
          join_none
        end
        beat_count++;
        if (stop_at_release && reset_released) begin
          abort_frame = 1'b1;
          break;
        end
      end
      idles = (frames[f].followed && line == frames[f].height) ? 0 : line_idle;
      for (int idle = 0; idle < idles && !abort_frame; idle++) begin
        sns_idle(1);
        abort_frame = stop_at_release && reset_released;
      end
      if (abort_frame) begin
        break;
      end
    end
    beats_numbered += beats * (frames[f].height + 1);
  endtask

  // waits until the next negedge of sns_clk drives the first beat that the sensor port takes after its reset
  task automatic wait_sensor_port_open();
    longint edges;
    wait (reset_released);
    edges = longint'($floor(($realtime - SNS_RISE) / SNS_PERIOD))
          - longint'($floor((sns_release_time - SNS_RISE) / SNS_PERIOD));
    if (edges >= 2) begin
      report_error("bench: the sensor port opened before the beat was ready");
    end
    repeat (2 - edges) @(posedge sns_clk);
  endtask

  // resets

  function automatic real distance_to_edge(realtime t, realtime offset, real half_period);
    real phase;
    phase = t - offset - half_period * $floor((t - offset) / half_period);
    return (phase < half_period - phase) ? phase : half_period - phase;
  endfunction

  function automatic bit near_edge(realtime t);
    return distance_to_edge(t, SNS_OFFSET, SNS_PERIOD / 2.0) < 0.05
        || distance_to_edge(t, 0.0, core_period / 2.0) < 0.05;
  endfunction

  // pairs of the frame in flight that an sns reset must leave in the FIFO
  function automatic void keep_written_entries(realtime asserted);
    for (int k = 1; k <= 8 && k <= recent_count; k++) begin
      int slot;
      int f;
      slot = (recent_count - k) % 8;
      f = recent_frame[slot];
      if (recent_time[slot] <= asserted - 2.0 * SNS_PERIOD) begin
        if (recent_line[slot] >= 1) begin
          frames[f].keep_pairs = (recent_line[slot] - 1) * (frames[f].width / 2) + 2 * (recent_beat[slot] + 1);
        end
        return;
      end
    end
  endfunction

  function automatic void mark_frames_in_flight();
    int first;
    first = (expected_frame >= 0) ? expected_frame : 0;
    for (int f = first; f < frames_sent; f++) begin
      frames[f].affected = 1'b1;
    end
  endfunction

  task automatic pulse_reset(bit core, realtime delay, realtime width);
    realtime start;
    start = $realtime + delay;
    while (near_edge(start) || near_edge(start + width)) begin
      start += 0.11;
    end
    #(start - $realtime);
    $display("%s reset at %0.3f ns for %0.1f ns", core ? "core" : "sensor", $realtime, width);
    if (core) begin
      core_resets++;
      for (int k = 0; k < 3; k++) begin
        resets_on_writes[k] += int'(sram_requests[k] > 0);
      end
      core_reset_busy = 1'b1;
      core_rst_n = 1'b0;
      reset_fall_cycle = core_cycle;
      shadow_reset();
      mark_frames_in_flight();
      epoch_first_frame = frames_sent;
      epoch_summaries = 0;
      epoch_blobs = 0;
      out_frame = -1;
      #(width);
      core_rst_n = 1'b1;
      pulse_edges = int'(core_cycle - reset_fall_cycle);
      core_release_time = $realtime;
      reset_released = 1'b1;
      @(posedge core_clk);
      @(posedge core_clk);
      toggle_left = 8;
      core_reset_busy = 1'b0;
    end else begin
      sns_reset_busy = 1'b1;
      sns_rst_n = 1'b0;
      keep_written_entries($realtime);
      mark_frames_in_flight();
      if (frames_sent > 0) begin
        frames[frames_sent - 1].broken = 1'b1;
      end
      shadow_settings = reset_settings();
      active_settings = reset_settings();
      #(width);
      sns_rst_n = 1'b1;
      sns_release_time = $realtime;
      sns_reset_busy = 1'b0;
      reset_released = 1'b1;
    end
  endtask

  task automatic release_resets();
    #(12 * SNS_PERIOD + 1.3);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    #(2.9);
    sns_rst_n = 1'b1;
    sns_release_time = $realtime;
    sns_idle(6);
  endtask

  task automatic power_up();
    core_rst_n = 1'b1;
    sns_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    sns_rst_n = 1'b0;
    power_up_edge = 1'b1;
    shadow_settings = reset_settings();
    active_settings = reset_settings();
    shadow_reset();
    checking = 1'b1;
    release_resets();
  endtask

  // both resets together, as at power-up, with the monitors restarted
  task automatic reset_both();
    @(negedge sns_clk);
    #(1.7);
    core_rst_n = 1'b0;
    sns_rst_n = 1'b0;
    shadow_settings = reset_settings();
    active_settings = reset_settings();
    shadow_reset();
    reset_monitors();
    play_frame = -1;
    play_line = 0;
    play_beat = 0;
    release_resets();
  endtask

  // pixel and descriptor ready

  function automatic longint line_key(int frame, int line);
    return (longint'(frame) << 24) | longint'(line);
  endfunction

  always @(negedge core_clk) begin
    int presented_frame;
    int presented_line;

    // scheduled stalls start when a line's first pair is shown
    if (pix_valid === 1'b1 && pix_line_start === 1'b1 && trigger_kind != TRIGGER_NONE) begin
      presented_frame = pix_frame_start ? out_frame + 1 : out_frame;
      presented_line = pix_frame_start ? 0 : out_line + 1;
      if (line_key(presented_frame, presented_line) != trigger_done_key) begin
        if (trigger_kind == TRIGGER_MEASURE && measure_armed && presented_frame == 0
            && presented_line == measure_line) begin
          pix_plan.push_back(STALL_BUDGET);
          measure_armed = 1'b0;
          trigger_done_key = line_key(presented_frame, presented_line);
        end
        if (trigger_kind == TRIGGER_EVERY_LINE && pix_plan_left == 0) begin
          pix_plan.push_back(STALL_BUDGET);
          stalled_lines++;
          trigger_done_key = line_key(presented_frame, presented_line);
        end
        if (trigger_kind == TRIGGER_OVERFLOW_LINE && presented_frame == 1 && presented_line == 8) begin
          pix_plan.push_back(16);
          pix_plan.push_back(-4);
          pix_plan.push_back(16);
          trigger_done_key = line_key(presented_frame, presented_line);
        end
      end
    end
    if (window_request > 0) begin
      pix_plan.push_back(window_request);
      window_request = 0;
    end

    // backlog built at the start of a line
    if (backlog_armed && pix_valid === 1'b1 && pix_line_start === 1'b1) begin
      pix_plan.push_back(BACKLOG_STALL);
      backlog_armed = 1'b0;
      drain_pending = 1'b1;
    end

    // random stalls within the line budget
    if (line_low_mark != sensor_lines_started) begin
      line_low_mark = sensor_lines_started;
      line_low_used = 0;
    end
    if (stall_mode != 0 && pix_plan_left == 0 && pix_plan.size() == 0 && $urandom_range(0, 15) == 0) begin
      int length;
      length = $urandom_range(1, 8);
      if (line_low_used + length <= RANDOM_STALL_BUDGET) begin
        pix_plan.push_back(length);
        line_low_used += length;
      end
    end

    if (pix_plan_left == 0 && pix_plan.size() > 0) begin
      int step;
      step = pix_plan.pop_front();
      pix_plan_low = (step > 0);
      pix_plan_left = (step > 0) ? step : -step;
    end

    if (toggle_left > 0) begin
      pix_ready <= toggle_left[0];
      desc_ready <= ~toggle_left[0];
      toggle_left--;
    end else begin
      if (pix_plan_left > 0) begin
        pix_ready <= ~pix_plan_low;
        pix_plan_left--;
      end else begin
        pix_ready <= 1'b1;
        if (drain_pending && pix_plan.size() == 0) begin
          drain_pending = 1'b0;
          drain_watch = 1'b1;
          drain_pairs = 0;
        end
      end
      if (desc_hold_low) begin
        desc_ready <= 1'b0;
      end else if (desc_stall_left > 0) begin
        desc_ready <= 1'b0;
        desc_stall_left--;
      end else if (stall_mode != 0 && $urandom_range(0, 7) == 0) begin
        desc_ready <= 1'b0;
        desc_stall_left = $urandom_range(0, 7);
      end else begin
        desc_ready <= 1'b1;
      end
    end

    // pix_ready is first sampled high at the core edge that makes core_cycle equal sweep_release
    if (sweep_hold) begin
      if (core_cycle + 1 < sweep_release) begin
        pix_ready <= 1'b0;
      end else begin
        sweep_hold = 1'b0;
      end
    end
  end

  // pixel checks

  function automatic string pair_text(logic [47:0] word);
    return $sformatf("fs %0d fe %0d ls %0d le %0d lamp %b data %h", word[45], word[44], word[43], word[42],
                     word[41:40], word[39:0]);
  endfunction

  function automatic void close_generated_frame(int f, int seen);
    frames[f].seen_pairs = seen;
    if (seen < frame_pairs(f) && !frames[f].affected) begin
      report_error($sformatf("frame %0d ended after %0d of %0d pairs", f, seen, frame_pairs(f)));
    end
    if (seen < frames[f].keep_pairs) begin
      report_error($sformatf("frame %0d: %0d pairs delivered, but %0d were in the FIFO before the sns reset",
                             f, seen, frames[f].keep_pairs));
    end
  endfunction

  function automatic logic [47:0] generated_mask(int f);
    return frames[f].affected ? PAIR_ALL & ~PAIR_FRAME_END : PAIR_ALL;
  endfunction

  function automatic void check_generated_pixel(logic [47:0] seen);
    int found;
    logic [47:0] expected;
    if (seen[45]) begin
      if (expected_frame >= 0) begin
        close_generated_frame(expected_frame, expected_index);
      end
      found = -1;
      for (int g = expected_frame + 1; g < frames_sent && found < 0; g++) begin
        if (((seen ^ generated_pair(g, 0, 0)) & generated_mask(g)) == 0) begin
          found = g;
        end
      end
      if (found < 0) begin
        found = expected_frame + 1;
        report_error($sformatf("frame start matches no frame sent: seen %s, frame %0d begins %s", pair_text(seen),
                               found, pair_text(generated_pair(found, 0, 0))));
      end
      for (int g = expected_frame + 1; g < found; g++) begin
        if (!frames[g].affected) begin
          report_error($sformatf("frame %0d was never delivered", g));
        end
      end
      expected_frame = found;
      expected_index = 1;
      expected_line = 0;
      expected_pair = 1;
      frames[found].last_pair_cycle = core_cycle;
      if (frames[found].sweep) begin
        offer_lamp_sets(found);
      end
      if (2 * expected_pair == frames[expected_frame].width) begin
        expected_line = 1;
        expected_pair = 0;
      end
      return;
    end
    if (expected_frame < 0) begin
      report_error($sformatf("pair before any frame start: %s", pair_text(seen)));
      return;
    end
    if (expected_index >= frame_pairs(expected_frame)) begin
      report_error($sformatf("frame %0d: extra pair %s", expected_frame, pair_text(seen)));
    end else begin
      if (frames[expected_frame].sweep) begin
        choose_lamp_set(expected_frame, expected_line, expected_pair, seen);
      end
      expected = generated_pair(expected_frame, expected_line, expected_pair);
      if (((seen ^ expected) & generated_mask(expected_frame)) != 0) begin
        report_error($sformatf("frame %0d pair %0d (line %0d): expected %s, seen %s", expected_frame, expected_index,
                               expected_line, pair_text(expected), pair_text(seen)));
      end
    end
    frames[expected_frame].last_pair_cycle = core_cycle;
    expected_index++;
    expected_pair++;
    if (2 * expected_pair == frames[expected_frame].width) begin
      expected_line++;
      expected_pair = 0;
    end
  endfunction

  // A sweep frame shows the set of the previous frame's tracking (new) or keeps the one that the previous
  // frame showed (old). The boxes move every frame, so the two always differ.
  function automatic void offer_lamp_sets(int f);
    frames[f].marked_x = (lamp_count(f - 1) == 1) ? frames[f - 1].box_x : -1;
    frames[f].other_x = frames[f - 1].marked_x;
    if (frames[f].marked_x == frames[f].other_x) begin
      report_error($sformatf("bench: frame %0d cannot tell the old lamp set from the new one", f));
    end
  endfunction

  function automatic void choose_lamp_set(int f, int line, int pair, logic [47:0] seen);
    logic [47:0] fresh;
    logic [47:0] kept;
    int swap;
    if (frames[f].lamp_set != SET_UNKNOWN) begin
      return;
    end
    fresh = marked_pair(f, line, pair, frames[f].marked_x);
    kept = marked_pair(f, line, pair, frames[f].other_x);
    if (fresh == kept) begin
      return;
    end
    if (seen == kept) begin
      frames[f].lamp_set = SET_OLD;
      swap = frames[f].marked_x;
      frames[f].marked_x = frames[f].other_x;
      frames[f].other_x = swap;
    end else begin
      frames[f].lamp_set = SET_NEW;
    end
  endfunction

  function automatic void check_file_pixel(logic [47:0] seen);
    logic [47:0] mask;
    int file_frame;
    if (out_frame == skip_out_frame) begin
      return;
    end
    mask = PAIR_ALL;
    if (replayed(out_frame)) begin
      mask = PAIR_ALL & ~PAIR_LAMP;
      if (seen[45]) begin
        pix_index = pix_frame_first[file_frame_of(out_frame)];
      end
    end
    if (pix_index >= pix_count) begin
      report_error($sformatf("extra pair after the last expected one: %s", pair_text(seen)));
      return;
    end
    if (((seen ^ pix_words[pix_index]) & mask) != 0) begin
      report_error($sformatf("pair %0d (frame %0d line %0d pair %0d): expected %s, seen %s", pix_index, out_frame,
                             out_line, out_pair, pair_text(pix_words[pix_index]), pair_text(seen)));
    end
    pix_index++;
  endfunction

  function automatic void check_latency();
    realtime sampled;
    longint key;
    int cycles;
    if (!latency_check || stall_mode != 0 || core_cycle - last_pix_low_cycle < 1200) begin
      return;
    end
    if (pixel_check == CHECK_GENERATED) begin
      sampled = line_time[(out_line + 1) % 8] + (out_pair / 2) * SNS_PERIOD;
    end else begin
      key = beat_key(out_frame, out_line + 1, out_pair / 2);
      if (out_frame == skip_out_frame || !beat_time_of.exists(key)) begin
        return;
      end
      sampled = beat_time_of[key];
    end
    cycles = int'(($realtime - sampled) / core_period);
    if (cycles > latency_worst) begin
      latency_worst = cycles;
    end
    if (cycles > LATENCY_BOUND) begin
      report_error($sformatf("pair of frame %0d line %0d pair %0d handed over %0d core cycles after its sensor beat",
                             out_frame, out_line, out_pair, cycles));
    end
  endfunction

  function automatic void take_pixel();
    logic [47:0] seen;
    seen = {2'b00, pix_frame_start, pix_frame_end, pix_line_start, pix_line_end, pix_lamp, pix_data};
    if ($isunknown(seen)) begin
      report_error($sformatf("unknown bits in a pixel pair: %s", pair_text(seen)));
    end
    if (pix_frame_start) begin
      out_frame++;
      out_line = 0;
      out_pair = 0;
    end else if (pix_line_start) begin
      out_line++;
      out_pair = 0;
    end else begin
      out_pair++;
    end
    if (out_frame >= 0 && out_frame < FRAMES_MAX) begin
      if (pix_frame_start) begin
        first_pix_cycle[out_frame] = core_cycle;
      end
      if (out_line == 0) begin
        first_line_lamp[out_frame] |= |pix_lamp;
      end
      if (age_phase != 0 && out_line == 1 && out_pair == 0) begin
        judge_first_line(out_frame);
      end
      last_pix_cycle[out_frame] = core_cycle;
      pairs_seen[out_frame]++;
      line_ends_seen[out_frame] += int'(pix_line_end);
      frame_end_seen[out_frame] |= pix_frame_end;
    end
    if (drop_frame > 0 && out_frame == drop_frame - 1) begin
      drop_stuck_pairs++;
    end
    if (held_start_run) begin
      held_start_pairs.push_back(seen);
    end
    if (pixel_check == CHECK_FILE) begin
      check_file_pixel(seen);
    end else if (pixel_check == CHECK_GENERATED) begin
      check_generated_pixel(seen);
    end
    check_latency();

    // throughput of the line that starts behind the stall
    if (pixel_check == CHECK_GENERATED && trigger_kind == TRIGGER_MEASURE && out_frame == 0
        && out_line == measure_line && !measure_done) begin
      if (out_pair == 0) begin
        measure_first = core_cycle;
      end
      measure_pairs++;
      if (pix_line_end) begin
        measure_last = core_cycle;
        measure_done = 1'b1;
      end
    end
  endfunction

  // tracking shadow, fed with the blob descriptors of each tracked frame in label order

  function automatic void shadow_reset();
    for (int t = 0; t < BLOB_CAPACITY; t++) begin
      shadow[t].valid = 1'b0;
      shadow[t].misses = 0;
      shadow[t].box = '0;
    end
  endfunction

  function automatic int shadow_valid_count();
    int count;
    count = 0;
    for (int t = 0; t < BLOB_CAPACITY; t++) begin
      count += shadow[t].valid;
    end
    return count;
  endfunction

  // a box is x_min, x_max, y_min and y_max, as in bits 54:15 of a blob descriptor
  function automatic bit shadow_overlap(logic [39:0] box, logic [63:0] blob, int margin);
    return int'(blob[54:45]) <= int'(box[29:20]) + margin && int'(blob[44:35]) >= int'(box[39:30]) - margin
        && int'(blob[34:25]) <= int'(box[9:0]) + margin && int'(blob[24:15]) >= int'(box[19:10]) - margin;
  endfunction

  // matching, new tracks and misses of one tracked frame; returns the valid tracks taken over
  function automatic int shadow_frame(int margin);
    bit claimed [$];
    bit hit [0:BLOB_CAPACITY-1];
    bit fresh [0:BLOB_CAPACITY-1];
    int best;
    int chosen;
    int taken;
    taken = 0;
    foreach (shadow_blobs[b]) begin
      claimed.push_back(1'b0);
    end

    for (int t = 0; t < BLOB_CAPACITY; t++) begin
      hit[t] = 1'b0;
      fresh[t] = 1'b0;
      best = -1;
      if (shadow[t].valid) begin
        foreach (shadow_blobs[b]) begin
          if (!claimed[b] && shadow_overlap(shadow[t].box, shadow_blobs[b], margin)
              && (best < 0 || shadow_blobs[b][14:5] > shadow_blobs[best][14:5])) begin
            best = b;
          end
        end
      end
      if (best >= 0) begin
        claimed[best] = 1'b1;
        hit[t] = 1'b1;
        shadow[t].box = shadow_blobs[best][54:15];
      end
    end

    foreach (shadow_blobs[b]) begin
      if (!claimed[b]) begin
        chosen = -1;
        for (int t = 0; t < BLOB_CAPACITY && chosen < 0; t++) begin
          if (!shadow[t].valid) begin
            chosen = t;
          end
        end
        if (chosen < 0) begin
          for (int t = 0; t < BLOB_CAPACITY; t++) begin
            if (!hit[t] && !fresh[t] && (chosen < 0 || shadow[t].misses > shadow[chosen].misses)) begin
              chosen = t;
            end
          end
          taken++;
        end
        fresh[chosen] = 1'b1;
        shadow[chosen].valid = 1'b1;
        shadow[chosen].box = shadow_blobs[b][54:15];
      end
    end

    for (int t = 0; t < BLOB_CAPACITY; t++) begin
      if (hit[t] || fresh[t]) begin
        shadow[t].misses = 0;
      end else if (shadow[t].valid) begin
        shadow[t].misses++;
        shadow[t].valid = shadow[t].misses < MISS_LIMIT;
      end
    end
    return taken;
  endfunction

  // the case frame that a frame of the run plays
  function automatic int shadow_file_frame(int frame);
    int f;
    f = file_frame_of(frame);
    shadow_blobs.delete();
    for (int k = 0; k < desc_blobs[f]; k++) begin
      shadow_blobs.push_back(desc_words[desc_first[f] + k]);
    end
    return shadow_frame(frame_margin[frame]);
  endfunction

  function automatic int shadow_generated_frame(int f);
    shadow_blobs.delete();
    for (int k = 0; k < blob_count(f); k++) begin
      shadow_blobs.push_back(blob_descriptor(f, k));
    end
    return shadow_frame(frames[f].settings.match_margin);
  endfunction

  // descriptor checks

  function automatic string descriptor_text(logic [63:0] word);
    if (word[63]) begin
      return $sformatf("summary %h (frame %0d live %0d unlabeled %0d lamps %0d unmarked %0d dropped %0d %s)", word,
                       word[62:47], word[46:39], word[38:31], word[30:23], word[22:15], word[14:7],
                       $sformatf("overflow %0d broken %0d replaced %0d", word[6], word[5], word[4:0]));
    end
    return $sformatf("blob %h (lamp %0d track %0d x %0d..%0d y %0d..%0d peak %h area %0d)", word, word[62],
                     word[61:55], word[54:45], word[44:35], word[34:25], word[24:15], word[14:5], word[4:0]);
  endfunction

  // the frame of the case files that a frame of the run plays
  function automatic int file_frame_of(int frame);
    if (frame < 0 || frame >= FRAMES_MAX || stim_frame_of[frame] < 0) begin
      return frame;
    end
    return stim_frame_of[frame];
  endfunction

  function automatic bit replayed(int frame);
    return first_replay >= 0 && frame >= first_replay;
  endfunction

  function automatic bit blob_matches(int frame, int position, logic [63:0] word);
    logic [63:0] mask;
    int f;
    f = file_frame_of(frame);
    if (position >= desc_blobs[f]) begin
      return 1'b0;
    end
    mask = replayed(frame) ? ~FIELD_LAMP_TRACK : ~64'd0;
    return ((word ^ desc_words[desc_first[f] + position]) & mask) == 0;
  endfunction

  function automatic void check_file_descriptor(logic [63:0] word);
    int frame;
    int dropped;
    logic [63:0] expected;
    logic [63:0] mask;
    if (!word[63]) begin
      if (!blob_matches(described_frame, described_position, word)) begin
        if (drops_run && frames_closed - 1 > described_frame && blob_matches(frames_closed - 1, 0, word)) begin
          described_frame = frames_closed - 1;
          described_position = 0;
        end else begin
          if (described_position < desc_blobs[file_frame_of(described_frame)]) begin
            expected = desc_words[desc_first[file_frame_of(described_frame)] + described_position];
            report_error($sformatf("frame %0d descriptor %0d: expected %s, seen %s", described_frame, described_position,
                                   descriptor_text(expected),
                                   descriptor_text(word)));
          end else begin
            report_error($sformatf("frame %0d: descriptor beyond the %0d expected: %s", described_frame,
                                   desc_blobs[file_frame_of(described_frame)], descriptor_text(word)));
          end
        end
      end
      if (described_frame < FRAMES_MAX) begin
        delivered[described_frame]++;
      end
      described_position++;
      return;
    end

    frame = summary_frame(word);
    if (frame <= last_summary_frame || frame >= FRAMES_MAX
        || (!drops_run && frame != next_listed_frame(last_summary_frame))) begin
      report_error($sformatf("summary of frame %0d after the summary of frame %0d: %s", frame, last_summary_frame,
                             descriptor_text(word)));
      if (frame >= FRAMES_MAX || frame <= last_summary_frame) begin
        return;
      end
    end
    if (frame >= desc_file_frames && !drops_run) begin
      report_error($sformatf("summary beyond the %0d expected frames: %s", desc_file_frames, descriptor_text(word)));
      return;
    end
    // descriptors that the case itself drops, and those that this run held back
    dropped = 0;
    for (int f = last_summary_frame + 1; f <= frame; f++) begin
      dropped += summary_dropped(desc_summary[file_frame_of(f)]) + desc_blobs[file_frame_of(f)] - delivered[f];
    end
    if (dropped > 255) begin
      dropped = 255;
    end
    expected = desc_summary[file_frame_of(frame)];
    expected[62:47] = 16'(frame);
    expected[14:7] = 8'(dropped);

    // A frame played again meets other tracks than in the case, so its takeovers come from the shadow,
    // which must agree with the case on every frame played once.
    if (drops_run) begin
      for (int f = last_summary_frame + 1; f <= frame; f++) begin
        replaced_of[f] = saturated_replaced(shadow_file_frame(f));
        if (!replayed(f) && replaced_of[f] != summary_replaced(desc_summary[f])) begin
          report_error($sformatf("bench: the tracking shadow takes over %0d tracks in frame %0d, the case %0d",
                                 replaced_of[f], f, summary_replaced(desc_summary[f])));
        end
      end
      expected[4:0] = 5'(replaced_of[frame]);
    end
    mask = ~64'd0;
    if (frame == overflow_frame) begin
      mask &= ~(FIELD_LIVE | FIELD_UNLABELED);
    end
    if (replayed(frame)) begin
      mask &= ~(FIELD_LAMPS | FIELD_UNMARKED);
    end
    if (((word ^ expected) & mask) != 0) begin
      report_error($sformatf("summary of frame %0d, after %0d of its %0d blob descriptors: expected %s, seen %s",
                             frame, delivered[frame], desc_blobs[file_frame_of(frame)], descriptor_text(expected),
                             descriptor_text(word)));
    end else begin
      note_replaced(frame, expected);
    end
    if (dropped != 0) begin
      $display("summary of frame %0d after the summary of frame %0d, %0d descriptors dropped", frame,
               last_summary_frame, dropped);
    end
    last_summary_frame = frame;
    summary_frames.push_back(frame);
    if (described_frame <= frame) begin
      described_frame = drops_run ? frame + 1 : next_listed_frame(frame);
      described_position = 0;
    end
  endfunction

  // the next frame after this one that has a summary in the case
  function automatic int next_listed_frame(int frame);
    int next;
    next = frame + 1;
    while (next < desc_file_frames && !desc_listed[file_frame_of(next)]) begin
      next++;
    end
    return next;
  endfunction

  // A broken frame's 0 is telling only when the last tracking counted takeovers and had finished before the
  // frame's first pair. A newer summary's own count is telling only when the pending one it replaced
  // counted another number, not 0. A cut frame's zeros also need lamps in the last tracking.
  function automatic void note_replaced(int frame, logic [63:0] word);
    int count;
    count = summary_replaced(word);
    if (count > 0 && count < REPLACED_LIMIT) begin
      replaced_met |= MEET_EXACT;
    end
    if (count == REPLACED_LIMIT) begin
      replaced_met |= MEET_SATURATED;
    end
    if (word[5] && count == 0 && last_tracked_count > 0 && last_tracked_cycle < first_pix_cycle[frame]) begin
      replaced_met |= MEET_BROKEN;
    end
    if (drops_run && frame > last_summary_frame + 1 && count > 0 && count < REPLACED_LIMIT
        && replaced_of[frame - 1] != 0 && replaced_of[frame - 1] != count) begin
      replaced_met |= MEET_REPLACING;
      $display("summary of frame %0d replaced the pending one of frame %0d with its own count, %0d takeovers to %0d",
               frame, frame - 1, count, replaced_of[frame - 1]);
    end
    // a whole frame that closed with no tracking running is broken only by a cut resolve
    if (word[5] && !word[6] && count == 0 && word[30:15] == 0 && delivered[frame] == 0 && whole_frame(frame)
        && last_tracked_cycle < first_pix_cycle[frame] && last_tracked_count > 0 && last_tracked_lamps > 0) begin
      replaced_met |= MEET_CUT;
      $display("frame %0d was cut short, with %0d lamps and %0d takeovers in the last tracking", frame,
               last_tracked_lamps, last_tracked_count);
    end
    if (!word[5]) begin
      last_tracked_count = count;
      last_tracked_lamps = int'(word[30:23]);
      last_tracked_cycle = core_cycle;
    end
  endfunction

  // every line of the configured size delivered, and the frame closed by its own end
  function automatic bit whole_frame(int frame);
    return whole_lines[frame] > 0 && pairs_seen[frame] == whole_pairs[frame]
        && line_ends_seen[frame] == whole_lines[frame] && frame_end_seen[frame];
  endfunction

  function automatic void check_generated_descriptor(logic [63:0] word);
    int f;
    int live;
    int valid_before;
    logic [63:0] expected;
    logic [63:0] mask;
    f = epoch_first_frame + epoch_summaries;
    if (f >= frames_sent) begin
      report_error($sformatf("descriptor for a frame not yet sent: %s", descriptor_text(word)));
      return;
    end
    frames[f].descriptors_seen++;
    if (!word[63]) begin
      if (epoch_blobs >= blob_count(f)) begin
        report_error($sformatf("frame %0d: unexpected descriptor %s", f, descriptor_text(word)));
      end else begin
        expected = blob_descriptor(f, epoch_blobs);
        mask = frames[f].tracks_known ? ~64'd0 : ~FIELD_TRACK;
        if (((word ^ expected) & mask) != 0) begin
          report_error($sformatf("frame %0d descriptor %0d: expected %s, seen %s", f, epoch_blobs,
                                 descriptor_text(expected), descriptor_text(word)));
        end
      end
      epoch_blobs++;
      return;
    end
    live = blob_count(f);
    valid_before = shadow_valid_count();
    frames[f].replaced = frames[f].broken ? 0 : saturated_replaced(shadow_generated_frame(f));
    expected = {1'b1, 16'(epoch_summaries), 8'(live), 8'd0, 8'(lamp_count(f)), 8'd0, 8'd0, 1'b0, frames[f].broken,
                5'(frames[f].replaced)};
    if (word != expected) begin
      report_error($sformatf("summary of frame %0d: expected %s, seen %s", f, descriptor_text(expected),
                             descriptor_text(word)));
    end else if (frames[f].replaced > 0 && frames[f].replaced < REPLACED_LIMIT) begin
      replaced_met |= MEET_EXACT;
    end else if (frames[f].replaced == REPLACED_LIMIT && live == BLOB_CAPACITY && valid_before == BLOB_CAPACITY) begin
      replaced_met |= MEET_SCENE_CHANGE;
    end
    if (epoch_blobs != live) begin
      report_error($sformatf("frame %0d: %0d blob descriptors before its summary, %0d expected", f, epoch_blobs, live));
    end
    frames[f].summary_cycle = core_cycle;
    frames[f].summary_time = $realtime;
    epoch_summaries++;
    epoch_blobs = 0;
  endfunction

  function automatic void check_summary_time(logic [63:0] word);
    int frame;
    longint elapsed;
    frame = summary_frame(word);
    if (frame > out_frame || frame >= FRAMES_MAX) begin
      return;
    end
    if (last_desc_low_cycle >= last_pix_cycle[frame]) begin
      return;
    end
    elapsed = core_cycle - last_pix_cycle[frame];
    if (elapsed > tracking_worst) begin
      tracking_worst = elapsed;
    end
    if (test_name == "case" && case_name == RESOLVE_CASE && frame == RESOLVE_FRAME) begin
      resolve_cycles = elapsed;
    end
    if (elapsed > SUMMARY_BOUND) begin
      report_error($sformatf("summary of frame %0d came %0d core cycles after its last pixel", frame, elapsed));
    end
  endfunction

  function automatic void take_descriptor();
    logic [63:0] word;
    word = desc_data;
    if ($isunknown(word)) begin
      report_error($sformatf("unknown bits in a descriptor: %h", word));
    end
    if (desc_check == CHECK_FILE) begin
      check_file_descriptor(word);
    end else if (desc_check == CHECK_GENERATED) begin
      check_generated_descriptor(word);
    end
    if (held_start_run && word[63]) begin
      held_start_summaries.push_back(word);
    end
    if (word[63]) begin
      check_summary_time(word);
    end
  endfunction

  // With a backlog and pix_ready high, a pair is presented in every cycle until the line ends.
  function automatic void check_drain();
    if (pix_valid !== 1'b1) begin
      report_error($sformatf("frame %0d: no pair presented while its backlog drains, after %0d pairs", backlog_frame,
                             drain_pairs));
      drain_watch = 1'b0;
      return;
    end
    drain_pairs++;
    if (pix_line_end === 1'b1) begin
      drain_watch = 1'b0;
      backlogs_drained++;
    end
  endfunction

  // port monitor
  always @(posedge core_clk) begin
    realtime now;
    longint now_ps;
    core_cycle++;
    // a real converts to an integer by rounding; $realtime is taken into a variable first, because the
    // simulator drops its fraction inside an expression
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    core_step_ps = now_ps - core_edge_ps;
    core_edge_ps = now_ps;
    if (pix_ready === 1'b1) begin
      last_pix_high_time = $realtime;
    end
    if (!core_rst_n) begin
      core_edges_since_release = 0;
    end else if (core_edges_since_release < 1000) begin
      core_edges_since_release++;
    end
    edge_in_reset = !core_rst_n || core_edges_since_release <= 2;
    if (pix_ready !== 1'b1) begin
      last_pix_low_cycle = core_cycle;
    end
    if (desc_ready !== 1'b1) begin
      last_desc_low_cycle = core_cycle;
    end
    if (checking) begin
      if (!core_rst_n || core_edges_since_release <= 2) begin
        if (pix_valid !== 1'b0 || desc_valid !== 1'b0) begin
          report_error($sformatf("pix_valid %b desc_valid %b while the core is in reset", pix_valid, desc_valid));
        end
      end else begin
        if ($isunknown({pix_valid, desc_valid})) begin
          report_error($sformatf("pix_valid %b desc_valid %b after reset", pix_valid, desc_valid));
        end
        if (drain_watch && pix_ready === 1'b1) begin
          check_drain();
        end
        if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
          take_pixel();
        end
        if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
          take_descriptor();
        end
      end
    end
  end

  function automatic string macro_size(int k);
    return (k == MACRO_8X1024) ? "8x1024" : (k == MACRO_32X512) ? "32x512" : "32x256";
  endfunction

  // The SRAM models count at the rising edge, so their counts are read when the reset falls, which is never at
  // an edge, and then at each falling edge until the core has left reset.
  always @(negedge core_rst_n) begin
    writes_seen = sram_writes;
  end

  // A reset that is low from the start of simulation acts only at the first clock edge, so the writes counted
  // at that edge after power-up come from the random start state and are not judged.
  always @(negedge core_clk) begin
    if (edge_in_reset) begin
      for (int k = 0; k < 3; k++) begin
        if (checking && !power_up_edge && sram_writes[k] != writes_seen[k]) begin
          report_error($sformatf("%0d writes into %s SRAMs at a core_clk edge while the core is in reset",
                                 sram_writes[k] - writes_seen[k], macro_size(k)));
        end
      end
      writes_seen = sram_writes;
      power_up_edge = 1'b0;
    end
  end

`ifdef RTL_PROBES
  // The core copies the active configuration set with plain flops at the edge at which a frame opens. A copy
  // equal to the active set is sound only if the set held still for the whole core_clk period before that
  // edge, which the copied values cannot show in a simulation without delays. The names inside the design
  // exist in the RTL alone.
  realtime active_change_time;
  realtime sensor_reset_time;
  int copies_checked;
  int copies_after_reset;

  always @(dut.u_pixel_path.u_config_regs.active) begin
    active_change_time = $realtime;
  end

  always @(negedge sns_rst_n) begin
    sensor_reset_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (dut.u_pixel_path.u_stream_control.open_frame === 1'b1) begin
      check_copy($realtime);
    end
  end

  task automatic check_copy(realtime edge_time);
    #(0.001);
    copies_checked++;
    if (sensor_reset_time > edge_time - core_period && sensor_reset_time < edge_time) begin
      copies_after_reset++;
    end
    if (dut.u_pixel_path.u_stream_control.frame_config === dut.u_pixel_path.u_config_regs.active
        && active_change_time > edge_time - core_period) begin
      report_error($sformatf("the frame that opened at %0.3f ns copied the active configuration set %0.3f ns %s",
                             edge_time, edge_time - active_change_time, "after it changed, within one core_clk period"));
    end
  endtask

  // the copy sweep of the resets run must meet the period before an opening
  function automatic void judge_copies();
    $display("%0d frame openings copied the configuration, %0d of them within a core_clk period after a sensor reset",
             copies_checked, copies_after_reset);
    if (copies_after_reset == 0) begin
      report_error("no sensor reset fell in the core_clk period before a frame opening");
    end
  endfunction
`endif

  // completion

  function automatic bit generated_done();
    if (frames_sent == 0) begin
      return 1'b1;
    end
    if (expected_frame != frames_sent - 1 || expected_index < frame_pairs(expected_frame)) begin
      return 1'b0;
    end
    if (desc_check == CHECK_GENERATED && epoch_first_frame + epoch_summaries < frames_sent) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int pix_end_of(int file_frame);
    return (file_frame + 1 < pix_file_frames) ? pix_frame_first[file_frame + 1] : pix_count;
  endfunction

  function automatic bit file_done(int last_frame);
    if (drops_run) begin
      return out_frame >= last_frame && pix_index >= pix_end_of(file_frame_of(last_frame))
          && last_summary_frame >= last_frame;
    end
    return pix_index >= pix_count && last_summary_frame >= last_frame;
  endfunction

  task automatic wait_outputs(bit from_file, int last_frame, longint limit);
    longint start;
    start = core_cycle;
    while (from_file ? !file_done(last_frame) : !generated_done()) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        if (from_file) begin
          report_error($sformatf("outputs missing after %0d core cycles: %0d of %0d pairs, %s", limit, pix_index,
                                 pix_count,
                                 $sformatf("last summary of frame %0d of %0d", last_summary_frame, last_frame)));
        end else begin
          report_error($sformatf("outputs missing after %0d core cycles: frame %0d pair %0d, %0d summaries since reset",
                                 limit, expected_frame, expected_index, epoch_summaries));
        end
        finish_run();
      end
    end
    repeat (2000) @(posedge core_clk);
  endtask

  function automatic void reset_monitors();
    out_frame = -1;
    out_line = 0;
    out_pair = 0;
    expected_frame = -1;
    expected_index = 0;
    pix_index = 0;
    described_frame = 0;
    described_position = 0;
    last_summary_frame = -1;
    summary_frames.delete();
    epoch_first_frame = frames_sent;
    epoch_summaries = 0;
    epoch_blobs = 0;
    frames_closed = 0;
    last_tracked_count = 0;
    last_tracked_lamps = 0;
    last_tracked_cycle = 0;
    for (int f = 0; f < FRAMES_MAX; f++) begin
      delivered[f] = 0;
      last_pix_cycle[f] = 0;
      first_pix_cycle[f] = 0;
      pairs_seen[f] = 0;
      line_ends_seen[f] = 0;
      frame_end_seen[f] = 1'b0;
      first_line_lamp[f] = 1'b0;
    end
  endfunction

  // case files

  task automatic load_case(string name);
    string folder;
    int frame;
    int blob_first;
    folder = {cases_folder, "/", name, "/"};
    $readmemh({folder, "stim.hex"}, stim);
    $readmemh({folder, "pix.hex"}, pix_words);
    $readmemh({folder, "desc.hex"}, desc_words);
    stim_count = -1;
    for (int i = 0; i < STIM_WORDS && stim_count < 0; i++) begin
      if (stim[i] === {120{1'b1}}) begin
        stim_count = i;
      end else if ($isunknown(stim[i]) || stim[i][98:96] != 3'd0) begin
        report_error($sformatf("%sstim.hex line %0d is not a beat: %h", folder, i + 1, stim[i]));
        finish_run();
      end
    end
    pix_count = -1;
    for (int i = 0; i < PIX_WORDS && pix_count < 0; i++) begin
      if (pix_words[i] === {48{1'b1}}) begin
        pix_count = i;
      end else if ($isunknown(pix_words[i]) || pix_words[i][47:46] != 2'd0) begin
        report_error($sformatf("%spix.hex line %0d is not a pair: %h", folder, i + 1, pix_words[i]));
        finish_run();
      end
    end
    desc_count = -1;
    for (int i = 0; i < DESC_WORDS && desc_count < 0; i++) begin
      if (desc_words[i] === {64{1'b1}}) begin
        desc_count = i;
      end else if ($isunknown(desc_words[i])) begin
        report_error($sformatf("%sdesc.hex line %0d is not a descriptor", folder, i + 1));
        finish_run();
      end
    end
    if (stim_count < 0 || pix_count < 0 || desc_count < 0) begin
      report_error($sformatf("%s: a file of the case is missing or has no end line", folder));
      finish_run();
    end

    // frames of the expected files
    pix_file_frames = 0;
    for (int i = 0; i < pix_count; i++) begin
      if (pix_words[i][45] && pix_file_frames < FRAMES_MAX) begin
        pix_frame_first[pix_file_frames] = i;
        pix_file_frames++;
      end
    end
    // Summaries are filed by their frame field. A broken frame that closed during the same tracking as a
    // later one has no summary in the case, because the later one's took its place.
    desc_file_frames = 0;
    blob_first = 0;
    for (int i = 0; i < desc_count && desc_file_frames < FRAMES_MAX - 1; i++) begin
      if (desc_words[i][63]) begin
        frame = summary_frame(desc_words[i]);
        if (frame < desc_file_frames || frame >= FRAMES_MAX - 1) begin
          report_error($sformatf("%sdesc.hex line %0d: summary of frame %0d out of order", folder, i + 1, frame));
          finish_run();
        end
        while (desc_file_frames < frame) begin
          desc_summary[desc_file_frames] = '0;
          desc_listed[desc_file_frames] = 1'b0;
          desc_first[desc_file_frames] = i;
          desc_blobs[desc_file_frames] = 0;
          desc_file_frames++;
        end
        desc_summary[frame] = desc_words[i];
        desc_listed[frame] = 1'b1;
        desc_first[frame] = blob_first;
        desc_blobs[frame] = i - blob_first;
        desc_file_frames = frame + 1;
        blob_first = i + 1;
      end
    end
    desc_first[desc_file_frames] = blob_first;
    desc_blobs[desc_file_frames] = 0;
    frame = -1;
    for (int i = 0; i < stim_count; i++) begin
      if (!stim[i][103] && stim[i][102]) begin
        frame++;
      end
    end
    stim_frames = frame + 1;
    stim_lines = stim_height();
    $display("case %s: %0d sensor beats in %0d frames, %0d pairs, %0d descriptors in %0d frames", name,
             stim_count, stim_frames, pix_count, desc_count, desc_file_frames);
  endtask

  // sns cycles from the start of playback to the end of beat i
  function automatic longint stim_cycles(int last);
    longint cycles;
    cycles = 0;
    for (int i = 0; i <= last && i < stim_count; i++) begin
      cycles += stim[i][119:104] + 1;
    end
    return cycles;
  endfunction

  // plays the case's beats; stops before the first beat of frame stop_frame (counted over repeats)
  task automatic play_stim(int stop_frame);
    logic [119:0] word;
    int stim_frame;
    stim_frame = -1;
    for (int i = 0; i < stim_count; i++) begin
      word = stim[i];
      if (!word[103] && word[102] && play_frame + 1 >= stop_frame) begin
        return;
      end
      sns_idle(int'(word[119:104]));
      if (!word[103]) begin
        if (word[102]) begin
          if (play_frame >= 0) begin
            frames_closed = play_frame + 1;
          end
          play_frame++;
          stim_frame++;
          if (play_frame < FRAMES_MAX) begin
            stim_frame_of[play_frame] = stim_frame;
          end
          play_line = 0;
          play_beat = 0;
        end else if (word[100]) begin
          play_line++;
          play_beat = 0;
        end else begin
          play_beat++;
        end

        // descriptor stalls of the drops run
        if (drops_phase == 1 && play_frame == 1 && play_line == 3 * stim_lines / 4 && play_beat == 0) begin
          desc_hold_low = 1'b1;
        end
        if (drops_phase == 1 && play_frame == 3 && play_line == stim_lines / 4 && play_beat == 0) begin
          desc_hold_low = 1'b0;
        end
        if (drops_phase == 2 && play_frame == first_replay && play_line == 0 && play_beat == 0) begin
          desc_hold_low = 1'b1;
        end
      end
      sns_cycle(1'b1, word[103], word[102], word[101], word[100], word[99], word[95:48], word[47:0]);
      if (!word[103] && word[102] && play_frame < FRAMES_MAX) begin
        frame_margin[play_frame] = active_settings.match_margin;
        whole_pairs[play_frame] = active_settings.width / 2 * active_settings.height;
        whole_lines[play_frame] = active_settings.height;
      end
      if (i == drop_junk_index) begin
        drop_junk_time = next_sns_edge();
      end
      if (i == drop_beat_index) begin
        drop_frame = play_frame;
        drop_ready_low = last_pix_high_time < drop_junk_time;
      end
      if (word[103]) begin
        if (sns_rst_n && !sns_reset_busy) begin
          shadow_settings = write_register(shadow_settings, int'(word[55:48]), int'(word[23:0]));
        end
      end else begin
        if (latency_check) begin
          beat_time_of[beat_key(play_frame, play_line, play_beat)] = next_sns_edge();
        end
        if (word[101]) begin
          frames_closed = play_frame + 1;
        end
      end
    end
  endtask

  // sensor lines of a frame in the case, from its first frame
  function automatic int stim_height();
    int lines;
    int frame;
    lines = 0;
    frame = -1;
    for (int i = 0; i < stim_count; i++) begin
      if (!stim[i][103] && stim[i][102]) begin
        frame++;
      end
      if (frame == 0 && !stim[i][103] && stim[i][100]) begin
        lines++;
      end
      if (frame > 0) begin
        break;
      end
    end
    return lines;
  endfunction

  // index of the last pixel beat of frame n in the case
  function automatic int last_beat_of_frame(int n);
    int frame;
    int last;
    frame = -1;
    last = -1;
    for (int i = 0; i < stim_count; i++) begin
      if (!stim[i][103]) begin
        if (stim[i][102]) begin
          frame++;
        end
        if (frame == n) begin
          last = i;
        end
      end
    end
    return last;
  endfunction

  function automatic realtime case_duration();
    return stim_cycles(stim_count - 1) * SNS_PERIOD;
  endfunction

  // runs

  task automatic run_workload();
    int f;
    settings_t tail_settings;
    pixel_check = CHECK_GENERATED;
    desc_check = CHECK_GENERATED;
    latency_check = 1'b1;
    trigger_kind = TRIGGER_MEASURE;
    measure_line = (workload_lines > 600) ? 300 : workload_lines / 2;
    measure_armed = 1'b1;
    watchdog_ns = (workload_frames * (workload_lines + 45.0) * 550.0 + workload_tail * 40000.0 + 60000.0) * SNS_PERIOD;
    power_up();
    if (workload_lines != 1080) begin
      write_config(REG_FRAME_HEIGHT, workload_lines);
    end
    sns_idle(64);
    for (int n = 0; n < workload_frames; n++) begin
      if (n > 0) begin
        sns_idle(44 * 550);
      end
      f = new_frame(PATTERN, n, 1920, workload_lines);
      send_frame(f, 70, -1, 1'b0, 0.0, 0.0, 1'b0);
      $display("frame %0d sent at %0.3f ms", n, $realtime / 1.0e6);
    end

    // a smaller frame of BLOB_CAPACITY blobs behind as many valid tracks, when whole frames would not fit the time
    if (workload_tail != 0) begin
      tail_settings = reset_settings();
      tail_settings.width = 256;
      tail_settings.height = 128;
      sns_idle(200);
      write_config(REG_FRAME_WIDTH, tail_settings.width);
      write_config(REG_FRAME_HEIGHT, tail_settings.height);
      sns_idle(200);
      f = new_frame(PATTERN, workload_frames, tail_settings.width, tail_settings.height);
      frames[f].tracks_known = 1'b0;
      send_frame(f, 70, -1, 1'b0, 0.0, 0.0, 1'b0);
    end
    wait_outputs(1'b0, 0, 200000);

    if (!measure_done) begin
      report_error("the line behind the stall was not measured");
    end else begin
      $display("FIGURE pixels_per_cycle %0.4f", 2.0 * measure_pairs / (measure_last - measure_first + 1));
    end
    $display("FIGURE tracking_cycles %0d", tracking_worst);
    $display("worst pixel latency %0d core cycles", latency_worst);

    // The tail frame is held to the tracking time recorded for it, 12,399 cycles, because the
    // summary bound alone would pass a tracker four times slower.
    if (workload_tail != 0 && (tracking_worst == 0 || tracking_worst > TAIL_TRACKING_BOUND)) begin
      report_error($sformatf("the tail frame's summary came %0d core cycles after its last pixel, not within %0d",
                             tracking_worst, TAIL_TRACKING_BOUND));
    end
  endtask

  task automatic run_case();
    load_case(case_name);
    pixel_check = CHECK_FILE;
    desc_check = CHECK_FILE;
    latency_check = (stall_mode == 0);
    watchdog_ns = case_duration() + 3.0e6;
    power_up();
    sns_idle(20);
    play_stim(1 << 30);
    wait_outputs(1'b1, desc_file_frames - 1, 300000);
    if (latency_check) begin
      $display("worst pixel latency %0d core cycles", latency_worst);
    end
    if (case_name == RESOLVE_CASE) begin
      judge_resolve();
    end
    if (age_case != "") begin
      run_lamp_age();
    end
  endtask

  // The age case from both resets up to its third broken frame in a row, then a core reset and the whole case
  // again. The first line of each frame in the age table is judged as it ends.
  task automatic run_lamp_age();
    load_case(age_case);
    watchdog_ns = $realtime + 1.5 * case_duration() + 3.0e6;
    reset_both();
    sns_idle(20);
    age_phase = 1;
    play_stim(AGE_RESET_FRAME);
    wait_prefix(AGE_RESET_FRAME - 1, 100000);
    sns_idle(20);
    pulse_reset(1'b1, 5.3, 14.0);
    wait (!core_reset_busy);
    reset_monitors();
    play_frame = -1;
    play_line = 0;
    play_beat = 0;
    sns_idle(100);
    age_phase = 2;
    play_stim(1 << 30);
    wait_outputs(1'b1, desc_file_frames - 1, 300000);
    for (int k = 0; k < AGE_CHECKS; k++) begin
      if (!age_judged[k]) begin
        report_error($sformatf("the first line of frame %0d was never judged: %s", age_frames[k], age_rules[k]));
      end
    end
    age_phase = 0;
  endtask

  // every pair and summary of the case up to frame last
  task automatic wait_prefix(int last, longint limit);
    longint start;
    start = core_cycle;
    while (pix_index < pix_end_of(last) || last_summary_frame < last) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        report_error($sformatf("outputs of frames 0 to %0d missing after %0d core cycles", last, limit));
        finish_run();
      end
    end
    repeat (200) @(posedge core_clk);
  endtask

  // lamp bits of the first line of a frame in the case files
  function automatic bit file_first_line_marked(int file_frame);
    bit marked;
    marked = 1'b0;
    for (int k = pix_frame_first[file_frame]; k < pix_end_of(file_frame); k++) begin
      if (k > pix_frame_first[file_frame] && pix_words[k][43]) begin
        break;
      end
      marked |= |pix_words[k][41:40];
    end
    return marked;
  endfunction

  function automatic void judge_first_line(int frame);
    bit expected;
    string seen;
    for (int k = 0; k < AGE_CHECKS; k++) begin
      if (age_phases[k] == age_phase && age_frames[k] == frame) begin
        age_judged[k] = 1'b1;
        expected = age_marked[k];
        seen = first_line_lamp[frame] ? "marked" : "not marked";
        if (file_first_line_marked(file_frame_of(frame)) != expected) begin
          report_error($sformatf("bench: the case does not mark the first line of frame %0d as the age table says",
                                 frame));
        end else if (first_line_lamp[frame] != expected) begin
          report_error($sformatf("%s: the first line of frame %0d is %s", age_rules[k], frame, seen));
        end else begin
          $display("%s: the first line of frame %0d is %s", age_rules[k], frame, seen);
        end
      end
    end
  endfunction

  function automatic void judge_resolve();
    if (resolve_cycles < 0) begin
      report_error($sformatf("frame %0d's summary was not timed against its last pixel", RESOLVE_FRAME));
    end else if (resolve_cycles != RESOLVE_CYCLES) begin
      report_error($sformatf("frame %0d's summary came %0d core cycles after its last pixel, %0d on release 1.1",
                             RESOLVE_FRAME, resolve_cycles, RESOLVE_CYCLES));
    end else begin
      $display("frame %0d's summary came %0d core cycles after its last pixel", RESOLVE_FRAME, resolve_cycles);
    end
  endfunction

  task automatic run_overflow();
    settings_t wide;
    int f;
    int last_beat;

    // a frame start behind a waiting frame start
    power_up();
    held_start_trials();
    reset_monitors();

    // 24 cycles of pix_ready low in every line at the full line length
    pixel_check = CHECK_GENERATED;
    desc_check = CHECK_GENERATED;
    trigger_kind = TRIGGER_EVERY_LINE;
    watchdog_ns = $realtime + 3.0e6;
    power_up();
    wide = reset_settings();
    wide.width = 1920;
    wide.height = 4;
    write_config(REG_FRAME_WIDTH, wide.width);
    write_config(REG_FRAME_HEIGHT, wide.height);
    sns_idle(20);
    for (int n = 0; n < 2; n++) begin
      f = new_frame(PATTERN, n, wide.width, wide.height);
      send_frame(f, 70, -1, 1'b0, 0.0, 0.0, 1'b0);
      sns_idle(3500);
    end
    wait_outputs(1'b0, 0, 100000);
    trigger_kind = TRIGGER_NONE;
    $display("%0d lines of 1920 pixels began behind %0d cycles of pix_ready low", stalled_lines, STALL_BUDGET);

    // the case from a fresh start, with frame 1 overflowed
    load_case(case_name);
    watchdog_ns = $realtime + case_duration() + 3.0e6;
    pixel_check = CHECK_FILE;
    desc_check = CHECK_FILE;
    latency_check = 1'b1;
    skip_out_frame = 1;
    overflow_frame = 1;
    reset_both();
    sns_idle(20);
    trigger_kind = TRIGGER_OVERFLOW_LINE;
    last_beat = last_beat_of_frame(1);
    window_ticks.push_back(sns_ticks + stim_cycles(last_beat) - 50);
    window_lengths.push_back(100);

    // from the last eight beats of the frame before the junk to three cycles after the next start beat
    drop_junk_index = first_junk_beat();
    drop_beat_index = next_start_beat(drop_junk_index);
    if (drop_junk_index < 0 || drop_beat_index < 0) begin
      report_error("bench: the case has no frame start behind junk beats");
      finish_run();
    end
    window_ticks.push_back(sns_ticks + stim_cycles(drop_junk_index - 8));
    window_lengths.push_back(int'((stim_cycles(drop_beat_index) - stim_cycles(drop_junk_index - 8) + 3)
                                  * SNS_PERIOD / core_period) + 1);
    play_stim(1 << 30);
    wait_outputs(1'b1, desc_file_frames - 1, 300000);
    judge_dropped_start();
  endtask

  // a pixel beat without flags right after a frame end
  function automatic int first_junk_beat();
    for (int i = 1; i < stim_count; i++) begin
      if (!stim[i][103] && stim[i][102:99] == 4'd0 && !stim[i - 1][103] && stim[i - 1][101]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int next_start_beat(int after);
    for (int i = after + 1; after >= 0 && i < stim_count; i++) begin
      if (!stim[i][103] && stim[i][102]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // More pairs of the frame before came after the start beat than the ten that the pixel output holds, so
  // one of its entries still stood at the FIFO head and every beat written since had stayed behind it.
  // With pix_ready low throughout, the junk beats filled the FIFO, and the start beat met it full.
  function automatic void judge_dropped_start();
    if (!drop_ready_low || drop_stuck_pairs <= 10) begin
      report_error($sformatf("frame %0d's start beat met no full FIFO: %0d pairs of frame %0d after it, %s %0d",
                             drop_frame, drop_stuck_pairs, drop_frame - 1, "pix_ready low", drop_ready_low));
      return;
    end
    $display("frame %0d's start beat met a full FIFO: %0d pairs of frame %0d were still to come", drop_frame,
             drop_stuck_pairs, drop_frame - 1);
  endfunction

  task automatic run_drops();
    int survivors;
    load_case(case_name);
    drops_run = 1'b1;
    pixel_check = CHECK_FILE;
    desc_check = CHECK_FILE;
    watchdog_ns = 1.5 * case_duration() + 5.0e6;
    power_up();
    sns_idle(20);

    // descriptor port held for about 1.5 frames
    drops_phase = 1;
    play_stim(4);
    wait_outputs(1'b1, 3, 300000);

    // held through three replayed frames: one summary survives for the first two
    drops_phase = 2;
    first_replay = 4;
    play_stim(7);
    sns_idle(2000);
    desc_hold_low = 1'b0;
    wait_outputs(1'b1, 6, 300000);
    survivors = 0;
    foreach (summary_frames[k]) begin
      if (summary_frames[k] >= 4 && summary_frames[k] <= 5) begin
        survivors++;
      end
    end
    if (survivors != 1) begin
      report_error($sformatf("%0d summaries of frames 4 and 5 were delivered, exactly 1 expected", survivors));
    end
  endtask

  // one reset in a frame, then a clean frame that drains a backlog
  task automatic reset_round(settings_t identity, settings_t clean, bit core, realtime width, bit at_release,
                             realtime phase, int beat_at);
    int f;
    sns_idle(RESET_BLANK);
    if (!same_settings(shadow_settings, identity)) begin
      write_settings(identity);
      sns_idle(20);
    end

    // the frame that the reset hits
    f = new_frame(NUMBERED, 0, 32, 4);
    send_frame(f, 8, beat_at, core, phase, width, !core && at_release);
    if (!core && at_release) begin
      // The next frame starts in the first cycle that the sensor port takes. The reset configuration is
      // active then, so its lines are full width.
      wait_sensor_port_open();
      f = new_frame(NUMBERED, 0, 1920, 4);
      frames[f].broken = 1'b1;
      frames[f].backlog_line = 1;
      send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
      if (!same_settings(frames[f].settings, reset_settings())) begin
        report_error("bench: the frame after the sns reset did not start with the reset configuration");
      end
      return;
    end
    wait (!core_reset_busy && !sns_reset_busy);
    sns_idle(RESET_BLANK);
    if (!same_settings(shadow_settings, clean)) begin
      write_settings(clean);
      sns_idle(20);
    end
    f = new_frame(NUMBERED, 0, clean.width, clean.height);
    frames[f].backlog_line = 1;
    send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
  endtask

  // A full FIFO drops the end of the last line, so that its line end, the frame end and the overflow mark
  // are held, and a sensor reset comes before pix_ready lets the FIFO drain. None of them may reach the
  // frame in flight, which must stay open until the next frame start, or the next frame.
  task automatic held_flags_round(settings_t identity);
    settings_t wide;
    int f;
    int beats;
    logic [47:0] lpd;
    logic [47:0] spd;
    wide = identity;
    wide.width = 64;
    sns_idle(RESET_BLANK);
    if (!same_settings(shadow_settings, wide)) begin
      write_settings(wide);
      sns_idle(20);
    end
    f = new_frame(NUMBERED, 0, wide.width, wide.height);
    held_frame = f;
    beats = wide.width / 4;
    for (int line = 0; line <= wide.height; line++) begin
      for (int beat = 0; beat < beats; beat++) begin
        for (int p = 0; p < 4; p++) begin
          lpd[12*p +: 12] = 12'(sensor_lpd(f, line, 4 * beat + p));
          spd[12*p +: 12] = 12'(sensor_spd(f, line, 4 * beat + p));
        end
        if (line == wide.height - 1 && beat == 0) begin
          pix_plan.push_back(HELD_STALL);
        end
        sns_cycle(1'b1, 1'b0, line == 0 && beat == 0, line == wide.height && beat == beats - 1, beat == 0,
                  beat == beats - 1, lpd, spd);
        if (line == 0 && beat == 0) begin
          frames[f].settings = active_settings;
          frames[f].start_time = next_sns_edge();
          frames_sent = f + 1;
        end
        remember_beat(f, line, beat);
        if (line == wide.height && beat == beats - 1) begin
          held_end_time = next_sns_edge();
          fork
            pulse_reset(1'b0, 5.3 + 2.0 * SNS_PERIOD, 14.0);
            watch_held_reset();
          join_none
        end
      end
      sns_idle(8);
    end
    beats_numbered += beats * (wide.height + 1);
  endtask

  task automatic watch_held_reset();
    wait (sns_reset_busy);
    // the drops leave fewer pairs in the FIFO than the beats before the reset
    frames[held_frame].keep_pairs = 0;
    #(3 * SNS_PERIOD);
    held_ready_low = last_pix_high_time < held_end_time;
  endtask

  // The frame end was dropped if its pairs never came, and it was still held at the reset if pix_ready
  // stayed low from its drop until the sensor side had seen the reset, so that the full FIFO never
  // gave it room.
  function automatic void judge_held_flags();
    int delivered;
    delivered = (held_frame >= 0) ? frames[held_frame].seen_pairs : -1;
    if (delivered < 0 || !held_ready_low || delivered >= frame_pairs(held_frame)) begin
      report_error($sformatf("the sensor reset met no held frame end: %0d of %0d pairs delivered, pix_ready low %0d",
                             delivered, frame_pairs(held_frame), held_ready_low));
      return;
    end
    if (frames[held_frame].summary_time <= frames[held_frame + 1].start_time) begin
      report_error($sformatf("frame %0d closed at %0.1f ns, before the next frame start at %0.1f ns", held_frame,
                             frames[held_frame].summary_time, frames[held_frame + 1].start_time));
    end
    $display("1 sensor reset met a held frame end and overflow mark, after %0d of the frame's %0d pairs",
             delivered, frame_pairs(held_frame));
  endfunction

  // Each frame's tail is held in the FIFO and released so that its tracking ends one core cycle earlier
  // against the next frame start than in the trial before.
  task automatic run_lamp_sweep();
    int f;
    for (int number = 2; number < 4 + SWEEP_TRIALS; number++) begin
      if (number <= 3) begin
        sns_idle(SWEEP_GAP);
      end
      f = new_frame(FLASHING, number, 64, 16);
      frames[f].box_x = 6 + number;
      frames[f].sweep = number >= 4;
      if (number == 4) begin
        sweep_first_frame = f;
      end
      if (number >= 3 && number < 3 + SWEEP_TRIALS) begin
        fork
          hold_last_line(f);
        join_none
        send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
        release_before_next_start(f, SWEEP_FIRST + number - 3);
      end else begin
        send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
      end
    end
  endtask

  task automatic hold_last_line(int f);
    int lines;
    lines = sensor_lines_started;
    wait (sensor_lines_started == lines + frames[f].height + 1);
    sweep_release = core_cycle + 1000000;
    sweep_hold = 1'b1;
  endtask

  // The next start beat is sampled half a period after the gap, at a phase well inside a core cycle. The
  // frame's last pairs leave the FIFO one per cycle from the release, behind the ten pairs that the pixel
  // output holds while pix_ready is low.
  task automatic release_before_next_start(int f, int offset);
    realtime now;
    longint now_ps;
    longint half_ps;
    longint start_ps;
    longint phase;
    longint first_edge;
    int gap;
    int remaining;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    half_ps = longint'(SNS_PERIOD * 500.0);
    gap = SWEEP_GAP;
    start_ps = now_ps + (2 * gap + 3) * half_ps;
    phase = (start_ps - core_edge_ps) % core_step_ps;
    while (phase < 3 * core_step_ps / 10 || phase > 6 * core_step_ps / 10) begin
      gap++;
      start_ps = now_ps + (2 * gap + 3) * half_ps;
      phase = (start_ps - core_edge_ps) % core_step_ps;
    end
    first_edge = core_cycle + (start_ps - core_edge_ps) / core_step_ps + 1;
    remaining = frame_pairs(f) - ((expected_frame == f) ? expected_index : 0) - 10;
    sweep_release = first_edge - offset - remaining;
    if (remaining <= 0 || sweep_release <= core_cycle + 2) begin
      report_error($sformatf("bench: frame %0d cannot be released %0d cycles before the next start", f, offset));
    end
    sns_idle(gap);
  endtask

  // The first trials keep the old set and the last take the new one, with exactly one switch. Equal
  // tracking times at the ports show that the steps were one core cycle each.
  function automatic void judge_lamp_sweep();
    int f;
    int switches;
    longint delay;
    longint first_delay;
    string outcomes;
    switches = 0;
    first_delay = -1;
    outcomes = "";
    for (int k = 0; k < SWEEP_TRIALS; k++) begin
      f = sweep_first_frame + k;
      delay = frames[f - 1].summary_cycle - frames[f - 1].last_pair_cycle;
      if (frames[f].lamp_set == SET_UNKNOWN) begin
        report_error($sformatf("sweep frame %0d never told the two lamp sets apart", f));
      end
      outcomes = {outcomes, (frames[f].lamp_set == SET_OLD) ? " old" : " new"};
      if (k > 0 && frames[f].lamp_set != frames[f - 1].lamp_set) begin
        switches++;
      end
      if (first_delay < 0) begin
        first_delay = delay;
      end else if (delay != first_delay) begin
        report_error($sformatf("frame %0d was tracked in %0d cycles after its last pair, %0d before", f - 1, delay,
                               first_delay));
      end
    end
    $display("lamp set sweep from %0d cycles, tracking %0d cycles after the last pair:%s", SWEEP_FIRST, first_delay,
             outcomes);
    if (switches != 1 || frames[sweep_first_frame].lamp_set != SET_OLD
        || frames[sweep_first_frame + SWEEP_TRIALS - 1].lamp_set != SET_NEW) begin
      report_error("the sweep did not step once from the old lamp set to the new one");
    end
  endfunction

  // Dots fill every track, a frame of dots elsewhere is tracked behind them, and a core reset comes while it
  // is. The next frame must then take no valid track, and the one after it takes over only its moved row.
  task automatic tracking_reset_round();
    settings_t dots;
    int f;
    dots = reset_settings();
    dots.width = 6 * DOT_COLUMNS;
    dots.height = 4 * DOT_ROWS;
    dots.match_margin = 0;
    write_settings(dots);
    sns_idle(20);
    for (int n = 0; n < 4; n++) begin
      f = new_frame(DOTS, n, dots.width, dots.height);
      frames[f].phase = (n < 2) ? n : 2;
      frames[f].last_phase = (n == 3) ? 1 : frames[f].phase;
      send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
      if (n == 1) begin
        sns_idle(CUT_DELAY);

        // the reset falls in a cycle in which a write waits at the blob table's macros
        do begin
          @(posedge core_clk);
          #(core_period / 4.0);
        end while (sram_requests[MACRO_32X256] == 0);
        cut_frame = f;
        cut_cycle = core_cycle;
        cut_valid = shadow_valid_count();
        shadow_kept = shadow;
        pulse_reset(1'b1, 0.0, 14.0);
      end

      // only the last frame is tracked to its end behind a full table
      sns_idle((n == 3) ? DOTS_BLANK : RESET_BLANK);
    end
  endtask

  // The cut frame's pairs all came and none of its descriptors did, so the reset fell in its resolve or
  // tracking, and a resolve without merges is short. The tracks kept from before the reset would have
  // given the next frame takeovers.
  function automatic void judge_tracking_reset();
    shadow_track_t after [0:BLOB_CAPACITY-1];
    int kept_count;
    int f;
    f = cut_frame;
    if (f < 0) begin
      report_error("bench: no frame was cut by a core reset");
      return;
    end
    if (frames[f].seen_pairs != frame_pairs(f) || frames[f].descriptors_seen != 0
        || cut_cycle - frames[f].last_pair_cycle < 200 || cut_valid != BLOB_CAPACITY) begin
      report_error($sformatf("the core reset met no tracking: frame %0d, %0d of %0d pairs, %0d descriptors, %s",
                             f, frames[f].seen_pairs, frame_pairs(f), frames[f].descriptors_seen,
                             $sformatf("%0d cycles after the last pair, %0d valid tracks",
                                       cut_cycle - frames[f].last_pair_cycle, cut_valid)));
      return;
    end
    after = shadow;
    shadow = shadow_kept;
    kept_count = saturated_replaced(shadow_generated_frame(f + 1));
    shadow = after;
    if (frames[f + 1].summary_cycle < 0 || frames[f + 2].summary_cycle < 0 || frames[f + 1].replaced == kept_count
        || frames[f + 2].replaced <= 0 || frames[f + 2].replaced >= REPLACED_LIMIT) begin
      report_error($sformatf("the frames after the core reset took over %0d and %0d tracks, %0d with the old tracks",
                             frames[f + 1].replaced, frames[f + 2].replaced, kept_count));
      return;
    end
    replaced_met |= MEET_RESET;
    $display("core reset %0d cycles after the last pair of frame %0d, while %0d blobs met %0d valid tracks",
             cut_cycle - frames[f].last_pair_cycle, f, blob_count(f), cut_valid);
    $display("the next frames took over %0d and %0d tracks, %0d with the old tracks", frames[f + 1].replaced,
             frames[f + 2].replaced, kept_count);
  endfunction

  // One comb frame for each short core reset, then a clean frame.
  task automatic short_reset_rounds();
    settings_t comb;
    int f;
    comb = reset_settings();
    comb.width = 64;
    comb.height = 16;
    sns_idle(RESET_BLANK);
    write_settings(comb);
    for (int k = 0; k < SHORT_RESETS; k++) begin
      sns_idle(SHORT_BLANK);
      f = new_frame(COMB, k, comb.width, comb.height);
      short_reset_done = 1'b0;
      fork
        short_reset(k, sensor_lines_started + short_aim_lines[k % 3]);
      join_none
      send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
      wait (short_reset_done);
    end
    sns_idle(SHORT_BLANK);
    f = new_frame(NUMBERED, 0, comb.width, comb.height);
    send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
    $display("short core resets without a rising core_clk edge, just after the blob table took an operation: %s",
             $sformatf("%0d in labeling, %0d in folds, %0d in tracking", short_resets_met[0], short_resets_met[1],
                       short_resets_met[2]));
  endtask

  task automatic short_reset(int k, int aim_line);
    realtime width;
    int edges;
    width = 2.0 + 11.0 * k / (SHORT_RESETS - 1);
    wait (sensor_lines_started >= aim_line);
    edges = 0;
    do begin
      @(posedge core_clk);
      #(0.1);
      edges++;
    end while (blob_table_reads == 0 && edges < SHORT_AIM_LIMIT);
    if (blob_table_reads == 0) begin
      report_error($sformatf("bench: no read at the blob table in %0d core cycles for the short core reset in %s",
                             SHORT_AIM_LIMIT, short_activities[k % 3]));
    end else begin
      pulse_reset(1'b1, 0.05, width);
      if (pulse_edges != 0) begin
        report_error($sformatf("bench: the core reset of %0.1f ns in %s held %0d rising core_clk edges", width,
                               short_activities[k % 3], pulse_edges));
      end else begin
        short_resets_met[k % 3]++;
      end
    end
    short_reset_done = 1'b1;
  endtask

  // Each frame of the identity configuration is followed at once by the start beat of the next, and a sensor
  // reset falls while that beat's entry waits for the close to drain. A clean frame closes the last one.
  task automatic copy_rounds(settings_t identity);
    int f;
    for (int k = 0; k < COPY_TRIALS; k++) begin
      sns_idle(COPY_BLANK);
      if (!same_settings(shadow_settings, identity)) begin
        write_settings(identity);
        sns_idle(20);
      end
      f = new_frame(NUMBERED, 0, identity.width, identity.height);
      frames[f].followed = 1'b1;
      send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
      f = new_frame(NUMBERED, 0, identity.width, identity.height);
      fork
        pulse_reset(1'b0, COPY_FIRST + k * COPY_STEP, 2.0);
      join_none
      send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
      wait (!sns_reset_busy);
    end
    sns_idle(COPY_BLANK);
    write_settings(identity);
    sns_idle(20);
    f = new_frame(NUMBERED, 0, identity.width, identity.height);
    send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
  endtask

  // Some core reset must have met a write in flight to the blob table, whose write enable has a reset of its own.
  function automatic void judge_reset_writes();
    $display("core resets on a write request, of %0d: %0d at the 8x1024 SRAMs, %0d at the 32x512, %0d at the 32x256",
             core_resets, resets_on_writes[MACRO_8X1024], resets_on_writes[MACRO_32X512],
             resets_on_writes[MACRO_32X256]);
    if (resets_on_writes[MACRO_32X256] == 0) begin
      report_error("no core reset fell while a write was requested at the 32x256 macros");
    end
  endfunction

  task automatic run_resets();
    settings_t identity;
    settings_t wide;
    settings_t flashing;
    int f;
    int rounds;
    realtime widths [0:2];

    // a frame start right after a sensor reset
    power_up();
    reset_start_trials();
    reset_monitors();

    widths[0] = 2.0;
    widths[1] = 14.0;
    widths[2] = 30.0;
    pixel_check = CHECK_GENERATED;
    desc_check = CHECK_GENERATED;
    latency_check = 1'b0;
    rounds = RESET_ROUNDS + 2;
    watchdog_ns = $realtime + (rounds * 2.0 * (RESET_BLANK + 200) + rounds * 1000.0 + 11.0 * (TRACKED_BLANK + 500)
                   + SWEEP_TRIALS * (SWEEP_GAP + 600.0) + SHORT_RESETS * (SHORT_BLANK + 600.0)
                   + COPY_TRIALS * (COPY_BLANK + 300.0) + 4.0 * RESET_BLANK
                   + DOTS_BLANK + CUT_DELAY + 6000.0)
                  * SNS_PERIOD + 4.0e6;

    // merged = the LPD sample, no foreground
    identity = reset_settings();
    identity.width = 32;
    identity.height = 4;
    identity.black_lpd = 0;
    identity.black_spd = 0;
    identity.exposure_ratio = 'h100;
    identity.knee_start = 4095;
    identity.saturation = 4095;
    identity.blob_threshold = 'h3fffff;
    power_up();
    tracking_reset_round();
    write_settings(identity);
    sns_idle(20);
    f = new_frame(NUMBERED, 0, 32, 4);
    send_frame(f, 8, -1, 1'b0, 0.0, 0.0, 1'b0);
    for (int i = 0; i < RESET_ROUNDS; i++) begin
      reset_round(identity, identity, i % 2 == 0, widths[(i / 2) % 3], (i / 6) % 2 == 0,
                  i * 2.357 - SNS_PERIOD * $floor(i * 2.357 / SNS_PERIOD), (i * 7 + 3) % 24);
    end

    // Two more sensor resets follow the last one with no core reset between, so that credits lost at each
    // would add up. Ten credits cover the nine-cycle credit loop with one to spare. Both resets fall on
    // beats, which then enter the FIFO without pixels. The last clean frame has whole lines at full rate.
    wide = identity;
    wide.width = 1920;
    reset_round(identity, identity, 1'b0, 14.0, 1'b0, 9.1, 7);
    reset_round(identity, wide, 1'b0, 30.0, 1'b0, 17.9, 14);
    held_flags_round(identity);

    // a lamp set does not outlive a core reset
    flashing = reset_settings();
    flashing.width = 64;
    flashing.height = 16;
    sns_idle(RESET_BLANK);
    write_settings(flashing);
    for (int n = 0; n < 9; n++) begin
      sns_idle(TRACKED_BLANK);
      f = new_frame(FLASHING, (n < 7) ? n : n - 7, 64, 16);
      send_frame(f, 8, (n == 6) ? 37 : -1, 1'b1, 5.3, 14.0, 1'b0);
    end
    run_lamp_sweep();
    short_reset_rounds();
    copy_rounds(identity);
    sns_idle(RESET_BLANK);
    wait_outputs(1'b0, 0, 100000);
    judge_held_flags();
    judge_lamp_sweep();
    judge_tracking_reset();
    judge_reset_writes();
`ifdef RTL_PROBES
    judge_copies();
`endif
    if (backlogs_drained != rounds) begin
      report_error($sformatf("%0d backlogs drained, %0d expected", backlogs_drained, rounds));
    end
    $display("%0d backlogs drained at a pair per cycle", backlogs_drained);
    $display("summaries came at most %0d core cycles after the last pixel of their frame", tracking_worst);
  endtask

  // A 16 x 4 frame of five sensor lines of four beats: every LPD sample is 100 and the SPD sample of sensor
  // line l, column c is 1 + spd_base + 16 l + c. With the held-start settings the merged value is the SPD
  // sample less the SPD black level, so the bases keep the frames and the two sets apart.
  task automatic send_flat_frame(int spd_base, bit stall_last_line, int line_idle);
    logic [47:0] lpd;
    logic [47:0] spd;
    for (int line = 0; line <= 4; line++) begin
      for (int beat = 0; beat < 4; beat++) begin
        for (int p = 0; p < 4; p++) begin
          lpd[12*p +: 12] = 12'd100;
          spd[12*p +: 12] = 12'(1 + spd_base + 16 * line + 4 * beat + p);
        end
        sns_cycle(1'b1, 1'b0, line == 0 && beat == 0, line == 4 && beat == 3, beat == 0, beat == 3, lpd, spd);
        if (stall_last_line && line == 4 && beat == 0) begin
          pix_plan.push_back(HELD_START_STALL);
        end
`ifdef RTL_PROBES
        // the falling edge after the start beat was sampled, at which a frame start loads the active set
        if (line == 0 && beat == 1) begin
          flat_start_openings = copies_checked;
        end
`endif
      end
      sns_idle(line_idle);
    end
  endtask

  // whether a pair's left value belongs to the frame of spd_base run with the SPD black level black
  function automatic bit flat_frame_of(int value, int spd_base, int black);
    return (value >= 17 + spd_base - black && value <= 80 + spd_base - black) ? 1 : 0;
  endfunction

  function automatic void judge_held_start(int trial, int openings);
    int value;
    int first_left;
    int first_right;
    int waiting_pairs;
    int waiting_new;
    int next_pairs;
    int next_old;
    int before_new;
    int other;
    first_left = -1;
    first_right = -1;
    waiting_pairs = 0;
    waiting_new = 0;
    next_pairs = 0;
    next_old = 0;
    before_new = 0;
    other = 0;
    foreach (held_start_pairs[i]) begin
      value = int'(held_start_pairs[i][19:0]);
      if (flat_frame_of(value, SPD_WAITING, 0) || flat_frame_of(value, SPD_WAITING, HELD_START_BLACK)) begin
        if (held_start_pairs[i][45] && first_left < 0) begin
          first_left = value;
          first_right = int'(held_start_pairs[i][39:20]);
        end
        waiting_pairs++;
        waiting_new += flat_frame_of(value, SPD_WAITING, HELD_START_BLACK);
      end else if (flat_frame_of(value, SPD_NEXT, 0) || flat_frame_of(value, SPD_NEXT, HELD_START_BLACK)) begin
        next_pairs++;
        next_old += flat_frame_of(value, SPD_NEXT, 0);
      end else if (flat_frame_of(value, SPD_BEFORE, HELD_START_BLACK)) begin
        before_new++;
      end else if (!flat_frame_of(value, SPD_BEFORE, 0)) begin
        other++;
      end
    end
    $display("held start trial %0d: the waiting frame began %0d and %0d, %0d of its pairs on the new set, %s", trial,
             first_left, first_right, waiting_new,
             $sformatf("the next frame %0d pairs, %0d on the old set, %0d frame openings after the waiting frame's",
                       next_pairs, next_old, openings));
    if (first_left != 17 + SPD_WAITING || first_right != 18 + SPD_WAITING) begin
      report_error($sformatf("held start trial %0d: the waiting frame's first pair is %0d and %0d, expected %0d and %0d",
                             trial, first_left, first_right, 17 + SPD_WAITING, 18 + SPD_WAITING));
    end
    if (waiting_new != 0 || before_new != 0) begin
      report_error($sformatf("held start trial %0d: %0d pairs of the waiting frame and %0d of the frame before it %s",
                             trial, waiting_new, before_new, "ran on the set written after their frame start"));
    end
    if (next_pairs == 0 || next_old != 0) begin
      report_error($sformatf("held start trial %0d: the next frame delivered %0d pairs, %0d of them on the old set",
                             trial, next_pairs, next_old));
    end
    if (other != 0) begin
      report_error($sformatf("held start trial %0d: %0d pairs belong to no frame sent", trial, other));
    end
    if (held_start_summaries.size() != 3) begin
      report_error($sformatf("held start trial %0d: %0d frame summaries, expected 3", trial,
                             held_start_summaries.size()));
    end else if (!held_start_summaries[1][6]) begin
      report_error($sformatf("held start trial %0d: the waiting frame lost no beats, so the FIFO was never full: %s",
                             trial, descriptor_text(held_start_summaries[1])));
    end
  endfunction

  // trials on a fresh start, with the checks of generated and file frames off
  task automatic held_start_trials();
    settings_t first_set;
    settings_t second_set;
    int openings;
    int waited;
    real phase;
    pixel_check = CHECK_NONE;
    desc_check = CHECK_NONE;
    latency_check = 1'b0;
    watchdog_ns = $realtime + HELD_START_TRIALS * (HELD_START_BLANK + HELD_START_STEP * HELD_START_TRIALS + 200)
                * SNS_PERIOD + 2.0e6;
    first_set = reset_settings();
    first_set.width = 16;
    first_set.height = 4;
    first_set.black_lpd = 0;
    first_set.black_spd = 0;
    first_set.exposure_ratio = 'h010;
    first_set.knee_start = 0;
    first_set.knee_shift = 0;
    first_set.saturation = 4095;
    first_set.pulse_shift = 15;
    first_set.blob_threshold = 'h3fffff;
    second_set = first_set;
    second_set.black_spd = HELD_START_BLACK;
    waited = 0;
    for (int trial = 0; trial < HELD_START_TRIALS; trial++) begin
      write_settings(first_set);
      sns_idle(HELD_START_BLANK + HELD_START_STEP * trial);
      held_start_pairs.delete();
      held_start_summaries.delete();
      held_start_run = 1'b1;
      send_flat_frame(SPD_BEFORE, 1'b1, 0);
      sns_idle(6);
      send_flat_frame(SPD_WAITING, 1'b0, 0);
`ifdef RTL_PROBES
      openings = flat_start_openings;
`endif
      sns_idle(3);
      write_settings(second_set);
      sns_idle(2);
      phase = next_sns_edge() - core_edge_ps / 1000.0;
      $display("held start trial %0d: the next frame's start beat sampled at %0.3f ns, %0.3f ns after a core_clk edge",
               trial, next_sns_edge(), phase - core_period * $floor(phase / core_period));
      send_flat_frame(SPD_NEXT, 1'b0, 8);
`ifdef RTL_PROBES
      // frame openings from the waiting frame's start beat to the next frame's
      openings = flat_start_openings - openings;
      waited += int'(openings == 0);
`else
      openings = -1;
`endif
      sns_idle(HELD_START_BLANK);
      held_start_run = 1'b0;
      judge_held_start(trial, openings);
    end
`ifdef RTL_PROBES
    // The ports cannot show that the waiting frame had not opened when the next start beat came.
    $display("held start: the waiting frame had not opened at the next frame's start beat in %0d of %0d trials",
             waited, HELD_START_TRIALS);
    if (waited != HELD_START_TRIALS) begin
      report_error("held start: the waiting frame opened first_set the next frame's start beat in some trials");
    end
`endif
  endtask

  // A frame of sensor lines of four beats for the reset-start trials. The LPD sample of sensor line l, column c
  // is 1 + lpd_base + 16 l + c, or 100 where lpd_base is negative, and the SPD sample 1 + spd_base + 16 l + c.
  // With gaps above 0, (3 n + gap_offset) mod gaps idle cycles follow beat n. Only the first beats are sent
  // where beats is not negative. From the first beat of sensor line hold_line, pix_ready stays low until the
  // trial sets sweep_release.
  task automatic send_trial_frame(int lpd_base, int spd_base, int lines, bit frame_end, int gaps, int gap_offset,
                                  int beats, int hold_line);
    logic [47:0] lpd;
    logic [47:0] spd;
    int sent;
    sent = 0;
    for (int line = 0; line < lines; line++) begin
      for (int beat = 0; beat < 4; beat++) begin
        if (sent == beats) begin
          return;
        end
        for (int p = 0; p < 4; p++) begin
          lpd[12*p +: 12] = 12'((lpd_base < 0) ? 100 : 1 + lpd_base + 16 * line + 4 * beat + p);
          spd[12*p +: 12] = 12'(1 + spd_base + 16 * line + 4 * beat + p);
        end
        sns_cycle(1'b1, 1'b0, line == 0 && beat == 0, frame_end && line == lines - 1 && beat == 3, beat == 0,
                  beat == 3, lpd, spd);
        if (line == hold_line && beat == 0) begin
          sweep_release = core_cycle + 1000000;
          sweep_hold = 1'b1;
        end
        if (gaps > 0) begin
          sns_idle((3 * sent + gap_offset) % gaps);
        end
        sent++;
      end
    end
  endtask

  // the pair that output line line, pair pair of a reset-start frame must be: merged is LPD less 64 under the
  // reset values, and SPD less black_spd under the trials' flat set
  function automatic logic [39:0] reset_start_pair(int base, int line, int pair, bit reset_values, int black_spd);
    int left;
    left = reset_values ? 1 + base + 16 * line + 2 * pair - 64 : 1 + base + 16 * (line + 1) + 2 * pair - black_spd;
    return {20'(left + 1), 20'(left)};
  endfunction

  // Compares the pairs from the first one with a frame start at or after from with the pairs of lines output
  // lines of width 16 of a reset-start frame; returns the index after them, or -1 on a miss.
  function automatic int judge_trial_frame(string trial, string name, int from, int lines, int base,
                                           bit reset_values, int black_spd);
    int first;
    logic [47:0] seen;
    logic [39:0] expected;
    first = -1;
    for (int i = from; i < held_start_pairs.size() && first < 0; i++) begin
      if (held_start_pairs[i][45]) begin
        first = i;
      end
    end
    if (first < 0) begin
      report_error($sformatf("%s: %s never opened", trial, name));
      return -1;
    end
    for (int k = 0; k < 8 * lines; k++) begin
      expected = reset_start_pair(base, k / 8, k % 8, reset_values, black_spd);
      if (first + k >= held_start_pairs.size()) begin
        report_error($sformatf("%s: %s delivered %0d pairs, expected %0d", trial, name, k, 8 * lines));
        return -1;
      end
      seen = held_start_pairs[first + k];
      if (seen[39:0] != expected || seen[45] != (k == 0) || seen[43] != (k % 8 == 0)
          || seen[42] != (k % 8 == 7)) begin
        report_error($sformatf("%s: %s pair %0d is %s, expected %0d and %0d", trial, name, k, pair_text(seen),
                               int'(expected[19:0]), int'(expected[39:20])));
        return -1;
      end
    end
    $display("%s: %s began %0d and %0d and delivered %0d pairs in order", trial, name,
             int'(held_start_pairs[first][19:0]), int'(held_start_pairs[first][39:20]), 8 * lines);
    return first + 8 * lines;
  endfunction

  // frame summaries: count, and the flags of summary index
  function automatic void judge_trial_summary(string trial, string name, int count, int index, bit overflow,
                                              bit broken);
    if (held_start_summaries.size() != count) begin
      report_error($sformatf("%s: %0d frame summaries, expected %0d", trial, held_start_summaries.size(), count));
    end else if (held_start_summaries[index][6] != overflow || held_start_summaries[index][5] != broken) begin
      report_error($sformatf("%s: %s's summary shows overflow %0d broken %0d, expected %0d and %0d: %s", trial,
                             name, held_start_summaries[index][6], held_start_summaries[index][5], overflow, broken,
                             descriptor_text(held_start_summaries[index])));
    end
  endfunction

  task automatic reset_start_trial(int trial, settings_t flat);
    logic [47:0] lpd;
    string name;
    realtime fell;
    int next;
    name = $sformatf("reset start trial %0d", trial);
    write_settings(flat);
    sns_idle(20);
    held_start_pairs.delete();
    held_start_summaries.delete();
    held_start_run = 1'b1;
    send_trial_frame(-1, SPD_BEFORE, 5, 1'b1, 0, 0, -1, -1);
    sns_idle(RESET_START_IDLE + trial);

    // The reset falls 3 to 7 ns after a rising edge and rises before the next. The frame-start beat driven
    // in it is sampled at the first edge after the release, and the new frame starts at the third.
    fork
      pulse_reset(1'b0, SNS_PERIOD / 2.0 + 3.0 + 1.9 * trial, RESET_START_WIDTH);
    join_none
    for (int p = 0; p < 4; p++) begin
      lpd[12*p +: 12] = 12'(LPD_WHOLE + 500 + p);
    end
    sns_cycle(1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, lpd, '0);
    sns_idle(1);
    // The start beat was driven a cycle ago and sampled half a cycle ago; the reset lies between the rising
    // edge before that beat was driven and the edge that sampled it.
    fell = sns_release_time - RESET_START_WIDTH;
    if (fell <= $realtime - 1.5 * SNS_PERIOD || sns_release_time >= $realtime - 0.5 * SNS_PERIOD) begin
      report_error($sformatf("bench: %s: the reset from %0.3f to %0.3f ns missed its place", name, fell,
                             sns_release_time));
    end
    send_trial_frame(LPD_BROKEN, 0, 2, 1'b0, 0, 0, -1, -1);
    sns_idle(60);
    write_config(REG_FRAME_WIDTH, 16);
    write_config(REG_FRAME_HEIGHT, 4);
    sns_idle(20);
    send_trial_frame(LPD_WHOLE, 0, 5, 1'b1, 0, 0, -1, -1);
    sns_idle(HELD_START_BLANK);
    held_start_run = 1'b0;

    // the frame before on the flat set, then output line 0 of the broken frame and the whole frame after it
    next = judge_trial_frame(name, "the frame before the reset", 0, 4, SPD_BEFORE, 1'b0, 0);
    if (next >= 0) begin
      next = judge_trial_frame(name, "the frame after the reset", next, 1, LPD_BROKEN, 1'b1, 0);
    end
    if (next >= 0) begin
      next = judge_trial_frame(name, "the next frame", next, 4, LPD_WHOLE, 1'b1, 0);
    end
    if (next >= 0 && next != held_start_pairs.size()) begin
      report_error($sformatf("%s: %0d pairs after the next frame", name, held_start_pairs.size() - next));
    end
    judge_trial_summary(name, "the frame after the reset", 3, 1, 1'b0, 1'b1);
  endtask

  task automatic reset_wait_trial(int trial, settings_t first_set, settings_t second_set);
    string name;
    int next;
    int waiting;
    realtime fell;
    name = $sformatf("reset wait trial %0d", trial);
    write_settings(first_set);
    sns_idle(HELD_START_BLANK + 5 * trial);
    held_start_pairs.delete();
    held_start_summaries.delete();
    held_start_run = 1'b1;
    send_trial_frame(-1, SPD_BEFORE, 5, 1'b1, 0, 0, -1, 4);
    sns_idle(6);
    send_trial_frame(-1, SPD_WAITING, 2, 1'b0, 0, 0, 5, -1);

    // the reset falls 1.5 to 2.2 cycles after the waiting frame's fifth beat is driven
    reset_released = 1'b0;
    fork
      pulse_reset(1'b0, 1.5 * SNS_PERIOD + 6.1 * trial, RESET_WAIT_WIDTH);
    join_none
    fork
      begin
        wait (sns_reset_busy);
        sweep_release = core_cycle + RESET_WAIT_READY;
      end
    join_none
    do begin
      sns_idle(1);
    end while (!reset_released);
    fell = sns_release_time - RESET_WAIT_WIDTH;
    wait_sensor_port_open();
    write_settings(second_set);
    sns_idle(1);
    $display("%s: the reset fell at %0.3f ns, the next frame's start beat is sampled at %0.3f ns", name, fell,
             next_sns_edge());
    send_trial_frame(LPD_NEXT, SPD_NEXT, 5, 1'b1, 4, trial, -1, -1);
    sns_idle(HELD_START_BLANK);
    held_start_run = 1'b0;

    // The waiting frame opened after the reset on the reset values (LPD 100 less 64), which shows that its
    // entry waited in the FIFO across the reset. The next frame must run whole on the set written after it.
    next = judge_trial_frame(name, "the frame before", 0, 4, SPD_BEFORE, 1'b0, 0);
    waiting = 0;
    while (next >= 0 && next < held_start_pairs.size() && held_start_pairs[next][39:0] == {20'd36, 20'd36}
           && (held_start_pairs[next][45] || waiting > 0)) begin
      waiting++;
      next++;
    end
    if (next >= 0 && waiting == 0) begin
      report_error($sformatf("bench: %s: the waiting frame delivered no pair on the reset values", name));
    end else if (next >= 0) begin
      $display("%s: the waiting frame delivered %0d pairs on the reset values", name, waiting);
      next = judge_trial_frame(name, "the next frame", next, 4, SPD_NEXT, 1'b0, HELD_START_BLACK);
    end
    if (next >= 0 && next != held_start_pairs.size()) begin
      report_error($sformatf("%s: %0d pairs after the next frame", name, held_start_pairs.size() - next));
    end
    judge_trial_summary(name, "the next frame", 3, 2, 1'b0, 1'b0);
  endtask

  // trials on a fresh start, with the checks of generated and file frames off
  task automatic reset_start_trials();
    settings_t first_set;
    settings_t second_set;
    pixel_check = CHECK_NONE;
    desc_check = CHECK_NONE;
    latency_check = 1'b0;
    watchdog_ns = $realtime + (RESET_START_TRIALS * (RESET_START_IDLE + HELD_START_BLANK + 400)
                               + RESET_WAIT_TRIALS * (2 * HELD_START_BLANK + 400)) * SNS_PERIOD + 2.0e6;
    first_set = reset_settings();
    first_set.width = 16;
    first_set.height = 4;
    first_set.black_lpd = 0;
    first_set.black_spd = 0;
    first_set.exposure_ratio = 'h010;
    first_set.knee_start = 0;
    first_set.knee_shift = 0;
    first_set.saturation = 4095;
    first_set.pulse_shift = 15;
    first_set.blob_threshold = 'h3fffff;
    second_set = first_set;
    second_set.black_spd = HELD_START_BLACK;
    for (int trial = 0; trial < RESET_START_TRIALS; trial++) begin
      reset_start_trial(trial, first_set);
    end
    for (int trial = 0; trial < RESET_WAIT_TRIALS; trial++) begin
      reset_wait_trial(trial, first_set, second_set);
    end
  endtask

  // takeover counts that each run must meet, so that the checks of the replaced field are reached
  function automatic int replaced_needed();
    if (test_name == "workload") begin
      return (workload_tail != 0) ? MEET_SCENE_CHANGE : 0;
    end
    if (test_name == "case" && case_name == "capacity") begin
      return MEET_EXACT | MEET_SATURATED;
    end
    if (test_name == "case" && case_name == "broken") begin
      return MEET_EXACT | MEET_BROKEN | MEET_CUT;
    end
    if (test_name == "drops") begin
      return MEET_REPLACING;
    end
    if (test_name == "resets") begin
      return MEET_EXACT | MEET_RESET;
    end
    return 0;
  endfunction

  function automatic void judge_replaced_field();
    string names [7];
    int missing;
    names = '{"a count of 1 to 30", "a saturated count", "a scene change of a full table into as many valid tracks",
              "a broken frame after a finished count", "a newer summary over a pending one with another count",
              "a core reset during tracking", "a frame cut short by the next frame's first binned pixel"};
    missing = replaced_needed() & ~replaced_met;
    for (int k = 0; k < 7; k++) begin
      if (missing[k]) begin
        report_error({"the summaries' replaced fields never showed ", names[k]});
      end
    end
  endfunction

  // main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "basic";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases";
    end
    if (!$value$plusargs("age=%s", age_case)) begin
      age_case = "";
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("frames=%d", workload_frames)) begin
      workload_frames = 2;
    end
    if (!$value$plusargs("lines=%d", workload_lines)) begin
      workload_lines = 1080;
    end
    if (!$value$plusargs("tail=%d", workload_tail)) begin
      workload_tail = 0;
    end
    void'($urandom(seed));

    error_count = 0;
    watchdog_ns = 5.0e6;
    core_cycle = 0;
    checking = 1'b0;
    sns_ticks = 0;
    window_request = 0;
    drop_beat_index = -1;
    drop_junk_index = -1;
    drop_frame = -1;
    drop_junk_time = 0.0;
    drop_stuck_pairs = 0;
    drop_ready_low = 1'b0;
    sensor_lines_started = 0;
    core_reset_busy = 1'b0;
    sns_reset_busy = 1'b0;
    core_release_time = 0.0;
    sns_release_time = 0.0;
    frames_sent = 0;
    beats_numbered = 0;
    recent_count = 0;
    pix_plan_left = 0;
    pix_plan_low = 1'b0;
    desc_hold_low = 1'b0;
    desc_stall_left = 0;
    toggle_left = 0;
    line_low_used = 0;
    line_low_mark = 0;
    trigger_kind = TRIGGER_NONE;
    stalled_lines = 0;
    trigger_done_key = -1;
    measure_armed = 1'b0;
    backlog_armed = 1'b0;
    drain_pending = 1'b0;
    drain_watch = 1'b0;
    backlog_frame = -1;
    drain_pairs = 0;
    backlogs_drained = 0;
    held_frame = -1;
    held_end_time = 0.0;
    held_ready_low = 1'b0;
    sweep_hold = 1'b0;
    sweep_release = 0;
    sweep_first_frame = -1;
    core_edge_ps = 0;
    core_step_ps = 0;
    last_pix_high_time = 0.0;
    measure_done = 1'b0;
    measure_pairs = 0;
    last_pix_low_cycle = -100000;
    last_desc_low_cycle = -100000;
    reset_released = 1'b0;
    pixel_check = CHECK_NONE;
    desc_check = CHECK_NONE;
    layout_width = 0;
    layout_height = 0;
    latency_check = 1'b0;
    latency_worst = 0;
    tracking_worst = 0;
    resolve_cycles = -1;
    skip_out_frame = -1;
    overflow_frame = -1;
    drops_run = 1'b0;
    drops_phase = 0;
    first_replay = -1;
    held_start_run = 1'b0;
    replaced_met = 0;
    age_phase = 0;
    for (int k = 0; k < AGE_CHECKS; k++) begin
      age_judged[k] = 1'b0;
    end
    cut_frame = -1;
    cut_valid = 0;
    cut_cycle = 0;
    edge_in_reset = 1'b0;
    power_up_edge = 1'b0;
    core_resets = 0;
    for (int k = 0; k < 3; k++) begin
      writes_seen[k] = sram_writes[k];
      resets_on_writes[k] = 0;
      short_resets_met[k] = 0;
    end
    reset_fall_cycle = 0;
    pulse_edges = 0;
    short_reset_done = 1'b0;
`ifdef RTL_PROBES
    active_change_time = 0.0;
    sensor_reset_time = -1.0e9;
    copies_checked = 0;
    copies_after_reset = 0;
`endif
    shadow_reset();
    for (int f = 0; f < FRAMES_MAX; f++) begin
      stim_frame_of[f] = -1;
      replaced_of[f] = 0;
      frame_margin[f] = 0;
      whole_pairs[f] = 0;
      whole_lines[f] = 0;
    end
    play_frame = -1;
    play_line = 0;
    play_beat = 0;
    reset_monitors();

    sns_valid = 1'b0;
    sns_config = 1'b0;
    sns_frame_start = 1'b0;
    sns_frame_end = 1'b0;
    sns_line_start = 1'b0;
    sns_line_end = 1'b0;
    sns_lpd = '0;
    sns_spd = '0;
    pix_ready = 1'b1;
    desc_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    case (test_name)
      "workload": run_workload();
      "case": run_case();
      "overflow": run_overflow();
      "drops": run_drops();
      "resets": run_resets();
      default: report_error({"unknown test ", test_name});
    endcase
    judge_replaced_field();
    finish_run();
  end

endmodule
