package lamp_bench_pkg;

  // register addresses
  localparam int REG_FRAME_WIDTH = 8'h00;
  localparam int REG_FRAME_HEIGHT = 8'h01;
  localparam int REG_BLACK_LEVEL = 8'h02;
  localparam int REG_EXPOSURE_RATIO = 8'h03;
  localparam int REG_KNEE = 8'h04;
  localparam int REG_SATURATION = 8'h05;
  localparam int REG_PULSE_SHIFT = 8'h06;
  localparam int REG_BLOB_THRESHOLD = 8'h07;
  localparam int REG_TRACKING = 8'h08;

  // labels and tracks
  localparam int BLOB_CAPACITY = 96;
  localparam int MISS_LIMIT = 8;
  localparam int REPLACED_LIMIT = 31;

  // port 0 of the SRAM models by macro size: writes taken at a rising edge, write requests standing now
  localparam int MACRO_8X1024 = 0;
  localparam int MACRO_32X512 = 1;
  localparam int MACRO_32X256 = 2;
  int sram_writes [3] = '{0, 0, 0};
  int sram_requests [3] = '{0, 0, 0};

  // read requests standing now at port 1 of the 32x256 macros (C0 and C1, the blob table)
  int blob_table_reads = 0;

  typedef struct {
    int width;
    int height;
    int black_lpd;
    int black_spd;
    int exposure_ratio;
    int knee_start;
    int knee_shift;
    int saturation;
    int pulse_shift;
    int blob_threshold;
    int match_margin;
    int alternation_step;
    int alternation_count;
  } settings_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.width = 1920;
    settings.height = 1080;
    settings.black_lpd = 64;
    settings.black_spd = 64;
    settings.exposure_ratio = 'h100;
    settings.knee_start = 3072;
    settings.knee_shift = 8;
    settings.saturation = 4032;
    settings.pulse_shift = 2;
    settings.blob_threshold = 65536;
    settings.match_margin = 4;
    settings.alternation_step = 64;
    settings.alternation_count = 4;
    return settings;
  endfunction

  // one configuration write, with the register's own bit ranges
  function automatic settings_t write_register(settings_t settings, int address, int data);
    case (address)
      REG_FRAME_WIDTH: settings.width = data & 'h7ff;
      REG_FRAME_HEIGHT: settings.height = data & 'h7ff;
      REG_BLACK_LEVEL: begin
        settings.black_lpd = data & 'hfff;
        settings.black_spd = (data >> 12) & 'hfff;
      end
      REG_EXPOSURE_RATIO: settings.exposure_ratio = data & 'hfff;
      REG_KNEE: begin
        settings.knee_start = data & 'hfff;
        settings.knee_shift = (data >> 12) & 'hf;
      end
      REG_SATURATION: settings.saturation = data & 'hfff;
      REG_PULSE_SHIFT: settings.pulse_shift = data & 'hf;
      REG_BLOB_THRESHOLD: settings.blob_threshold = data & 'h3fffff;
      REG_TRACKING: begin
        settings.match_margin = data & 'hff;
        settings.alternation_step = (data >> 8) & 'h3ff;
        settings.alternation_count = (data >> 18) & 'h7;
      end
      default: ;
    endcase
    return settings;
  endfunction

  function automatic bit same_settings(settings_t one, settings_t other);
    return one.width == other.width && one.height == other.height && one.black_lpd == other.black_lpd
        && one.black_spd == other.black_spd && one.exposure_ratio == other.exposure_ratio
        && one.knee_start == other.knee_start && one.knee_shift == other.knee_shift
        && one.saturation == other.saturation && one.pulse_shift == other.pulse_shift
        && one.blob_threshold == other.blob_threshold && one.match_margin == other.match_margin
        && one.alternation_step == other.alternation_step && one.alternation_count == other.alternation_count;
  endfunction

  function automatic int merge_pixel(settings_t settings, int lpd, int spd);
    longint t;
    longint u;
    longint s;
    longint span;
    longint a;
    int w;
    t = (lpd > settings.black_lpd) ? lpd - settings.black_lpd : 0;
    u = (spd > settings.black_spd) ? spd - settings.black_spd : 0;
    s = (u * settings.exposure_ratio) >> 4;
    w = (settings.knee_shift > 8) ? 8 : settings.knee_shift;
    span = longint'(1) << w;
    a = (t > settings.knee_start) ? t - settings.knee_start : 0;
    if (a > span) begin
      a = span;
    end
    return int'((t * (span - a) + s * a) >> w);
  endfunction

  function automatic int peak_code(int sum);
    int n;
    int e;
    if (sum < 64) begin
      return 0;
    end
    n = 0;
    while ((sum >> (n + 1)) != 0) begin
      n++;
    end
    e = n - 6;
    return (e << 6) | ((sum >> e) - 64);
  endfunction

  function automatic int area_code(int area);
    int length;
    length = 0;
    while ((area >> length) != 0) begin
      length++;
    end
    return length;
  endfunction

  // summary fields
  function automatic int summary_frame(logic [63:0] word);
    return int'(word[62:47]);
  endfunction

  function automatic int summary_live(logic [63:0] word);
    return int'(word[46:39]);
  endfunction

  function automatic int summary_dropped(logic [63:0] word);
    return int'(word[14:7]);
  endfunction

  function automatic int summary_replaced(logic [63:0] word);
    return int'(word[4:0]);
  endfunction

  function automatic int saturated_replaced(int count);
    return (count > REPLACED_LIMIT) ? REPLACED_LIMIT : count;
  endfunction

  localparam logic [63:0] FIELD_LIVE = 64'h0000_7f80_0000_0000;
  localparam logic [63:0] FIELD_UNLABELED = 64'h0000_007f_8000_0000;
  localparam logic [63:0] FIELD_LAMPS = 64'h0000_0000_7f80_0000;
  localparam logic [63:0] FIELD_UNMARKED = 64'h0000_0000_007f_8000;
  localparam logic [63:0] FIELD_DROPPED = 64'h0000_0000_0000_7f80;
  localparam logic [63:0] FIELD_FRAME = 64'h7fff_8000_0000_0000;
  localparam logic [63:0] FIELD_LAMP_TRACK = 64'h7f80_0000_0000_0000;
  localparam logic [63:0] FIELD_TRACK = 64'h3f80_0000_0000_0000;
  // pixel pair fields
  localparam logic [47:0] PAIR_ALL = 48'h3fff_ffff_ffff;
  localparam logic [47:0] PAIR_FRAME_END = 48'h1000_0000_0000;
  localparam logic [47:0] PAIR_LAMP = 48'h0300_0000_0000;


endpackage
