module config_regs (
  input  logic              sns_clk,
  input  logic              sns_reset_n,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic              beat_config,
  input  logic [7:0]        beat_address,
  input  logic [23:0]       beat_data,
  input  logic              start_written,
  output lamp_pkg::config_t active
);

  import lamp_pkg::*;

  localparam int REGISTERS = 9;

  // beats are taken from the edge after the reset is released
  logic beat_accept;

  always_ff @(posedge sns_clk or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      beat_accept <= 1'b0;
    end else begin
      beat_accept <= 1'b1;
    end
  end

  // Both sets are written on the falling edge of sns_clk, half a cycle after
  // the capture register launches the beat, for the same reason as the FIFO
  // entries: the capture clock is early, and the gated clocks are not.
  logic register_clk;

  clock_invert u_register_clock (
    .clk   (sns_clk),
    .clk_n (register_clk)
  );

  // address decode
  // The shadow gates stay open during reset, so that a simulator that sees no
  // reset edge still applies the reset values on the first clock.
  logic                 write_beat;
  logic [REGISTERS-1:0] write_hit;
  logic [REGISTERS-1:0] shadow_clk;
  logic                 active_clk;

  assign write_beat = beat_valid & beat_config & beat_accept;

  for (genvar address = 0; address < REGISTERS; address++) begin : g_shadow_gate
    assign write_hit[address] = write_beat & (beat_address == 8'(address));

    clock_gate u_shadow_gate (
      .clk         (register_clk),
      .enable      (write_hit[address] | ~sns_reset_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[address])
    );
  end

  // The active set loads on the falling edge at which the input FIFO writes
  // a beat that carries a frame start.
  clock_gate u_active_gate (
    .clk         (register_clk),
    .enable      (start_written),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // shadow set
  logic [10:0] shadow_width;
  logic [10:0] shadow_height;
  logic [11:0] shadow_black_lpd;
  logic [11:0] shadow_black_spd;
  logic [11:0] shadow_exposure_ratio;
  logic [11:0] shadow_knee_start;
  logic [3:0] shadow_knee_shift;
  logic [11:0] shadow_saturation;
  logic [3:0] shadow_pulse_shift;
  logic [21:0] shadow_blob_threshold;
  logic [7:0] shadow_match_margin;
  logic [9:0] shadow_alt_step;
  logic [2:0] shadow_alt_count;

  always_ff @(posedge shadow_clk[0] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_width <= CONFIG_RESET.width;
    end else begin
      shadow_width <= beat_data[10:0];
    end
  end

  always_ff @(posedge shadow_clk[1] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_height <= CONFIG_RESET.height;
    end else begin
      shadow_height <= beat_data[10:0];
    end
  end

  always_ff @(posedge shadow_clk[2] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_black_lpd <= CONFIG_RESET.black_lpd;
      shadow_black_spd <= CONFIG_RESET.black_spd;
    end else begin
      shadow_black_lpd <= beat_data[11:0];
      shadow_black_spd <= beat_data[23:12];
    end
  end

  always_ff @(posedge shadow_clk[3] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_exposure_ratio <= CONFIG_RESET.exposure_ratio;
    end else begin
      shadow_exposure_ratio <= beat_data[11:0];
    end
  end

  always_ff @(posedge shadow_clk[4] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_knee_start <= CONFIG_RESET.knee_start;
      shadow_knee_shift <= CONFIG_RESET.knee_shift;
    end else begin
      shadow_knee_start <= beat_data[11:0];
      shadow_knee_shift <= beat_data[15:12];
    end
  end

  always_ff @(posedge shadow_clk[5] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_saturation <= CONFIG_RESET.saturation;
    end else begin
      shadow_saturation <= beat_data[11:0];
    end
  end

  always_ff @(posedge shadow_clk[6] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_pulse_shift <= CONFIG_RESET.pulse_shift;
    end else begin
      shadow_pulse_shift <= beat_data[3:0];
    end
  end

  always_ff @(posedge shadow_clk[7] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_blob_threshold <= CONFIG_RESET.blob_threshold;
    end else begin
      shadow_blob_threshold <= beat_data[21:0];
    end
  end

  always_ff @(posedge shadow_clk[8] or negedge sns_reset_n) begin
    if (!sns_reset_n) begin
      shadow_match_margin <= CONFIG_RESET.match_margin;
      shadow_alt_step <= CONFIG_RESET.alt_step;
      shadow_alt_count <= CONFIG_RESET.alt_count;
    end else begin
      shadow_match_margin <= beat_data[7:0];
      shadow_alt_step <= beat_data[17:8];
      shadow_alt_count <= beat_data[20:18];
    end
  end

  config_t shadow;

  assign shadow = '{
    width: shadow_width,
    height: shadow_height,
    black_lpd: shadow_black_lpd,
    black_spd: shadow_black_spd,
    exposure_ratio: shadow_exposure_ratio,
    knee_start: shadow_knee_start,
    knee_shift: shadow_knee_shift,
    saturation: shadow_saturation,
    pulse_shift: shadow_pulse_shift,
    blob_threshold: shadow_blob_threshold,
    match_margin: shadow_match_margin,
    alt_step: shadow_alt_step,
    alt_count: shadow_alt_count
  };

  // active set, copied as each frame-start entry is written
  // It has no reset, because the core may be copying it when the sensor reset
  // comes. The core takes the reset values instead for a frame that opens
  // on an entry written before that reset.
  always_ff @(posedge active_clk) begin
    active <= shadow;
  end

endmodule
