`timescale 1ns / 1ps

module label_tb;

  import lamp_pkg::*;

  localparam realtime PERIOD = 13.333;
  localparam int CAPACITY = BLOB_CAPACITY;
  localparam int LABELS = 1 << LABEL_BITS;
  localparam int RANDOM_FRAMES = 60;
  localparam int WIDE_FRAMES = 3;
  localparam int FULL_WIDTH = 960;
  localparam int COMPONENT_LIMIT = 60;
  localparam int ROW_BLANK = 16;
  localparam int ERRORS_SHOWN = 12;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  frame_open = 1'b0;
  logic                  bin_valid = 1'b0;
  logic [COORD_BITS-1:0] bin_x = '0;
  logic [COORD_BITS-1:0] bin_y = '0;
  logic [SUM_BITS-1:0]   bin_sum = '0;
  logic                  bin_fg = 1'b0;
  logic                  bin_row_end = 1'b0;
  logic                  state_clear = 1'b1;
  logic [LABEL_BITS-1:0] lookup_root;
  logic [CAPACITY-1:0]   root_mask;
  logic [7:0]            live_count;
  logic [7:0]            unlabeled_count;
  logic                  update_valid;
  logic                  update_fresh;
  logic [LABEL_BITS-1:0] update_label;
  record_t               update_record;
  logic                  merge_valid;
  logic [LABEL_BITS-1:0] merge_absorbed;
  logic [LABEL_BITS-1:0] merge_survivor;

  // Folds are taken as done at once, so an absorbed label is freed at the
  // end of the row after its merge, the earliest that the labeler allows.
  labeler #(
    .CAPACITY (CAPACITY)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .frame_open      (frame_open),
    .bin_valid       (bin_valid),
    .bin_x           (bin_x),
    .bin_y           (bin_y),
    .bin_sum         (bin_sum),
    .bin_fg          (bin_fg),
    .bin_row_end     (bin_row_end),
    .state_stale     (1'b0),
    .state_clear     (state_clear),
    .fold_pending    ('0),
    .lookup_label    ('0),
    .lookup_root     (lookup_root),
    .root_mask       (root_mask),
    .live_count      (live_count),
    .unlabeled_count (unlabeled_count),
    .update_valid    (update_valid),
    .update_fresh    (update_fresh),
    .update_label    (update_label),
    .update_record   (update_record),
    .merge_valid     (merge_valid),
    .merge_absorbed  (merge_absorbed),
    .merge_survivor  (merge_survivor)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // image of the frame
  int width;
  int height;
  bit image [];

  function automatic void clear_image(int new_width, int new_height);
    width = new_width;
    height = new_height;
    image = new[width * height];
  endfunction

  function automatic void set_pixel(int x, int y);
    if (x >= 0 && x < width && y >= 0 && y < height) image[y * width + x] = 1'b1;
  endfunction

  function automatic void draw_bar(int x0, int x1, int y);
    for (int x = x0; x <= x1; x++) set_pixel(x, y);
  endfunction

  function automatic void draw_column(int x, int y0, int y1);
    for (int y = y0; y <= y1; y++) set_pixel(x, y);
  endfunction

  // step is +1 for a line down to the right, -1 down to the left
  function automatic void draw_diagonal(int x, int y, int length, int step);
    for (int index = 0; index < length; index++) set_pixel(x + step * index, y + index);
  endfunction

  function automatic void draw_u(int x0, int x1, int y0, int y1);
    draw_column(x0, y0, y1);
    draw_column(x1, y0, y1);
    draw_bar(x0, x1, y1);
  endfunction

  function automatic void random_image(int new_width, int new_height, int percent);
    clear_image(new_width, new_height);
    foreach (image[index]) image[index] = $urandom_range(0, 99) < percent;
  endfunction

  // long runs with short gaps, so that a full-width row needs few labels
  function automatic void runs_image(int new_width, int new_height, int gap_max);
    int x;
    int length;
    clear_image(new_width, new_height);
    for (int y = 0; y < height; y++) begin
      x = $urandom_range(0, gap_max);
      while (x < width) begin
        length = $urandom_range(1, 40);
        draw_bar(x, x + length - 1, y);
        x += length + $urandom_range(1, gap_max);
      end
    end
  endfunction

  // shapes that merge through W, NW and NE, in both label orders
  function automatic void shapes_image(int new_width, int tile);
    clear_image(new_width, 24);
    for (int base = 0; base + tile <= width; base += tile) begin
      // nested U shapes, the right arm starting first
      draw_u(base + 1, base + 11, 3, 14);
      draw_column(base + 11, 1, 3);
      draw_u(base + 3, base + 9, 5, 12);

      // V of two diagonals meeting through NW and NE
      draw_diagonal(base + 13, 1, 6, 1);
      draw_diagonal(base + 25, 1, 6, -1);
      set_pixel(base + 19, 7);

      // bar whose last pixel meets a diagonal through NE
      draw_diagonal(base + 31, 2, 6, -1);
      draw_bar(base + 20, base + 25, 8);

      // comb closed by a bar, one merge every second pixel
      for (int tooth = 0; tooth < 6; tooth++) draw_column(base + 14 + 2 * tooth, 11, 15);
      draw_bar(base + 13, base + 25, 16);

      // crossing diagonals, and a stair that climbs to the right onto a column
      draw_diagonal(base + 26, 10, 5, 1);
      draw_diagonal(base + 30, 10, 5, -1);
      for (int step = 0; step < 4; step++) draw_bar(base + 2 + 3 * step, base + 4 + 3 * step, 22 - step);
      draw_bar(base + 11, base + 14, 19);
      draw_column(base + 15, 18, 22);
    end
  endfunction

  // 8-connected components of the image, by flood fill
  int component [];
  int component_count;

  function automatic void find_components();
    int pending [$];
    int here;
    int x;
    int y;

    component = new[width * height];
    foreach (component[index]) component[index] = -1;
    component_count = 0;
    foreach (image[index]) begin
      if (image[index] && component[index] < 0) begin
        component[index] = component_count;
        pending.push_back(index);
        while (pending.size() > 0) begin
          here = pending.pop_front();
          x = here % width;
          y = here / width;
          for (int dy = -1; dy <= 1; dy++) begin
            for (int dx = -1; dx <= 1; dx++) begin
              if (x + dx >= 0 && x + dx < width && y + dy >= 0 && y + dy < height
                  && image[(y + dy) * width + x + dx] && component[(y + dy) * width + x + dx] < 0) begin
                component[(y + dy) * width + x + dx] = component_count;
                pending.push_back((y + dy) * width + x + dx);
              end
            end
          end
        end
        component_count++;
      end
    end
  endfunction

  // labels seen at the labeler, one instance for each allocation
  int parent [$];
  int label_instance [LABELS];
  int pixel_instance [];

  function automatic int root_of(int node);
    while (parent[node] != node) begin
      parent[node] = parent[parent[node]];
      node = parent[node];
    end
    return node;
  endfunction

  function automatic void start_instances();
    parent.delete();
    foreach (label_instance[label]) label_instance[label] = -1;
    pixel_instance = new[width * height];
    foreach (pixel_instance[index]) pixel_instance[index] = -1;
  endfunction

  // checks on every clock
  int  error_count = 0;
  bit  checking = 1'b0;
  bit  previous_valid = 1'b0;
  int  previous_x;
  int  previous_y;
  bit  previous_fg;
  int  previous_unlabeled;
  int  decided = 0;
  int  foreground = 0;
  int  merges = 0;
  int  runs = 0;
  int  run_length = 0;
  int  frame_number = 0;

  function automatic void report(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN) $error("label: frame %0d, %s", frame_number, message);
  endfunction

  always @(posedge clk) begin
    int label;
    int absorbed;
    int survivor;

    if (checking) begin
      // every pixel of the cycle before is decided and written now
      if (dut.row_write_enable !== previous_valid) begin
        report($sformatf("row write %b in the cycle after bin_valid %b", dut.row_write_enable, previous_valid));
      end else if (previous_valid) begin
        decided++;
        if (dut.row_write_column !== COORD_BITS'(previous_x)) begin
          report($sformatf("pixel (%0d, %0d) written to column %0d", previous_x, previous_y, dut.row_write_column));
        end
        if (previous_fg && dut.row_write_data.valid === 1'b0 && unlabeled_count != previous_unlabeled) begin
          $fatal(1, "label: frame %0d ran out of labels at pixel (%0d, %0d), too busy for this check", frame_number, previous_x, previous_y);
        end
        if (dut.row_write_data.valid !== previous_fg) begin
          report($sformatf("pixel (%0d, %0d) of value %b decided as labeled %b", previous_x, previous_y,
                           previous_fg, dut.row_write_data.valid));
        end else if (previous_fg) begin
          foreground++;
          label = int'(dut.row_write_data.label);
          if (dut.pixel_fresh === 1'b1) begin
            label_instance[label] = parent.size();
            parent.push_back(parent.size());
          end else if (label_instance[label] < 0) begin
            report($sformatf("pixel (%0d, %0d) takes label %0d, which no pixel of the frame allocated", previous_x, previous_y, label));
          end
          pixel_instance[previous_y * width + previous_x] = label_instance[label];
        end
      end

      if (merge_valid === 1'b1) begin
        merges++;
        absorbed = int'(merge_absorbed);
        survivor = int'(merge_survivor);
        if (label_instance[absorbed] < 0 || label_instance[survivor] < 0) begin
          report($sformatf("merge of labels %0d and %0d, not both allocated", absorbed, survivor));
        end else begin
          parent[root_of(label_instance[absorbed])] = root_of(label_instance[survivor]);
        end
      end
    end

    // back-to-back runs of binned pixels
    if (bin_valid) begin
      run_length++;
    end else if (run_length > 0) begin
      runs++;
      run_length = 0;
    end

    previous_valid = bin_valid;
    previous_x = int'(bin_x);
    previous_y = int'(bin_y);
    previous_fg = bin_fg;
    previous_unlabeled = unlabeled_count;
  end

  // components against the labeler's blobs, both ways
  task automatic check_frame();
    int blob_of_component [];
    int component_of_blob [int];
    int blob;

    find_components();
    blob_of_component = new[component_count];
    foreach (blob_of_component[index]) blob_of_component[index] = -1;
    foreach (image[index]) begin
      if (image[index] && pixel_instance[index] < 0) begin
        report($sformatf("pixel (%0d, %0d) has no label", index % width, index / width));
      end else if (image[index]) begin
        blob = root_of(pixel_instance[index]);
        if (blob_of_component[component[index]] < 0) begin
          blob_of_component[component[index]] = blob;
        end else if (blob_of_component[component[index]] != blob) begin
          report($sformatf("pixel (%0d, %0d) splits its component from the blob of its first pixel",
                           index % width, index / width));
        end
        if (!component_of_blob.exists(blob)) begin
          component_of_blob[blob] = component[index];
        end else if (component_of_blob[blob] != component[index]) begin
          report($sformatf("pixel (%0d, %0d) joins a blob of another component", index % width, index / width));
        end
      end
    end
  endtask

  // one frame, rows back to back with an even line's time between them
  task automatic play_frame();
    find_components();
    if (component_count > COMPONENT_LIMIT) $fatal(1, "label: frame %0d has %0d components, over %0d", frame_number, component_count, COMPONENT_LIMIT);
    start_instances();

    state_clear <= 1'b1;
    @(posedge clk);
    state_clear <= 1'b0;
    frame_open <= 1'b1;
    @(posedge clk);
    frame_open <= 1'b0;
    repeat (ROW_BLANK) @(posedge clk);

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        bin_valid <= 1'b1;
        bin_x <= COORD_BITS'(x);
        bin_y <= COORD_BITS'(y);
        bin_fg <= image[y * width + x];
        bin_sum <= SUM_BITS'($urandom());
        @(posedge clk);
      end
      bin_valid <= 1'b0;
      bin_row_end <= 1'b1;
      @(posedge clk);
      bin_row_end <= 1'b0;
      repeat (width + ROW_BLANK) @(posedge clk);
    end

    check_frame();
    frame_number++;
  endtask

  // random frames within the label capacity
  task automatic play_random_frame(bit full_width);
    int tries = 0;
    do begin
      if (full_width) begin
        runs_image(FULL_WIDTH, 2 * $urandom_range(2, 4), $urandom_range(2, 8));
      end else begin
        random_image(8 * $urandom_range(1, 12), 2 * $urandom_range(2, 16), $urandom_range(8, 70));
      end
      find_components();
      tries++;
    end while (component_count > COMPONENT_LIMIT && tries < 1000);
    play_frame();
  endtask

  initial begin
    // the table is cleared in reset and in the first cycle after it, as
    // the frame resolver does
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    state_clear <= 1'b0;
    checking = 1'b1;

    shapes_image(64, 32);
    play_frame();
    shapes_image(FULL_WIDTH, 160);
    play_frame();

    for (int frame = 0; frame < RANDOM_FRAMES; frame++) begin
      play_random_frame(1'b0);
    end
    for (int frame = 0; frame < WIDE_FRAMES; frame++) begin
      play_random_frame(1'b1);
    end
    repeat (4) @(posedge clk);

    $display("label: %0d pixels decided in %0d back-to-back runs, %0d foreground, %0d merges, %0d frames",
             decided, runs, foreground, merges, frame_number);
    if (decided == 0 || runs == 0 || merges == 0) begin
      $error("label FAILED: nothing was decided");
    end else if (error_count > 0) begin
      $error("label FAILED: %0d errors", error_count);
    end else begin
      $display("label PASSED");
    end
    $finish;
  end

endmodule
