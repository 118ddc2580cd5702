module lamp_detector (
  input  logic        core_clk,
  input  logic        sns_clk,
  input  logic        core_rst_n,
  input  logic        sns_rst_n,

  // sensor stream
  input  logic        sns_valid,
  input  logic        sns_frame_start,
  input  logic        sns_frame_end,
  input  logic        sns_line_start,
  input  logic        sns_line_end,
  input  logic        sns_config,
  input  logic [47:0] sns_lpd,
  input  logic [47:0] sns_spd,

  // pixel stream
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        pix_frame_start,
  output logic        pix_frame_end,
  output logic        pix_line_start,
  output logic        pix_line_end,
  output logic [39:0] pix_data,
  output logic [1:0]  pix_lamp,

  // descriptors
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import lamp_pkg::*;

  logic core_reset_n;
  logic sns_reset_n;

  lamp_pkg::config_t frame_config;
  logic        frame_open;
  logic        frame_close;
  logic        frame_broken;
  logic        frame_overflow;
  logic        bin_valid;
  logic [9:0]  bin_x;
  logic [9:0]  bin_y;
  logic [21:0] bin_sum;
  logic        bin_fg;
  logic        bin_last_col;
  logic        bin_row_end;
  logic        lamp_set_ready;
  logic        lamp_set_take;
  logic        lamp_set_expired;
  logic [LAMP_BOXES-1:0]       lamp_set_valid;
  logic [LAMP_BOXES*40-1:0]    lamp_set_boxes;

  logic        pixel_valid;
  logic        descriptor_valid;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_sns_reset_sync (
    .clk       (sns_clk),
    .rst_in_n  (sns_rst_n),
    .test_mode (test_mode),
    .rst_out_n (sns_reset_n)
  );

  pixel_path u_pixel_path (
    .core_clk        (core_clk),
    .sns_clk         (sns_clk),
    .core_reset_n    (core_reset_n),
    .sns_reset_n     (sns_reset_n),
    .sns_rst_n       (sns_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .sns_valid       (sns_valid),
    .sns_frame_start (sns_frame_start),
    .sns_frame_end   (sns_frame_end),
    .sns_line_start  (sns_line_start),
    .sns_line_end    (sns_line_end),
    .sns_config      (sns_config),
    .sns_lpd         (sns_lpd),
    .sns_spd         (sns_spd),
    .pix_valid       (pixel_valid),
    .pix_ready       (pix_ready),
    .pix_frame_start (pix_frame_start),
    .pix_frame_end   (pix_frame_end),
    .pix_line_start  (pix_line_start),
    .pix_line_end    (pix_line_end),
    .pix_data        (pix_data),
    .pix_lamp        (pix_lamp),
    .frame_config    (frame_config),
    .frame_open      (frame_open),
    .frame_close     (frame_close),
    .frame_broken    (frame_broken),
    .frame_overflow  (frame_overflow),
    .bin_valid       (bin_valid),
    .bin_x           (bin_x),
    .bin_y           (bin_y),
    .bin_sum         (bin_sum),
    .bin_fg          (bin_fg),
    .bin_last_col    (bin_last_col),
    .bin_row_end     (bin_row_end),
    .lamp_set_ready  (lamp_set_ready),
    .lamp_set_valid  (lamp_set_valid),
    .lamp_set_boxes  (lamp_set_boxes),
    .lamp_set_take   (lamp_set_take),
    .lamp_set_expired (lamp_set_expired)
  );

  blob_path u_blob_path (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .frame_config    (frame_config),
    .frame_open      (frame_open),
    .frame_close     (frame_close),
    .frame_broken    (frame_broken),
    .frame_overflow  (frame_overflow),
    .bin_valid       (bin_valid),
    .bin_x           (bin_x),
    .bin_y           (bin_y),
    .bin_sum         (bin_sum),
    .bin_fg          (bin_fg),
    .bin_last_col    (bin_last_col),
    .bin_row_end     (bin_row_end),
    .lamp_set_ready  (lamp_set_ready),
    .lamp_set_valid  (lamp_set_valid),
    .lamp_set_boxes  (lamp_set_boxes),
    .lamp_set_take   (lamp_set_take),
    .lamp_set_expired (lamp_set_expired),
    .desc_valid      (descriptor_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data)
  );

  // valid outputs
  // The reset pin itself holds both valids low, so they are low from the
  // moment the reset is asserted, before the synchronizer or any flop acts.
  assign pix_valid = pixel_valid & core_rst_n;
  assign desc_valid = descriptor_valid & core_rst_n;

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
