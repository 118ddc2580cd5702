module merge_lane (
  input  logic        clk,
  input  logic [11:0] spd,
  input  logic [11:0] lpd,
  input  logic [11:0] black_lpd,
  input  logic [11:0] black_spd,
  input  logic [11:0] exposure_ratio,
  input  logic [11:0] knee_start,
  input  logic [3:0]  knee_shift,
  output logic [11:0] corrected_lpd,
  output logic [19:0] scaled_spd,
  output logic [19:0] merged
);

  // black level of the small photodiode
  logic [11:0] corrected_spd;

  always_ff @(posedge clk) begin
    corrected_spd <= (spd > black_spd) ? spd - black_spd : 12'd0;
  end

  // exposure ratio, in two partial products
  // Dropping the low four bits of the low product before the sum is exact,
  // because the high product is a multiple of 64.
  logic [17:0] ratio_low;
  logic [13:0] ratio_low_product;
  logic [17:0] ratio_high_product;

  assign ratio_low = corrected_spd * exposure_ratio[5:0];

  always_ff @(posedge clk) begin
    ratio_low_product <= ratio_low[17:4];
    ratio_high_product <= corrected_spd * exposure_ratio[11:6];
  end

  // scaled small photodiode and black level of the large one
  always_ff @(posedge clk) begin
    scaled_spd <= {ratio_high_product, 2'd0} + 20'(ratio_low_product);
    corrected_lpd <= (lpd > black_lpd) ? lpd - black_lpd : 12'd0;
  end

  // blend weight
  // The weight is taken as a fraction of 256 (a << (8 - w)), so the blend
  // needs no shift by w after the multiply.
  logic [3:0]         blend_shift;
  logic signed [12:0] knee_excess;
  logic [11:0]        excess;
  logic [8:0]         weight_next;
  logic signed [20:0] difference;
  logic [8:0]         weight;
  logic [11:0]        base_s5;

  assign blend_shift = (knee_shift > 4'd8) ? 4'd8 : knee_shift;
  assign knee_excess = signed'({1'b0, corrected_lpd}) - signed'({1'b0, knee_start});
  assign excess = knee_excess[11:0];

  always_comb begin
    if (knee_excess <= 13'sd0) begin
      weight_next = 9'd0;
    end else if ((excess >> blend_shift) != 12'd0) begin
      weight_next = 9'd256;
    end else begin
      weight_next = 9'(excess << (4'd8 - blend_shift));
    end
  end

  always_ff @(posedge clk) begin
    difference <= signed'({1'b0, scaled_spd}) - signed'({9'd0, corrected_lpd});
    weight <= weight_next;
    base_s5 <= corrected_lpd;
  end

  // blend, in two partial products
  logic signed [25:0] blend_low_product;
  logic signed [26:0] blend_high_product;
  logic [11:0]        base_s6;

  always_ff @(posedge clk) begin
    blend_low_product <= difference * signed'({1'b0, weight[3:0]});
    blend_high_product <= difference * signed'({1'b0, weight[8:4]});
    base_s6 <= base_s5;
  end

  // merged value: base + floor(difference * weight / 256)
  logic signed [29:0] blend_total;

  assign blend_total = signed'({10'd0, base_s6, 8'd0}) + 30'(blend_low_product) + (30'(blend_high_product) <<< 4);

  always_ff @(posedge clk) begin
    merged <= blend_total[27:8];
  end

endmodule
