module pixel_path (
  input  logic                                core_clk,
  input  logic                                sns_clk,
  input  logic                                core_reset_n,
  input  logic                                sns_reset_n,
  input  logic                                sns_rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,

  // sensor stream
  input  logic                                sns_valid,
  input  logic                                sns_frame_start,
  input  logic                                sns_frame_end,
  input  logic                                sns_line_start,
  input  logic                                sns_line_end,
  input  logic                                sns_config,
  input  logic [47:0]                         sns_lpd,
  input  logic [47:0]                         sns_spd,

  // pixel stream
  output logic                                pix_valid,
  input  logic                                pix_ready,
  output logic                                pix_frame_start,
  output logic                                pix_frame_end,
  output logic                                pix_line_start,
  output logic                                pix_line_end,
  output logic [39:0]                         pix_data,
  output logic [1:0]                          pix_lamp,

  // frames and binned pixels toward the blob path
  output lamp_pkg::config_t                   frame_config,
  output logic                                frame_open,
  output logic                                frame_close,
  output logic                                frame_broken,
  output logic                                frame_overflow,
  output logic                                bin_valid,
  output logic [9:0]                          bin_x,
  output logic [9:0]                          bin_y,
  output logic [21:0]                         bin_sum,
  output logic                                bin_fg,
  output logic                                bin_last_col,
  output logic                                bin_row_end,

  // lamp set from the blob path
  input  logic                                lamp_set_ready,
  input  logic [lamp_pkg::LAMP_BOXES-1:0]     lamp_set_valid,
  input  logic [lamp_pkg::LAMP_BOXES*40-1:0]  lamp_set_boxes,
  output logic                                lamp_set_take,
  input  logic                                lamp_set_expired
);

  import lamp_pkg::*;

  // input FIFO and configuration registers
  logic        beat_valid;
  logic        beat_config;
  logic        start_written;
  logic [7:0]  beat_address;
  logic [23:0] beat_data;
  logic        head_valid;
  logic        head_pair;
  logic        head_frame_start;
  logic        head_frame_end;
  logic        head_line_start;
  logic        head_line_end;
  logic        head_no_pixel;
  logic        head_overflow;
  logic        head_stale_config;
  logic        take_pair;
  logic        take_entry;
  logic [23:0] pair_lpd;
  logic [23:0] pair_spd;
  config_t     active_config;

  sensor_fifo u_sensor_fifo (
    .sns_clk          (sns_clk),
    .core_clk         (core_clk),
    .sns_rst_n        (sns_rst_n),
    .sns_reset_n      (sns_reset_n),
    .core_reset_n     (core_reset_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .sns_valid        (sns_valid),
    .sns_frame_start  (sns_frame_start),
    .sns_frame_end    (sns_frame_end),
    .sns_line_start   (sns_line_start),
    .sns_line_end     (sns_line_end),
    .sns_config       (sns_config),
    .sns_lpd          (sns_lpd),
    .sns_spd          (sns_spd),
    .beat_valid       (beat_valid),
    .beat_config      (beat_config),
    .beat_address     (beat_address),
    .beat_data        (beat_data),
    .start_written    (start_written),
    .head_valid       (head_valid),
    .head_pair        (head_pair),
    .head_frame_start (head_frame_start),
    .head_frame_end   (head_frame_end),
    .head_line_start  (head_line_start),
    .head_line_end    (head_line_end),
    .head_no_pixel    (head_no_pixel),
    .head_overflow    (head_overflow),
    .head_stale_config (head_stale_config),
    .take_pair        (take_pair),
    .take_entry       (take_entry),
    .pair_lpd         (pair_lpd),
    .pair_spd         (pair_spd)
  );

  config_regs u_config_regs (
    .sns_clk          (sns_clk),
    .sns_reset_n      (sns_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_config      (beat_config),
    .beat_address     (beat_address),
    .beat_data        (beat_data),
    .start_written    (start_written),
    .active           (active_config)
  );

  // frames, lines and the pair pipeline
  logic        credit_available;
  logic        credit_take;
  logic        first_store;
  logic        first_fetch;
  logic [9:0]  first_column;
  logic        fifth_row_start;
  logic [9:0]  fifth_row_y;
  logic        sixth_deliver;
  logic        sixth_row_odd;
  logic [9:0]  sixth_column;
  logic        last_deliver;
  logic [9:0]  last_column;
  logic [10:0] last_row;
  logic        last_above_valid;
  logic        last_frame_start;
  logic        last_frame_end;
  logic        last_line_start;
  logic        last_line_end;
  logic        last_row_end;
  logic        last_close;

  stream_control u_stream_control (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .active_config    (active_config),
    .frame_config     (frame_config),
    .head_valid       (head_valid),
    .head_pair        (head_pair),
    .head_frame_start (head_frame_start),
    .head_frame_end   (head_frame_end),
    .head_line_start  (head_line_start),
    .head_line_end    (head_line_end),
    .head_no_pixel    (head_no_pixel),
    .head_overflow    (head_overflow),
    .head_stale_config (head_stale_config),
    .take_pair        (take_pair),
    .take_entry       (take_entry),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .frame_open       (frame_open),
    .frame_close      (frame_close),
    .frame_broken     (frame_broken),
    .frame_overflow   (frame_overflow),
    .lamp_set_ready   (lamp_set_ready),
    .lamp_set_take    (lamp_set_take),
    .first_store      (first_store),
    .first_fetch      (first_fetch),
    .first_column     (first_column),
    .fifth_row_start  (fifth_row_start),
    .fifth_row_y      (fifth_row_y),
    .sixth_deliver    (sixth_deliver),
    .sixth_row_odd    (sixth_row_odd),
    .sixth_column     (sixth_column),
    .last_deliver     (last_deliver),
    .last_column      (last_column),
    .last_row         (last_row),
    .last_above_valid (last_above_valid),
    .last_frame_start (last_frame_start),
    .last_frame_end   (last_frame_end),
    .last_line_start  (last_line_start),
    .last_line_end    (last_line_end),
    .last_row_end     (last_row_end),
    .last_close       (last_close)
  );

  // line above
  logic [23:0] lpd_above;

  row_aligner u_row_aligner (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .store     (first_store),
    .fetch     (first_fetch),
    .column    (first_column),
    .lpd       (pair_lpd),
    .lpd_above (lpd_above)
  );

  // merge and classification, one lane per pixel of the pair
  logic [11:0] corrected_lpd [2];
  logic [19:0] scaled_spd [2];
  logic [19:0] merged [2];
  logic [1:0]  flagged;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    merge_lane u_merge_lane (
      .clk            (core_clk),
      .spd            (pair_spd[lane*12 +: 12]),
      .lpd            (lpd_above[lane*12 +: 12]),
      .black_lpd      (frame_config.black_lpd),
      .black_spd      (frame_config.black_spd),
      .exposure_ratio (frame_config.exposure_ratio),
      .knee_start     (frame_config.knee_start),
      .knee_shift     (frame_config.knee_shift),
      .corrected_lpd  (corrected_lpd[lane]),
      .scaled_spd     (scaled_spd[lane]),
      .merged         (merged[lane])
    );

    pixel_classifier u_pixel_classifier (
      .clk           (core_clk),
      .lpd           (lpd_above[lane*12 +: 12]),
      .corrected_lpd (corrected_lpd[lane]),
      .scaled_spd    (scaled_spd[lane]),
      .saturation    (frame_config.saturation),
      .pulse_shift   (frame_config.pulse_shift),
      .flagged       (flagged[lane])
    );
  end

  // binning
  binner u_binner (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .half_width       (frame_config.width[10:1]),
    .blob_threshold   (frame_config.blob_threshold),
    .ahead_deliver    (sixth_deliver),
    .ahead_odd        (sixth_row_odd),
    .ahead_column     (sixth_column),
    .pair_deliver     (last_deliver),
    .pair_column      (last_column),
    .pair_row         (last_row),
    .pair_above_valid (last_above_valid),
    .pair_row_end     (last_row_end),
    .pair_close       (last_close),
    .merged_left      (merged[0]),
    .merged_right     (merged[1]),
    .flagged_left     (flagged[0]),
    .flagged_right    (flagged[1]),
    .bin_valid        (bin_valid),
    .bin_x            (bin_x),
    .bin_y            (bin_y),
    .bin_sum          (bin_sum),
    .bin_fg           (bin_fg),
    .bin_last_col     (bin_last_col),
    .bin_row_end      (bin_row_end),
    .frame_close      (frame_close)
  );

  // lamp bit
  logic lamp;

  lamp_marker u_lamp_marker (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .set_take  (lamp_set_take),
    .set_expired (lamp_set_expired),
    .set_valid (lamp_set_valid),
    .set_boxes (lamp_set_boxes),
    .row_start (fifth_row_start),
    .row_y     (fifth_row_y),
    .column    (sixth_column),
    .lamp      (lamp)
  );

  // output buffer
  pixel_output u_pixel_output (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .credit_take      (credit_take),
    .credit_available (credit_available),
    .pair_valid       (last_deliver),
    .pair_data        ({merged[1], merged[0]}),
    .pair_lamp        (lamp),
    .pair_frame_start (last_frame_start),
    .pair_frame_end   (last_frame_end),
    .pair_line_start  (last_line_start),
    .pair_line_end    (last_line_end),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_frame_start  (pix_frame_start),
    .pix_frame_end    (pix_frame_end),
    .pix_line_start   (pix_line_start),
    .pix_line_end     (pix_line_end),
    .pix_data         (pix_data),
    .pix_lamp         (pix_lamp)
  );

endmodule
