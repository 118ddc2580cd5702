module blob_path
  import lamp_pkg::*;
#(
  parameter int CAPACITY = lamp_pkg::BLOB_CAPACITY
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // frames; only the tracking fields of the configuration are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                    frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       frame_open,
  input  logic                       frame_close,
  input  logic                       frame_broken,
  input  logic                       frame_overflow,

  // binned stream
  input  logic                       bin_valid,
  input  logic [COORD_BITS-1:0]      bin_x,
  input  logic [COORD_BITS-1:0]      bin_y,
  input  logic [SUM_BITS-1:0]        bin_sum,
  input  logic                       bin_fg,
  // the label row masks every column beyond the row above, the last column
  // included, so the last-column flag is not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       bin_last_col,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       bin_row_end,

  // next lamp set
  output logic                       lamp_set_ready,
  output logic [LAMP_BOXES-1:0]      lamp_set_valid,
  output logic [LAMP_BOXES*40-1:0]   lamp_set_boxes,
  input  logic                       lamp_set_take,
  output logic                       lamp_set_expired,

  // descriptors
  output logic                       desc_valid,
  input  logic                       desc_ready,
  output logic [63:0]                desc_data
);

  // frame bookkeeping
  logic                        parity;
  logic                        flip_at_open;
  logic [15:0]                 frame_count;
  logic                        close_broken;
  logic                        close_tracked;
  logic                        tracked_bank;
  logic [7:0]                  match_margin;
  logic [CODE_BITS-1:0]        alt_step;
  logic [2:0]                  alt_count;

  // labeler
  logic                        state_clear;
  logic                        state_stale;
  logic [CAPACITY-1:0]         fold_pending;
  logic [LABEL_BITS-1:0]       lookup_label;
  logic [LABEL_BITS-1:0]       lookup_root;
  logic [CAPACITY-1:0]         root_mask;
  logic [7:0]                  live_count;
  logic [7:0]                  unlabeled_count;
  logic                        update_valid;
  logic                        update_fresh;
  logic                        update_fresh_pending;
  logic [LABEL_BITS-1:0]       update_label;
  record_t                     update_record;
  logic                        merge_valid;
  logic [LABEL_BITS-1:0]       merge_absorbed;
  logic [LABEL_BITS-1:0]       merge_survivor;

  // resolver
  logic                        resolve_tracked;
  logic                        resolve_aborted;
  logic [CAPACITY-1:0]         live_mask;

  // blob table
  logic                        fold_read_request;
  logic [7:0]                  fold_read_address;
  logic                        fold_read_grant;
  logic                        fold_read_done;
  logic                        fold_update_request;
  logic [7:0]                  fold_update_address;
  record_t                     fold_update_record;
  logic                        fold_update_grant;
  logic                        track_request;
  logic                        track_result;
  logic                        track_first;
  logic [7:0]                  track_address;
  result_t                     track_value;
  logic                        track_grant;
  logic                        track_read_done;
  logic                        descriptor_read_request;
  logic [7:0]                  descriptor_read_address;
  logic                        descriptor_read_grant;
  logic                        descriptor_read_done;
  record_t                     read_record;

  // tracker and descriptors
  logic                        tracking_done;
  logic                        tracking_finished;
  logic                        tracking_failed;
  logic                        tracking_running;
  logic [7:0]                  tracking_lamps;
  logic [7:0]                  tracking_unmarked;
  logic [4:0]                  tracking_replaced;

  // a frame that closes while the previous one is still tracked, or still
  // folding, is broken and sends its summary only
  assign close_broken = frame_broken | tracking_running | state_stale;
  assign close_tracked = !close_broken;

  // banks alternate only after a tracked frame, so that a frame never
  // labels into the bank that tracking or descriptors still read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      flip_at_open <= 1'b0;
    end else begin
      if (frame_open) begin
        parity <= parity ^ flip_at_open;
        flip_at_open <= 1'b0;
      end else if (frame_close) begin
        flip_at_open <= close_tracked;
      end
    end
  end

  // frame number
  // the gate stays open during reset so that the reset value loads on a clock
  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (frame_close | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 1'b1;
    end
  end

  count_gate_closes: cover property (@(posedge clk) disable iff (!rst_n) $past(frame_close) && !frame_close);

  // end of tracking or of a resolve that a new frame cut short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_finished <= 1'b0;
      tracking_failed <= 1'b0;
    end else begin
      tracking_finished <= tracking_done | resolve_aborted;
      tracking_failed <= resolve_aborted;
    end
  end

  // tracking configuration of the closed frame
  logic tracked_clk;

  clock_gate u_tracked_gate (
    .clk         (clk),
    .enable      (frame_close && close_tracked),
    .test_enable (scan_en),
    .gated_clk   (tracked_clk)
  );

  always_ff @(posedge tracked_clk) begin
    tracked_bank <= parity;
    match_margin <= frame_config.match_margin;
    alt_step <= frame_config.alt_step;
    alt_count <= frame_config.alt_count;
  end

  // age of the active lamp set
  logic lamp_set_withdraw;

  lamp_age u_lamp_age (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_open    (frame_open),
    .frame_close   (frame_close),
    .tracked_close (frame_close && close_tracked),
    .set_take      (lamp_set_take),
    .set_withdraw  (lamp_set_withdraw),
    .set_expired   (lamp_set_expired)
  );

  tracked_gate_closes: cover property (@(posedge clk) disable iff (!rst_n)
    $past(frame_close && close_tracked) && !(frame_close && close_tracked));

  labeler #(
    .CAPACITY (CAPACITY)
  ) u_labeler (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_open      (frame_open),
    .bin_valid       (bin_valid),
    .bin_x           (bin_x),
    .bin_y           (bin_y),
    .bin_sum         (bin_sum),
    .bin_fg          (bin_fg),
    .bin_row_end     (bin_row_end),
    .state_stale     (state_stale),
    .state_clear     (state_clear),
    .fold_pending    (fold_pending),
    .lookup_label    (lookup_label),
    .lookup_root     (lookup_root),
    .root_mask       (root_mask),
    .live_count      (live_count),
    .unlabeled_count (unlabeled_count),
    .update_valid    (update_valid),
    .update_fresh    (update_fresh),
    .update_label    (update_label),
    .update_record   (update_record),
    .update_fresh_pending (update_fresh_pending),
    .merge_valid     (merge_valid),
    .merge_absorbed  (merge_absorbed),
    .merge_survivor  (merge_survivor)
  );

  frame_resolver #(
    .CAPACITY (CAPACITY)
  ) u_frame_resolver (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .parity              (parity),
    .close_request       (frame_close && !state_stale),
    .close_tracked       (close_tracked),
    .bin_valid           (bin_valid),
    .busy                (state_stale),
    .done_tracked        (resolve_tracked),
    .done_aborted        (resolve_aborted),
    .live_mask           (live_mask),
    .merge_valid         (merge_valid),
    .merge_absorbed      (merge_absorbed),
    .merge_survivor      (merge_survivor),
    .root_mask           (root_mask),
    .lookup_root         (lookup_root),
    .lookup_label        (lookup_label),
    .state_clear         (state_clear),
    .fold_pending        (fold_pending),
    .fold_read_request   (fold_read_request),
    .fold_read_address   (fold_read_address),
    .fold_read_grant     (fold_read_grant),
    .fold_read_done      (fold_read_done),
    .fold_update_request (fold_update_request),
    .fold_update_address (fold_update_address),
    .fold_update_record  (fold_update_record),
    .fold_update_grant   (fold_update_grant),
    .read_record         (read_record)
  );

  blob_table u_blob_table (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .label_valid             (update_valid),
    .label_fresh             (update_fresh),
    .label_address           ({parity, update_label}),
    .label_record            (update_record),
    .fresh_pending           (update_fresh_pending),
    .fresh_address           ({parity, update_label}),
    .fold_update_request     (fold_update_request),
    .fold_update_address     (fold_update_address),
    .fold_update_record      (fold_update_record),
    .fold_update_grant       (fold_update_grant),
    .fold_read_request       (fold_read_request),
    .fold_read_address       (fold_read_address),
    .fold_read_grant         (fold_read_grant),
    .track_request           (track_request),
    .track_result            (track_result),
    .track_first             (track_first),
    .track_address           (track_address),
    .track_value             (track_value),
    .track_grant             (track_grant),
    .descriptor_read_request (descriptor_read_request),
    .descriptor_read_address (descriptor_read_address),
    .descriptor_read_grant   (descriptor_read_grant),
    .fold_read_done          (fold_read_done),
    .track_read_done         (track_read_done),
    .descriptor_read_done    (descriptor_read_done),
    .read_record             (read_record)
  );

  tracker #(
    .CAPACITY (CAPACITY)
  ) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (resolve_tracked),
    .bank           (tracked_bank),
    .live_mask      (live_mask),
    .match_margin   (match_margin),
    .alt_step       (alt_step),
    .alt_count      (alt_count),
    .done           (tracking_done),
    .lamps          (tracking_lamps),
    .unmarked       (tracking_unmarked),
    .replaced       (tracking_replaced),
    .record_request (track_request),
    .record_result  (track_result),
    .record_first   (track_first),
    .record_address (track_address),
    .record_value   (track_value),
    .record_grant   (track_grant),
    .record_done    (track_read_done),
    .record         (read_record),
    .lamp_set_ready (lamp_set_ready),
    .lamp_set_valid (lamp_set_valid),
    .lamp_set_boxes (lamp_set_boxes),
    .lamp_set_take  (lamp_set_take),
    .lamp_set_withdraw (lamp_set_withdraw)
  );

  descriptor_output #(
    .CAPACITY (CAPACITY)
  ) u_descriptor_output (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .frame_closed      (frame_close),
    .closed_tracked    (close_tracked),
    .closed_frame      (frame_count),
    .closed_live       (live_count),
    .closed_unlabeled  (unlabeled_count),
    .closed_overflow   (frame_overflow),
    .closed_broken     (close_broken),
    .tracking_running  (tracking_running),
    .tracking_done     (tracking_finished),
    .tracking_failed   (tracking_failed),
    .tracking_lamps    (tracking_lamps),
    .tracking_unmarked (tracking_unmarked),
    .tracking_replaced (tracking_replaced),
    .bank              (tracked_bank),
    .live_mask         (live_mask),
    .read_request      (descriptor_read_request),
    .read_address      (descriptor_read_address),
    .read_grant        (descriptor_read_grant),
    .read_done         (descriptor_read_done),
    .record            (read_record),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data)
  );

endmodule
