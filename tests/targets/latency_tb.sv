`timescale 1ns / 1ps

module latency_tb;

  localparam realtime CORE_PERIOD = 13.333;
  localparam realtime SNS_PERIOD = 26.936;
  localparam int LATENCY_LIMIT = 10;
  localparam int WIDTH = 1920;
  localparam int HEIGHT = 16;
  localparam int FRAMES = 2;
  localparam int LINE_BLANK = 70;
  localparam int FRAME_BLANK = 3100;
  localparam int EXPECTED_PAIRS = FRAMES * HEIGHT * WIDTH / 2;
  localparam int MINIMUM_MEASURED = 10000;
  localparam int ERRORS_SHOWN = 8;
  localparam int DRAIN_TIMEOUT = 20000;

  logic        core_clk = 1'b0;
  logic        sns_clk = 1'b0;
  logic        core_rst_n;
  logic        sns_rst_n;
  logic        sns_valid = 1'b0;
  logic        sns_frame_start = 1'b0;
  logic        sns_frame_end = 1'b0;
  logic        sns_line_start = 1'b0;
  logic        sns_line_end = 1'b0;
  logic        sns_config = 1'b0;
  logic [47:0] sns_lpd = '0;
  logic [47:0] sns_spd = '0;
  logic        pix_valid;
  logic        pix_ready = 1'b1;
  logic        pix_frame_start;
  logic        pix_frame_end;
  logic        pix_line_start;
  logic        pix_line_end;
  logic [39:0] pix_data;
  logic [1:0]  pix_lamp;
  logic        desc_valid;
  logic [63:0] desc_data;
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
    .desc_ready      (1'b1),
    .desc_data       (desc_data),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(SNS_PERIOD / 2.0) sns_clk = ~sns_clk;
  end

  // pix_ready high for long stretches, low for 1 to 8 cycles
  // Stretches of at least 400 cycles keep the ready-low cycles of a line
  // within the stall budget of 24, so that no beat is lost.
  bit running = 1'b0;
  int ready_left = 400;
  int stalls = 0;

  always @(posedge core_clk) begin
    if (running) begin
      if (ready_left > 0) begin
        ready_left <= ready_left - 1;
      end else if (pix_ready) begin
        pix_ready <= 1'b0;
        ready_left <= $urandom_range(0, 7);
        stalls <= stalls + 1;
      end else begin
        pix_ready <= 1'b1;
        ready_left <= $urandom_range(400, 800);
      end
    end
  end

  // pairs from the FIFO take to the pixel port
  // credit_take marks a pair that leaves the FIFO for the output. Pairs of a
  // frame's first sensor line also leave the FIFO, but only into the row
  // aligner, and never reach the port.
  typedef struct {
    int unsigned taken;
    bit          ready_since;
  } exit_t;

  exit_t       exits [$];
  int unsigned cycle = 0;
  int          handed = 0;
  int          measured = 0;
  int          late = 0;
  int          worst = 0;
  int          unmatched = 0;

  always @(posedge core_clk) begin
    exit_t pair;
    int    latency;

    cycle++;

    if (!pix_ready) begin
      foreach (exits[index]) exits[index].ready_since = 1'b0;
    end

    if (dut.u_pixel_path.credit_take) begin
      exits.push_back('{taken: cycle, ready_since: pix_ready});
    end

    if (pix_valid && pix_ready) begin
      handed++;
      if (exits.size() == 0) begin
        unmatched++;
        $error("latency: pair %0d handed over with no FIFO exit before it", handed);
      end else begin
        pair = exits.pop_front();
        if (pair.ready_since) begin
          latency = int'(cycle - pair.taken);
          measured++;
          if (latency > worst) worst = latency;
          if (latency > LATENCY_LIMIT) begin
            late++;
            if (late <= ERRORS_SHOWN) begin
              $error("latency: pair %0d took %0d cycles from the FIFO to the pixel port, over %0d", handed, latency, LATENCY_LIMIT);
            end
          end
        end
      end
    end
  end

  // sensor stream
  task automatic send_beat(bit config_beat, bit [3:0] flags, logic [47:0] lpd, logic [47:0] spd);
    sns_valid = 1'b1;
    sns_config = config_beat;
    {sns_frame_start, sns_frame_end, sns_line_start, sns_line_end} = flags;
    sns_lpd = lpd;
    sns_spd = spd;
    @(negedge sns_clk);
    {sns_valid, sns_config, sns_frame_start, sns_frame_end, sns_line_start, sns_line_end} = '0;
  endtask

  // Pixels stay below the blob threshold, and the SPD samples at 0 are never
  // pulsed, so the blob path stays idle and every frame is tracked at once.
  task automatic send_frame();
    int          beats = WIDTH / 4;
    logic [47:0] lpd;

    for (int line = 0; line <= HEIGHT; line++) begin
      for (int beat = 0; beat < beats; beat++) begin
        for (int pixel = 0; pixel < 4; pixel++) lpd[pixel*12 +: 12] = 12'($urandom_range(0, 1023));
        send_beat(1'b0, {line == 0 && beat == 0, line == HEIGHT && beat == beats - 1, beat == 0, beat == beats - 1}, lpd, '0);
      end
      repeat (LINE_BLANK) @(negedge sns_clk);
    end
  endtask

  initial begin
    int waited;

    #1.0;
    core_rst_n = 1'b0;
    sns_rst_n = 1'b0;
    repeat (4) @(posedge sns_clk);
    #5.1;
    sns_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.3;
    core_rst_n = 1'b1;
    repeat (8) @(negedge sns_clk);

    send_beat(1'b1, 4'b0000, 48'h01, 48'(HEIGHT));
    send_beat(1'b1, 4'b0000, 48'h00, 48'(WIDTH));
    repeat (16) @(negedge sns_clk);
    @(posedge core_clk);
    running <= 1'b1;

    for (int frame = 0; frame < FRAMES; frame++) begin
      send_frame();
      repeat (FRAME_BLANK) @(negedge sns_clk);
    end

    waited = 0;
    while (handed < EXPECTED_PAIRS && waited < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    running <= 1'b0;
    pix_ready <= 1'b1;
    repeat (64) @(posedge core_clk);

    $display("latency: worst %0d cycles over %0d pairs", worst, measured);
    $display("latency: %0d pairs handed over of %0d, %0d stalls of pix_ready", handed, EXPECTED_PAIRS, stalls);

    if (late > 0) $error("latency FAILED: %0d pairs over %0d cycles", late, LATENCY_LIMIT);
    if (handed != EXPECTED_PAIRS || exits.size() != 0 || unmatched != 0) begin
      $error("latency FAILED: %0d pairs handed over, %0d expected, %0d taken and not handed over", handed, EXPECTED_PAIRS, exits.size());
    end
    if (measured < MINIMUM_MEASURED) $error("latency FAILED: %0d pairs measured, at least %0d needed", measured, MINIMUM_MEASURED);
    if (stalls == 0) $error("latency FAILED: pix_ready was never low");
    if (late == 0 && handed == EXPECTED_PAIRS && exits.size() == 0 && unmatched == 0 && measured >= MINIMUM_MEASURED && stalls > 0) begin
      $display("latency PASSED");
    end
    $finish;
  end

endmodule
