`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 13.333;
  localparam realtime SNS_PERIOD = 26.936;
  localparam int STIM_WORDS = 4096;
  localparam int SUMMARY_TIMEOUT = 100000;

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
  logic        desc_ready = 1'b1;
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
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // clocks, sns_clk out of phase with core_clk
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #(SNS_PERIOD / 2.0) sns_clk = ~sns_clk;
  end

  // control outputs
  bit checking = 1'b0;
  int pairs = 0;
  int blobs = 0;
  int summaries = 0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(pix_valid)) names = {names, " pix_valid"};
    if ($isunknown(pix_frame_start)) names = {names, " pix_frame_start"};
    if ($isunknown(pix_frame_end)) names = {names, " pix_frame_end"};
    if ($isunknown(pix_line_start)) names = {names, " pix_line_start"};
    if ($isunknown(pix_line_end)) names = {names, " pix_line_end"};
    if (pix_valid === 1'b1 && $isunknown(pix_lamp)) names = {names, " pix_lamp"};
    if (pix_valid === 1'b1 && $isunknown(pix_data)) names = {names, " pix_data"};
    if ($isunknown(desc_valid)) names = {names, " desc_valid"};
    if (desc_valid === 1'b1 && $isunknown(desc_data)) names = {names, " desc_data"};
    return names;
  endfunction

  always @(negedge core_clk) begin
    string names;
    if (checking) begin
      names = unknown_outputs();
      if (names != "") $fatal(1, "xcheck: unknown at %0.3f ns:%s", $realtime, names);
    end
  end

  always @(posedge core_clk) begin
    if (checking && pix_valid && pix_ready) pairs++;
    if (checking && desc_valid && desc_ready) begin
      if (desc_data[63]) summaries++;
      else blobs++;
    end
  end

  // sensor stream
  logic [119:0] stim [STIM_WORDS];

  task automatic play_first_frame(string path);
    int starts = 0;

    stim = '{default: '1};
    $readmemh(path, stim);
    @(negedge sns_clk);
    for (int word = 0; word < STIM_WORDS && stim[word] !== '1; word++) begin
      if (stim[word][102]) starts++;
      if (starts == 2) break;
      if (stim[word][119:104] != 0) begin
        {sns_valid, sns_config, sns_frame_start, sns_frame_end, sns_line_start, sns_line_end} = '0;
        repeat (stim[word][119:104]) @(negedge sns_clk);
      end
      {sns_valid, sns_config, sns_frame_start, sns_frame_end, sns_line_start, sns_line_end} = {1'b1, stim[word][103:99]};
      sns_lpd = stim[word][95:48];
      sns_spd = stim[word][47:0];
      @(negedge sns_clk);
    end
    {sns_valid, sns_config, sns_frame_start, sns_frame_end, sns_line_start, sns_line_end} = '0;
    if (starts == 0) $fatal(1, "xcheck: %s holds no frame", path);
  endtask

  // Both resets are asserted together at power-up and released apart, off
  // either clock edge. Checks start with the assertion, since the reset
  // values must already be known while the synchronizers hold the domains.
  initial begin
    string path;
    int    waited;

    if (!$value$plusargs("stim=%s", path)) $fatal(1, "xcheck: no +stim=FILE given");

    #1.0;
    core_rst_n = 1'b0;
    sns_rst_n = 1'b0;
    @(negedge core_clk);
    checking = 1'b1;
    repeat (4) @(posedge sns_clk);
    #5.1;
    sns_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #2.3;
    core_rst_n = 1'b1;
    repeat (8) @(posedge sns_clk);

    play_first_frame(path);

    waited = 0;
    while (summaries == 0 && waited < SUMMARY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (summaries == 0) $fatal(1, "xcheck: no frame summary within %0d cycles", SUMMARY_TIMEOUT);
    repeat (16) @(posedge core_clk);
    if (pairs == 0 || blobs == 0) $fatal(1, "xcheck: the frame delivered %0d pairs and %0d descriptors", pairs, blobs);

    $display("xcheck: %0d pairs, %0d blob descriptors and %0d summary, last at %0.3f ns", pairs, blobs, summaries, $realtime);
    $display("xcheck PASSED: no unknown control output after reset");
    $finish;
  end

endmodule
