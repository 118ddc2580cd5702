module pixel_classifier (
  input  logic        clk,
  input  logic [11:0] lpd,
  input  logic [11:0] corrected_lpd,
  input  logic [19:0] scaled_spd,
  input  logic [11:0] saturation,
  input  logic [3:0]  pulse_shift,
  output logic        flagged
);

  logic saturated;
  logic pulsed;
  logic flag_s5;
  logic flag_s6;

  always_ff @(posedge clk) begin
    saturated <= lpd >= saturation;
  end

  assign pulsed = ~saturated & ((scaled_spd >> pulse_shift) > 20'(corrected_lpd));

  // delay to the binning stage
  always_ff @(posedge clk) begin
    flag_s5 <= saturated | pulsed;
    flag_s6 <= flag_s5;
    flagged <= flag_s6;
  end

endmodule
