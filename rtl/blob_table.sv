module blob_table
  import lamp_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,

  // labeling, served in the cycle it asks
  input  logic    label_valid,
  input  logic    label_fresh,
  input  logic [7:0] label_address,
  input  record_t label_record,

  // a new label's first record, still being gathered
  input  logic    fresh_pending,
  input  logic [7:0] fresh_address,

  // folds
  input  logic    fold_update_request,
  input  logic [7:0] fold_update_address,
  input  record_t fold_update_record,
  output logic    fold_update_grant,
  input  logic    fold_read_request,
  input  logic [7:0] fold_read_address,
  output logic    fold_read_grant,

  // tracking: reads, and results written over the area
  input  logic    track_request,
  input  logic    track_result,
  input  logic    track_first,
  input  logic [7:0] track_address,
  input  result_t track_value,
  output logic    track_grant,

  // descriptor reads
  input  logic    descriptor_read_request,
  input  logic [7:0] descriptor_read_address,
  output logic    descriptor_read_grant,

  // read results, three cycles after the grant
  output logic    fold_read_done,
  output logic    track_read_done,
  output logic    descriptor_read_done,
  output record_t read_record
);

  typedef enum logic [1:0] {
    CLIENT_FOLD,
    CLIENT_TRACK,
    CLIENT_DESCRIPTOR
  } client_t;

  typedef struct packed {
    logic    write;
    logic    fresh;
    logic    result;
    logic    first;
    client_t client;
    logic [7:0] address;
    record_t record;
  } operation_t;

  typedef struct packed {
    logic [7:0] address;
    record_t record;
  } written_t;

  function automatic record_t combined(input record_t base, input record_t addition);
    record_t result;
    logic [AREA_BITS:0] area_sum;
    result.box.x_min = (addition.box.x_min < base.box.x_min) ? addition.box.x_min : base.box.x_min;
    result.box.x_max = (addition.box.x_max > base.box.x_max) ? addition.box.x_max : base.box.x_max;
    result.box.y_min = (addition.box.y_min < base.box.y_min) ? addition.box.y_min : base.box.y_min;
    result.box.y_max = (addition.box.y_max > base.box.y_max) ? addition.box.y_max : base.box.y_max;
    result.peak = (addition.peak > base.peak) ? addition.peak : base.peak;
    area_sum = {1'b0, base.area} + {1'b0, addition.area};
    result.area = area_sum[AREA_BITS] ? {AREA_BITS{1'b1}} : area_sum[AREA_BITS-1:0];
    return result;
  endfunction

  logic       selected_valid;
  operation_t selected;
  logic       issue_valid;
  operation_t issue;
  logic       stage1_valid;
  operation_t stage1;
  logic       stage2_valid;
  operation_t stage2;
  logic       write_valid;
  written_t   write_stage;
  logic       written1_valid;
  written_t   written1;
  logic       written2_valid;
  written_t   written2;
  logic       read_enable;
  logic       read_returns;
  logic [31:0] upper_data;
  logic [31:0] lower_data;
  record_t    stored;
  record_t    base;
  result_t    new_result;
  record_t    written;

  // A new label's record is written fresh, without a read, once its run
  // ends. A fold that reached it first would combine into the record of the
  // label's earlier use and then be overwritten, so folds of that address
  // wait for the fresh write. Tracking and descriptor reads use the other bank.
  logic fold_update_ready;
  logic fold_read_ready;

  assign fold_update_ready = fold_update_request && !(fresh_pending && fold_update_address == fresh_address);
  assign fold_read_ready = fold_read_request && !(fresh_pending && fold_read_address == fresh_address);

  // port priority: labeling, fold updates, fold reads, tracking, descriptors
  always_comb begin
    fold_update_grant = 1'b0;
    fold_read_grant = 1'b0;
    track_grant = 1'b0;
    descriptor_read_grant = 1'b0;
    selected_valid = label_valid | fold_update_ready | fold_read_ready
                     | track_request | descriptor_read_request;
    selected = '0;
    if (label_valid) begin
      selected.write = 1'b1;
      selected.fresh = label_fresh;
      selected.address = label_address;
      selected.record = label_record;
    end else if (fold_update_ready) begin
      fold_update_grant = 1'b1;
      selected.write = 1'b1;
      selected.address = fold_update_address;
      selected.record = fold_update_record;
    end else if (fold_read_ready) begin
      fold_read_grant = 1'b1;
      selected.client = CLIENT_FOLD;
      selected.address = fold_read_address;
    end else if (track_request) begin
      track_grant = 1'b1;
      selected.result = track_result;
      selected.first = track_first;
      selected.client = CLIENT_TRACK;
      selected.address = track_address;
      selected.record.area = track_value;
    end else if (descriptor_read_request) begin
      descriptor_read_grant = 1'b1;
      selected.client = CLIENT_DESCRIPTOR;
      selected.address = descriptor_read_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      write_valid <= 1'b0;
      written1_valid <= 1'b0;
      written2_valid <= 1'b0;
    end else begin
      issue_valid <= selected_valid;
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      write_valid <= stage2_valid & (stage2.write | stage2.result);
      written1_valid <= write_valid;
      written2_valid <= written1_valid;
    end
  end

  // operation stages
  // The issue stage stays on the ungated clock, because the selection settles
  // too late in the cycle to drive a gate. An empty stage holds zeros, as the
  // selection gives none, so the later stages only have to move while an
  // operation is on its way. The core reset clears the issue stage, and the
  // gate stays open during reset, so the two edges before the reset's release
  // empty the later stages even after a pulse that holds no edge.
  logic stage_load;
  logic stage_clk;

  assign stage_load = issue_valid | stage1_valid | stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
    end else begin
      issue <= selected;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage1 <= issue;
    stage2 <= stage1;
  end

  stage_gate_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !stage_load |-> stage1 == issue && stage2 == stage1);

  // write stages
  always_ff @(posedge clk) begin
    write_stage.address <= stage2.address;
    write_stage.record <= written;
    written1 <= write_stage;
    written2 <= written1;
  end

  // a read of the address being written in the same cycle returns undefined
  // data, so it is skipped and the record comes from written2
  assign read_enable = issue_valid && !(issue.write && issue.fresh)
                       && !(write_valid && write_stage.address == issue.address);

  sram_32x256 u_c0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_stage.address),
    .write_data    (write_stage.record[63:32]),
    .read_enable   (read_enable),
    .read_address  (issue.address),
    .read_data     (upper_data)
  );

  sram_32x256 u_c1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_stage.address),
    .write_data    (write_stage.record[31:0]),
    .read_enable   (read_enable),
    .read_address  (issue.address),
    .read_data     (lower_data)
  );

  assign stored = {upper_data, lower_data};

  // forward the newest record still on its way into the table
  always_comb begin
    if (write_valid && write_stage.address == stage2.address) begin
      base = write_stage.record;
    end else if (written1_valid && written1.address == stage2.address) begin
      base = written1.record;
    end else if (written2_valid && written2.address == stage2.address) begin
      base = written2.record;
    end else begin
      base = stored;
    end
  end

  // a result keeps the box and the peak and replaces the area. The first
  // result turns the area into its code and later ones keep that code
  always_comb begin
    new_result = result_t'(stage2.record.area);
    new_result.area_code = stage2.first ? 6'(area_code(base.area)) : base.area[5:0];
    if (stage2.fresh) begin
      written = stage2.record;
    end else if (stage2.result) begin
      written = {base.box, base.peak, new_result};
    end else begin
      written = combined(base, stage2.record);
    end
  end

  assign read_record = base;
  assign read_returns = stage2_valid && !stage2.write && !stage2.result;
  assign fold_read_done = read_returns && stage2.client == CLIENT_FOLD;
  assign track_read_done = read_returns && stage2.client == CLIENT_TRACK;
  assign descriptor_read_done = read_returns && stage2.client == CLIENT_DESCRIPTOR;

endmodule
