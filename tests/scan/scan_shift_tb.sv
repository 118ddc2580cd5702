`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam int CHECKED_BITS = 256;

  logic        core_clk = 1'b0;
  logic        sns_clk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        pix_valid;
  logic        pix_frame_start;
  logic        pix_frame_end;
  logic        pix_line_start;
  logic        pix_line_end;
  logic [39:0] pix_data;
  logic [1:0]  pix_lamp;
  logic        desc_valid;
  logic [63:0] desc_data;

  lamp_detector dut (
    .core_clk        (core_clk),
    .sns_clk         (sns_clk),
    .core_rst_n      (1'b1),
    .sns_rst_n       (1'b1),
    .sns_valid       (1'b0),
    .sns_frame_start (1'b0),
    .sns_frame_end   (1'b0),
    .sns_line_start  (1'b0),
    .sns_line_end    (1'b0),
    .sns_config      (1'b0),
    .sns_lpd         (48'd0),
    .sns_spd         (48'd0),
    .pix_valid       (pix_valid),
    .pix_ready       (1'b0),
    .pix_frame_start (pix_frame_start),
    .pix_frame_end   (pix_frame_end),
    .pix_line_start  (pix_line_start),
    .pix_line_end    (pix_line_end),
    .pix_data        (pix_data),
    .pix_lamp        (pix_lamp),
    .desc_valid      (desc_valid),
    .desc_ready      (1'b0),
    .desc_data       (desc_data),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // both shift clocks in phase
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) sns_clk = ~sns_clk;

  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  sent [CHAINS][$];
  int  errors [CHAINS];
  int  checked [CHAINS];

  task automatic read_lengths();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    inverts;
    int    count;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot read %s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, inverts) == 3) begin
      if (chain != count || flops < 1) $fatal(1, "scan: bad line for chain %0d in %s", count, path);
      length[chain] = flops;
      inverted[chain] = inverts != 0;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "scan: %s gives %0d chains, not %0d", path, count, CHAINS);
  endtask

  initial begin
    int unsigned lfsr [CHAINS];
    int          longest;
    int          failed;

    read_lengths();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
    end

    // Each cycle drives a new bit at the falling edge and compares scan_out
    // just before the rising edge. The bit driven in cycle k must leave
    // chain i in cycle k + length[i]; the flops start unknown, so earlier
    // cycles are not compared.
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end

      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) continue;
        expected = sent[chain][cycle - length[chain]] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 4) begin
            $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < CHECKED_BITS) failed++;
    end
    if (failed != 0) $fatal(1, "scan shift FAILED: %0d of %0d chains", failed, CHAINS);
    $display("scan shift PASSED: %0d chains", CHAINS);
    $finish;
  end

endmodule
