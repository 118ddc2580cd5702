module labeler
  import lamp_pkg::*;
#(
  parameter int CAPACITY = 128
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // binned stream
  input  logic                  frame_open,
  input  logic                  bin_valid,
  input  logic [COORD_BITS-1:0] bin_x,
  input  logic [COORD_BITS-1:0] bin_y,
  input  logic [SUM_BITS-1:0]   bin_sum,
  input  logic                  bin_fg,
  input  logic                  bin_row_end,

  // label state
  input  logic                  state_stale,
  input  logic                  state_clear,
  input  logic [CAPACITY-1:0]   fold_pending,
  input  logic [LABEL_BITS-1:0] lookup_label,
  output logic [LABEL_BITS-1:0] lookup_root,
  output logic [CAPACITY-1:0]   root_mask,
  output logic [7:0]            live_count,
  output logic [7:0]            unlabeled_count,

  // record updates, one for each run of a label
  output logic                  update_valid,
  output logic                  update_fresh,
  output logic [LABEL_BITS-1:0] update_label,
  output record_t               update_record,
  output logic                  update_fresh_pending,

  // merge decided in the cycle before
  output logic                  merge_valid,
  output logic [LABEL_BITS-1:0] merge_absorbed,
  output logic [LABEL_BITS-1:0] merge_survivor
);

  localparam int SLOTS = 5;
  localparam int LABELS = 1 << LABEL_BITS;

  typedef struct packed {
    logic                  valid;
    logic [LABEL_BITS-1:0] label;
  } neighbour_t;

  localparam neighbour_t BACKGROUND = '{valid: 1'b0, label: '0};

  function automatic neighbour_t corrected(
    input neighbour_t            value,
    input logic                  merged,
    input logic [LABEL_BITS-1:0] absorbed,
    input logic [LABEL_BITS-1:0] survivor
  );
    neighbour_t result;
    result = value;
    if (merged && value.label == absorbed) begin
      result.label = survivor;
    end
    return result;
  endfunction

  // label state
  logic [CAPACITY-1:0]                  absorbed_recent;
  logic [CAPACITY-1:0]                  absorbed_older;
  logic [CAPACITY-1:0][LABEL_BITS-1:0]  equivalence;
  logic [LABEL_BITS-1:0]                root_table [LABELS];
  logic [CAPACITY-1:0]                  free_mask;
  logic                                 free_found;
  logic [LABEL_BITS-1:0]                free_label;

  // row window
  neighbour_t [SLOTS-1:0]      slot;
  neighbour_t [SLOTS-1:0]      slot_next;
  logic [2:0]                  slot_count;
  logic [2:0]                  slot_base;
  neighbour_t                  north_west;
  neighbour_t                  west;
  logic [COORD_BITS-1:0]       row_width;
  logic [COORD_BITS-1:0]       above_width;
  logic [COORD_BITS-1:0]       fetch_column;
  logic [1:0]                  fetch_pending;
  logic [1:0]                  fetch_inside;
  logic [2:0]                  fetch_in_flight;
  logic                        fetch_issue;
  logic                        row_start;
  logic [7:0]                  above_data;
  neighbour_t                  arrival;

  // decision
  neighbour_t                  north;
  neighbour_t                  north_east;
  neighbour_t                  north_west_now;
  logic                        side_valid;
  logic [LABEL_BITS-1:0]       side_label;
  logic                        both_valid;
  logic                        side_smaller;
  logic [LABEL_BITS-1:0]       smaller;
  logic [LABEL_BITS-1:0]       larger;
  logic                        needs_label;
  logic                        labeled;
  logic                        allocate;
  logic                        merge;
  logic [LABEL_BITS-1:0]       label;

  // pixel update and the run it joins
  logic                        pixel_valid;
  logic                        pixel_fresh;
  logic [LABEL_BITS-1:0]       pixel_label;
  record_t                     pixel_record;
  logic                        run_valid;
  logic                        run_continues;

  // label row write
  logic                        row_write_enable;
  logic [COORD_BITS-1:0]       row_write_column;
  neighbour_t                  row_write_data;

  // masks
  logic [CAPACITY-1:0]         allocated_bit;
  logic [CAPACITY-1:0]         absorbed_bit;
  logic [CAPACITY-1:0]         freed;
  logic                        equivalence_enable;
  logic                        equivalence_clk;
  logic                        table_merge;
  logic                        mask_load;
  logic                        mask_clk;
  logic                        older_clk;
  logic [LABEL_BITS-1:0]       table_absorbed;
  logic [LABEL_BITS-1:0]       table_survivor;

  assign row_start = frame_open | bin_row_end;

  // free labels
  assign free_mask = ~(root_mask | absorbed_recent | absorbed_older) | {CAPACITY{state_stale}};

  lowest_set #(
    .WIDTH      (CAPACITY),
    .INDEX_BITS (LABEL_BITS)
  ) u_free_label (
    .bits  (free_mask),
    .found (free_found),
    .index (free_label)
  );

  always_comb begin
    for (int entry = 0; entry < LABELS; entry++) begin
      root_table[entry] = (entry < CAPACITY) ? equivalence[entry % CAPACITY] : '0;
    end
  end

  // label row reads
  assign fetch_in_flight = 3'(fetch_pending[0]) + 3'(fetch_pending[1]);
  assign fetch_issue = !row_start && (slot_count + fetch_in_flight < 3'(SLOTS));

  sram_8x1024 u_a3 (
    .clk           (clk),
    .write_enable  (row_write_enable),
    .write_address (row_write_column),
    .write_data    (row_write_data),
    .read_enable   (fetch_issue),
    .read_address  (fetch_column),
    .read_data     (above_data)
  );

  // translate the arriving label to its root
  always_comb begin
    arrival = BACKGROUND;
    if (above_data[7] && fetch_inside[1]) begin
      arrival.valid = 1'b1;
      arrival.label = root_table[above_data[LABEL_BITS-1:0]];
    end
    arrival = corrected(arrival, merge_valid, merge_absorbed, merge_survivor);
  end

  // root of a label to fold, read while rows stream
  assign lookup_root = corrected('{valid: 1'b1, label: root_table[lookup_label]},
                                 merge_valid, merge_absorbed, merge_survivor).label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= '0;
      fetch_column <= '0;
    end else if (row_start) begin
      fetch_pending <= '0;
      fetch_column <= '0;
    end else begin
      fetch_pending <= {fetch_pending[0], fetch_issue};
      if (fetch_issue) begin
        fetch_column <= fetch_column + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_inside <= {fetch_inside[0], fetch_column < above_width};
  end

  // neighbours of this pixel
  assign north = corrected(slot[0], merge_valid, merge_absorbed, merge_survivor);
  assign north_east = corrected(slot[1], merge_valid, merge_absorbed, merge_survivor);
  assign north_west_now = corrected(north_west, merge_valid, merge_absorbed, merge_survivor);

  // decision
  always_comb begin
    side_valid = west.valid | north_west_now.valid | north.valid;
    if (west.valid) begin
      side_label = west.label;
    end else if (north_west_now.valid) begin
      side_label = north_west_now.label;
    end else begin
      side_label = north.label;
    end

    both_valid = side_valid & north_east.valid;
    side_smaller = side_label < north_east.label;
    smaller = side_smaller ? side_label : north_east.label;
    larger = side_smaller ? north_east.label : side_label;

    needs_label = bin_fg & ~side_valid & ~north_east.valid;
    allocate = needs_label & free_found;
    labeled = bin_fg & ~(needs_label & ~free_found);
    merge = bin_fg & both_valid & (side_label != north_east.label);

    if (both_valid) begin
      label = smaller;
    end else if (side_valid) begin
      label = side_label;
    end else if (north_east.valid) begin
      label = north_east.label;
    end else begin
      label = free_label;
    end
  end

  // window shift and refill
  always_comb begin
    if (bin_valid) begin
      slot_base = (slot_count == 3'd0) ? 3'd0 : slot_count - 3'd1;
    end else begin
      slot_base = slot_count;
    end
    for (int index = 0; index < SLOTS; index++) begin
      if (!bin_valid) begin
        slot_next[index] = corrected(slot[index], merge_valid, merge_absorbed, merge_survivor);
      end else if (index + 1 < SLOTS) begin
        slot_next[index] = corrected(slot[index + 1], merge_valid, merge_absorbed, merge_survivor);
      end else begin
        slot_next[index] = BACKGROUND;
      end
      if (fetch_pending[1] && slot_base == 3'(index)) begin
        slot_next[index] = arrival;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      slot_count <= '0;
      north_west <= BACKGROUND;
      west <= BACKGROUND;
    end else if (row_start) begin
      slot <= '0;
      slot_count <= '0;
      north_west <= BACKGROUND;
      west <= BACKGROUND;
    end else begin
      slot <= slot_next;
      slot_count <= slot_base + 3'(fetch_pending[1] && slot_base < 3'(SLOTS));
      if (bin_valid) begin
        north_west <= north;
        west <= '{valid: labeled, label: label};
      end else begin
        north_west <= north_west_now;
      end
    end
  end

  // row widths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_width <= '0;
      above_width <= '0;
    end else if (frame_open) begin
      row_width <= '0;
      above_width <= '0;
    end else if (bin_row_end) begin
      row_width <= '0;
      above_width <= row_width;
    end else if (bin_valid) begin
      row_width <= row_width + 1'b1;
    end
  end

  // label row write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write_enable <= 1'b0;
    end else begin
      row_write_enable <= bin_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_write_column <= row_width;
    row_write_data <= '{valid: labeled, label: label};
  end

  // record update and merge
  // the table keeps its own copy of the merge, so that its 128 compares do
  // not load the register that the decision reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      merge_valid <= 1'b0;
      table_merge <= 1'b0;
    end else begin
      pixel_valid <= bin_valid & labeled;
      merge_valid <= bin_valid & merge;
      table_merge <= bin_valid & merge;
    end
  end

  always_ff @(posedge clk) begin
    pixel_label <= label;
    pixel_fresh <= allocate;
    pixel_record.box.x_min <= bin_x;
    pixel_record.box.x_max <= bin_x;
    pixel_record.box.y_min <= bin_y;
    pixel_record.box.y_max <= bin_y;
    pixel_record.peak <= peak_code(bin_sum);
    pixel_record.area <= AREA_BITS'(1);
    merge_absorbed <= larger;
    merge_survivor <= smaller;
    table_absorbed <= larger;
    table_survivor <= smaller;
  end

  // consecutive pixels of one label are gathered into one update, which
  // leaves the blob table's ports to the folds during long runs. A run
  // never holds more than 960 pixels, so its area cannot saturate
  assign run_continues = pixel_valid && run_valid && pixel_label == update_label;
  assign update_valid = run_valid && !run_continues;
  assign update_fresh_pending = run_valid && update_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
    end else if (!run_continues) begin
      run_valid <= pixel_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run_continues) begin
      update_record.box.x_max <= pixel_record.box.x_max;
      update_record.area <= update_record.area + 1'b1;
      if (pixel_record.peak > update_record.peak) begin
        update_record.peak <= pixel_record.peak;
      end
    end else begin
      update_label <= pixel_label;
      update_fresh <= pixel_fresh;
      update_record <= pixel_record;
    end
  end

  // allocation, absorption and recycling
  always_comb begin
    allocated_bit = (bin_valid && allocate) ? (CAPACITY'(1) << free_label) : '0;
    absorbed_bit = table_merge ? (CAPACITY'(1) << table_absorbed) : '0;
    freed = bin_row_end ? (absorbed_older & ~fold_pending) : '0;
  end

  // masks and counts
  // They change only on these events. A foreground pixel stands for an
  // allocation, which is decided too late to drive the gate. The gates stay
  // open during reset so that the reset values load on a clock.
  assign mask_load = state_clear | frame_open | table_merge | bin_row_end | (bin_valid & bin_fg);

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_mask <= '0;
      absorbed_recent <= '0;
    end else if (state_clear) begin
      root_mask <= allocated_bit;
      absorbed_recent <= '0;
    end else begin
      root_mask <= (root_mask & ~absorbed_bit) | allocated_bit;
      if (bin_row_end) begin
        absorbed_recent <= '0;
      end else begin
        absorbed_recent <= absorbed_recent | absorbed_bit;
      end
    end
  end

  mask_gate_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !mask_load |-> ((root_mask & ~absorbed_bit) | allocated_bit) == root_mask
                   && (absorbed_recent | absorbed_bit) == absorbed_recent
                   && live_count + 8'(bin_valid & allocate) - 8'(merge_valid) == live_count
                   && !(bin_valid && needs_label && !free_found && unlabeled_count != 8'hff));

  // labels absorbed in earlier rows
  clock_gate u_older_gate (
    .clk         (clk),
    .enable      (state_clear | bin_row_end | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  always_ff @(posedge older_clk or negedge rst_n) begin
    if (!rst_n) begin
      absorbed_older <= '0;
    end else if (state_clear) begin
      absorbed_older <= '0;
    end else begin
      absorbed_older <= (absorbed_older & fold_pending) | absorbed_recent | absorbed_bit;
    end
  end

  older_gate_closes: cover property (@(posedge clk) disable iff (!rst_n)
    $past(state_clear || bin_row_end) && !(state_clear || bin_row_end));

  // equivalence table
  assign equivalence_enable = state_clear | table_merge | (|freed);

  clock_gate u_equivalence_gate (
    .clk         (clk),
    .enable      (equivalence_enable),
    .test_enable (scan_en),
    .gated_clk   (equivalence_clk)
  );

  always_ff @(posedge equivalence_clk) begin
    for (int entry = 0; entry < CAPACITY; entry++) begin
      if (state_clear || freed[entry]) begin
        equivalence[entry] <= LABEL_BITS'(entry);
      end else if (table_merge && equivalence[entry] == table_absorbed) begin
        equivalence[entry] <= table_survivor;
      end
    end
  end


  // frame counts
  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_count <= '0;
      unlabeled_count <= '0;
    end else if (frame_open) begin
      live_count <= '0;
      unlabeled_count <= '0;
    end else begin
      live_count <= live_count + 8'(bin_valid & allocate) - 8'(merge_valid);
      if (bin_valid && needs_label && !free_found && unlabeled_count != 8'hff) begin
        unlabeled_count <= unlabeled_count + 1'b1;
      end
    end
  end

  // the table is flat on every clock once it has been cleared
  logic table_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= 1'b0;
    end else if (state_clear) begin
      table_ready <= 1'b1;
    end
  end

  for (genvar entry = 0; entry < CAPACITY; entry++) begin : g_flat
    table_flat: assert property (@(posedge clk) disable iff (!rst_n || !table_ready)
      root_table[equivalence[entry]] == equivalence[entry]);
  end

  column_order: assert property (@(posedge clk) disable iff (!rst_n)
    bin_valid |-> bin_x == row_width);

endmodule
