package lamp_pkg;

  // sizes
  localparam int LABEL_BITS = 7;
  localparam int COORD_BITS = 10;
  localparam int SUM_BITS = 22;
  localparam int CODE_BITS = 10;
  localparam int AREA_BITS = 14;
  localparam int LAMP_BOXES = 32;

  // labels and tracks, 96 to 128; set from the first synthesis
  localparam int BLOB_CAPACITY = 96;

  // bounding box as carried between units
  typedef struct packed {
    logic [COORD_BITS-1:0] x_min;
    logic [COORD_BITS-1:0] x_max;
    logic [COORD_BITS-1:0] y_min;
    logic [COORD_BITS-1:0] y_max;
  } box_t;

  // blob record, C0 holds bits 63..32 and C1 bits 31..0
  typedef struct packed {
    box_t                  box;
    logic [CODE_BITS-1:0]  peak;
    logic [AREA_BITS-1:0]  area;
  } record_t;

  // result of tracking, written over the area of a live blob's record
  typedef struct packed {
    logic [LABEL_BITS-1:0] track;
    logic                  lamp;
    logic [5:0]            area_code;
  } result_t;

  // track, B2 word k holds bits 32k+31..32k, history[0] is the newest code
  localparam int HISTORY_LENGTH = 8;
  localparam int MISS_LIMIT = 8;

  typedef struct packed {
    box_t                                       box;
    logic                                       lamp;
    logic [6:0]                                 misses;
    logic [HISTORY_LENGTH-1:0][CODE_BITS-1:0]   history;
  } track_t;

  // core copy of the configuration
  typedef struct packed {
    logic [10:0] width;
    logic [10:0] height;
    logic [11:0] black_lpd;
    logic [11:0] black_spd;
    logic [11:0] exposure_ratio;
    logic [11:0] knee_start;
    logic [3:0]  knee_shift;
    logic [11:0] saturation;
    logic [3:0]  pulse_shift;
    logic [21:0] blob_threshold;
    logic [7:0]  match_margin;
    logic [9:0]  alt_step;
    logic [2:0]  alt_count;
  } config_t;

  localparam config_t CONFIG_RESET = '{
    width:          11'd1920,
    height:         11'd1080,
    black_lpd:      12'd64,
    black_spd:      12'd64,
    exposure_ratio: 12'h100,
    knee_start:     12'd3072,
    knee_shift:     4'd8,
    saturation:     12'd4032,
    pulse_shift:    4'd2,
    blob_threshold: 22'd65536,
    match_margin:   8'd4,
    alt_step:       10'd64,
    alt_count:      3'd4
  };

  // floating peak code of a binned sum: (64 + m) << e, code 0 below 65
  function automatic logic [CODE_BITS-1:0] peak_code(input logic [SUM_BITS-1:0] sum);
    logic [3:0] exponent;
    logic [5:0] mantissa;
    exponent = 4'd0;
    for (int bit_index = 7; bit_index < SUM_BITS; bit_index++) begin
      if (sum[bit_index]) begin
        exponent = 4'(bit_index - 6);
      end
    end
    mantissa = 6'(sum >> exponent);
    if (sum < 22'd64) begin
      return '0;
    end
    return {exponent, mantissa};
  endfunction

  // number of significant bits of an area
  function automatic logic [4:0] area_code(input logic [AREA_BITS-1:0] area);
    logic [4:0] length;
    length = 5'd0;
    for (int bit_index = 0; bit_index < AREA_BITS; bit_index++) begin
      if (area[bit_index]) begin
        length = 5'(bit_index + 1);
      end
    end
    return length;
  endfunction

endpackage
