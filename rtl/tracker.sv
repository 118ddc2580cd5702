module tracker
  import lamp_pkg::*;
#(
  parameter int CAPACITY = 128
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // frame to track
  input  logic                         start,
  input  logic                         bank,
  input  logic [CAPACITY-1:0]          live_mask,
  input  logic [7:0]                   match_margin,
  input  logic [CODE_BITS-1:0]         alt_step,
  input  logic [2:0]                   alt_count,
  output logic                         done,
  output logic [7:0]                   lamps,
  output logic [7:0]                   unmarked,
  output logic [4:0]                   replaced,

  // blob records: reads, and results written over the area
  output logic                         record_request,
  output logic                         record_result,
  output logic                         record_first,
  output logic [7:0]                   record_address,
  output result_t                      record_value,
  input  logic                         record_grant,
  input  logic                         record_done,
  input  record_t                      record,

  // next lamp set
  output logic                         lamp_set_ready,
  output logic [LAMP_BOXES-1:0]        lamp_set_valid,
  output logic [LAMP_BOXES*40-1:0]     lamp_set_boxes,
  input  logic                         lamp_set_take,
  input  logic                         lamp_set_withdraw
);

  typedef enum logic [4:0] {
    TRACK_IDLE,
    TRACK_START,
    MATCH_SELECT,
    MATCH_BOX,
    MATCH_MARGIN,
    MATCH_SCAN,
    MATCH_CLAIM,
    NEW_SELECT,
    NEW_PROBE,
    NEW_PROBE_WAIT,
    NEW_PROBE_CHECK,
    NEW_CLAIM,
    HISTORY_SELECT,
    HISTORY_RECORD,
    HISTORY_RECORD_WAIT,
    HISTORY_FLAGS,
    HISTORY_READ,
    HISTORY_WAIT,
    HISTORY_DIFFERENCE,
    HISTORY_FLAG,
    HISTORY_WRITE,
    HISTORY_RESULT,
    FETCH,
    TRACK_FINISH
  } track_state_t;

  typedef struct packed {
    logic                  valid;
    logic [CODE_BITS-1:0]  max_hold;
    logic [LABEL_BITS-1:0] rank;
  } lamp_entry_t;

  track_state_t                         state;
  logic                                 busy;
  logic                                 tracker_clk;
  logic                                 shift_clk;

  // per-frame marks
  logic [CAPACITY-1:0]                  track_valid;
  logic [CAPACITY-1:0]                  track_hit;
  logic [CAPACITY-1:0]                  track_new;
  logic [(1 << LABEL_BITS)-1:0]         track_new_by_id;
  logic [CAPACITY-1:0]                  blob_claimed;

  // ascending walks over tracks and blobs
  logic                                 history_miss_pass;
  logic [LABEL_BITS-1:0]                track_position;
  logic                                 track_started;
  logic [LABEL_BITS-1:0]                blob_position;
  logic                                 blob_started;
  logic [CAPACITY-1:0]                  track_passed;
  logic [CAPACITY-1:0]                  blob_passed;
  logic [CAPACITY-1:0]                  track_source;
  logic [CAPACITY-1:0]                  blob_source;
  logic                                 track_found;
  logic [LABEL_BITS-1:0]                track_first;
  logic                                 blob_found;
  logic [LABEL_BITS-1:0]                blob_first;
  logic [LABEL_BITS-1:0]                track_id;
  logic [LABEL_BITS-1:0]                blob_id;
  logic                                 element_new;
  logic                                 element_expires;

  // new tracks
  logic [2:0]                           replace_level;
  logic [MISS_LIMIT-1:0]                level_present;
  logic                                 probe_level;

  // matching
  box_t                                 track_box;
  logic [COORD_BITS:0]                  low_x;
  logic [COORD_BITS:0]                  low_y;
  logic [COORD_BITS-1:0]                near_x_min;
  logic [COORD_BITS:0]                  near_x_max;
  logic [COORD_BITS-1:0]                near_y_min;
  logic [COORD_BITS:0]                  near_y_max;
  logic                                 overlap;
  logic [2:0]                           scan_pending;
  logic [2:0][LABEL_BITS-1:0]           scan_label;
  logic                                 best_valid;
  logic [LABEL_BITS-1:0]                best_label;
  logic [CODE_BITS-1:0]                 best_peak;

  // track words on B2
  logic [1:0]                           word_index;
  logic                                 words_issued;
  logic                                 word_issue;
  logic [8:0]                           read_address;
  logic [1:0]                           read_word;
  logic [1:0]                           word_pending;
  logic [1:0][1:0]                      word_returning;
  logic [1:0]                           valid_returning;
  logic [1:0]                           low_returning;
  logic [31:0]                          word_data;
  logic [3:0][31:0]                     track_words;
  track_t                               track_old;
  track_t                               track_next;
  box_t                                 blob_box;
  logic [CODE_BITS-1:0]                 blob_peak;
  logic                                 write_enable;
  logic [1:0]                           write_index;

  // lamp flag and list
  logic [2:0]                           pairs;
  logic [HISTORY_LENGTH-2:0]            step_large;
  logic [HISTORY_LENGTH-2:0]            step_rise;
  logic [HISTORY_LENGTH-2:0]            step_fall;
  logic [3:0][CODE_BITS-1:0]            hold_partial;
  logic [CODE_BITS-1:0]                 max_hold;
  logic                                 lamp_flag;
  lamp_entry_t [LAMP_BOXES-1:0]         lamp_list;
  lamp_entry_t                          lamp_new;
  logic [LAMP_BOXES-1:0]                lamp_above;
  logic [LAMP_BOXES-1:0]                lamp_shift;

  // lamp set fetch
  logic [6:0]                           fetch_slot;
  logic [4:0]                           fetch_entry;
  logic                                 fetch_issue;
  logic [31:0]                          fetch_high;
  logic                                 set_shift;
  logic [39:0]                          set_box;

  assign busy = state != TRACK_IDLE;

  clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (busy | start),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  // walk sources and the part already passed
  always_comb begin
    if (state == NEW_SELECT) begin
      track_source = ~track_valid & ~track_new;
    end else if (state == NEW_PROBE || history_miss_pass) begin
      track_source = track_valid & ~track_hit & ~track_new;
    end else begin
      track_source = track_valid;
    end
    if (state == HISTORY_SELECT) begin
      blob_source = live_mask;
    end else begin
      blob_source = live_mask & ~blob_claimed;
    end
    track_passed = track_started ? ~({CAPACITY{1'b1}} << track_position << 1) : '0;
    blob_passed = blob_started ? ~({CAPACITY{1'b1}} << blob_position << 1) : '0;
  end

  lowest_set #(
    .WIDTH      (CAPACITY),
    .INDEX_BITS (LABEL_BITS)
  ) u_track_walk (
    .bits  (track_source & ~track_passed),
    .found (track_found),
    .index (track_first)
  );

  lowest_set #(
    .WIDTH      (CAPACITY),
    .INDEX_BITS (LABEL_BITS)
  ) u_blob_walk (
    .bits  (blob_source & ~blob_passed),
    .found (blob_found),
    .index (blob_first)
  );

  // enlarged track box, clipped at zero
  assign track_box = track_old.box;
  assign low_x = {1'b0, track_box.x_min} - {3'b0, match_margin};
  assign low_y = {1'b0, track_box.y_min} - {3'b0, match_margin};

  assign overlap = {1'b0, record.box.x_min} <= near_x_max
                   && record.box.x_max >= near_x_min
                   && {1'b0, record.box.y_min} <= near_y_max
                   && record.box.y_max >= near_y_min;

  // blob table requests
  always_comb begin
    record_request = 1'b0;
    record_result = 1'b0;
    record_first = 1'b0;
    record_address = {bank, blob_id};
    record_value = '0;
    record_value.track = track_id;
    case (state)
      MATCH_SCAN: begin
        record_request = blob_found;
        record_address = {bank, blob_first};
      end
      MATCH_CLAIM: begin
        record_request = best_valid;
        record_result = 1'b1;
        record_first = 1'b1;
        record_address = {bank, best_label};
      end
      NEW_CLAIM: begin
        record_request = 1'b1;
        record_result = 1'b1;
        record_first = 1'b1;
      end
      HISTORY_RECORD: begin
        record_request = 1'b1;
      end
      HISTORY_RESULT: begin
        record_request = 1'b1;
        record_result = 1'b1;
        record_value.lamp = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // B2 reads: matching reads words 3 and 2, a probe word 2, a hit 2 to 0,
  // a miss all four, and the fetch the box words of each listed track
  assign fetch_entry = fetch_slot[5:1];
  assign fetch_issue = state == FETCH && !fetch_slot[6] && lamp_list[fetch_entry].valid;
  // a probe walk runs only at a miss count that some unclaimed track has
  assign probe_level = level_present[replace_level];
  assign word_issue = ((state == MATCH_BOX || state == HISTORY_READ) && !words_issued)
                      || (state == NEW_PROBE && track_found && probe_level) || fetch_issue;

  always_comb begin
    read_word = word_index;
    read_address = {track_id, word_index};
    if (state == NEW_PROBE) begin
      read_word = 2'd2;
      read_address = {track_first, 2'd2};
    end else if (state == FETCH) begin
      read_word = fetch_slot[0] ? 2'd2 : 2'd3;
      read_address = {~lamp_list[fetch_entry].rank, read_word};
    end
  end

  sram_32x512 u_b2 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address ({track_id, write_index}),
    .write_data    (track_words[write_index]),
    .read_enable   (word_issue),
    .read_address  (read_address),
    .read_data     (word_data)
  );

  assign track_old = track_t'(track_words);
  assign write_enable = state == HISTORY_WRITE && !element_expires;

  // next state of the track
  always_comb begin
    track_next = track_old;
    track_next.history = {track_old.history[HISTORY_LENGTH-2:0], CODE_BITS'(0)};
    if (!history_miss_pass) begin
      if (element_new) begin
        track_next.history = '0;
      end
      track_next.box = blob_box;
      track_next.misses = '0;
      track_next.history[0] = blob_peak;
    end else begin
      track_next.misses = track_old.misses + 7'd1;
    end
    track_next.lamp = lamp_flag;
  end

  // state machine
  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TRACK_IDLE;
      track_valid <= '0;
    end else begin
      case (state)
        TRACK_IDLE: begin
          if (start) begin
            state <= TRACK_START;
          end
        end
        TRACK_START: begin
          state <= MATCH_SELECT;
        end
        MATCH_SELECT: begin
          state <= track_found ? MATCH_BOX : NEW_SELECT;
        end
        MATCH_BOX: begin
          if (words_issued && word_pending == '0) begin
            state <= MATCH_MARGIN;
          end
        end
        MATCH_MARGIN: begin
          state <= MATCH_SCAN;
        end
        MATCH_SCAN: begin
          if (!blob_found && scan_pending == '0) begin
            state <= MATCH_CLAIM;
          end
        end
        MATCH_CLAIM: begin
          if (!best_valid || record_grant) begin
            state <= MATCH_SELECT;
          end
        end
        NEW_SELECT: begin
          if (!blob_found) begin
            state <= HISTORY_SELECT;
          end else if (track_found) begin
            state <= NEW_CLAIM;
          end else begin
            state <= NEW_PROBE;
          end
        end
        NEW_PROBE: begin
          if (track_found && probe_level) begin
            state <= NEW_PROBE_WAIT;
          end
        end
        NEW_PROBE_WAIT: begin
          if (word_pending == '0) begin
            state <= NEW_PROBE_CHECK;
          end
        end
        NEW_PROBE_CHECK: begin
          state <= (track_old.misses == 7'(replace_level)) ? NEW_CLAIM : NEW_PROBE;
        end
        NEW_CLAIM: begin
          if (record_grant) begin
            state <= NEW_SELECT;
          end
        end
        HISTORY_SELECT: begin
          if (!history_miss_pass && blob_found) begin
            state <= HISTORY_RECORD;
          end else if (history_miss_pass && track_found) begin
            state <= HISTORY_FLAGS;
          end else if (history_miss_pass) begin
            state <= FETCH;
          end
        end
        HISTORY_RECORD: begin
          if (record_grant) begin
            state <= HISTORY_RECORD_WAIT;
          end
        end
        HISTORY_RECORD_WAIT: begin
          if (record_done) begin
            state <= HISTORY_FLAGS;
          end
        end
        HISTORY_FLAGS: begin
          state <= HISTORY_READ;
        end
        HISTORY_READ: begin
          if (words_issued) begin
            state <= HISTORY_WAIT;
          end
        end
        HISTORY_WAIT: begin
          if (word_pending == '0) begin
            state <= HISTORY_DIFFERENCE;
          end
        end
        HISTORY_DIFFERENCE: begin
          state <= HISTORY_FLAG;
        end
        HISTORY_FLAG: begin
          state <= HISTORY_WRITE;
        end
        HISTORY_WRITE: begin
          if (element_expires) begin
            state <= HISTORY_SELECT;
          end else if (write_index == 2'd0) begin
            state <= (!history_miss_pass && lamp_flag) ? HISTORY_RESULT : HISTORY_SELECT;
          end
        end
        HISTORY_RESULT: begin
          if (record_grant) begin
            state <= HISTORY_SELECT;
          end
        end
        FETCH: begin
          if (fetch_slot[6] && word_pending == '0) begin
            state <= TRACK_FINISH;
          end
        end
        default: begin
          state <= TRACK_IDLE;
        end
      endcase

      // a new track becomes valid with its last word, an expired one at its miss
      if (state == HISTORY_WRITE && element_expires) begin
        track_valid[track_id] <= 1'b0;
      end else if (state == HISTORY_WRITE && write_index == 2'd0) begin
        track_valid[track_id] <= 1'b1;
      end
    end
  end

  assign done = state == TRACK_FINISH;

  // walks
  always_ff @(posedge tracker_clk) begin
    case (state)
      TRACK_START: begin
        track_started <= 1'b0;
        blob_started <= 1'b0;
        history_miss_pass <= 1'b0;
      end
      MATCH_SELECT: begin
        track_position <= track_first;
        track_started <= track_found;
        blob_started <= 1'b0;
      end
      MATCH_SCAN: begin
        if (record_request && record_grant) begin
          blob_position <= blob_first;
          blob_started <= 1'b1;
        end
      end
      NEW_SELECT: begin
        blob_position <= blob_first;
        blob_started <= blob_found;
      end
      NEW_PROBE: begin
        track_position <= track_first;
        track_started <= track_found && probe_level;
      end
      HISTORY_SELECT: begin
        if (!history_miss_pass) begin
          blob_position <= blob_first;
          blob_started <= 1'b1;
          if (!blob_found) begin
            history_miss_pass <= 1'b1;
            track_started <= 1'b0;
          end
        end else begin
          track_position <= track_first;
          track_started <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // track ids reach past the capacity; those read as not new
  assign track_new_by_id = (1 << LABEL_BITS)'(track_new);

  // marks, choices and counts
  always_ff @(posedge tracker_clk) begin
    case (state)
      TRACK_START: begin
        track_hit <= '0;
        track_new <= '0;
        blob_claimed <= '0;
        replace_level <= 3'(MISS_LIMIT - 1);
        level_present <= '0;
        lamps <= '0;
        replaced <= '0;
        for (int entry = 0; entry < LAMP_BOXES; entry++) begin
          lamp_list[entry].valid <= 1'b0;
        end
      end
      MATCH_SELECT: begin
        track_id <= track_first;
      end
      MATCH_CLAIM: begin
        if (best_valid && record_grant) begin
          blob_claimed[best_label] <= 1'b1;
          track_hit[track_id] <= 1'b1;
        end
        if (!best_valid) begin
          level_present[track_old.misses[2:0]] <= 1'b1;
        end
      end
      NEW_SELECT: begin
        blob_id <= blob_first;
        track_id <= track_first;
        if (blob_found && track_found) begin
          track_new[track_first] <= 1'b1;
        end
      end
      NEW_PROBE: begin
        track_id <= track_first;
        if (!track_found || !probe_level) begin
          replace_level <= replace_level - 1'b1;
        end
      end
      NEW_PROBE_CHECK: begin
        if (track_old.misses == 7'(replace_level)) begin
          track_new[track_id] <= 1'b1;
          if (replaced != '1) begin
            replaced <= replaced + 1'b1;
          end
        end
      end
      HISTORY_SELECT: begin
        blob_id <= blob_first;
        track_id <= track_first;
      end
      HISTORY_RECORD_WAIT: begin
        if (record_done) begin
          track_id <= record.area[AREA_BITS-1 -: LABEL_BITS];
          blob_box <= record.box;
          blob_peak <= record.peak;
        end
      end
      HISTORY_FLAGS: begin
        element_new <= track_new_by_id[track_id] && !history_miss_pass;
      end
      HISTORY_DIFFERENCE: begin
        element_expires <= history_miss_pass && track_old.misses == 7'(MISS_LIMIT - 1);
      end
      HISTORY_WRITE: begin
        if (!element_expires && write_index == 2'd0 && lamp_flag) begin
          lamps <= lamps + 1'b1;
          for (int entry = 0; entry < LAMP_BOXES; entry++) begin
            if (lamp_shift[entry]) begin
              lamp_list[entry] <= lamp_list[(entry + LAMP_BOXES - 1) % LAMP_BOXES];
            end else if (lamp_above[entry]) begin
              lamp_list[entry] <= lamp_new;
            end
          end
        end
      end
      default: begin
      end
    endcase
  end

  // enlarged box of the track being matched
  always_ff @(posedge tracker_clk) begin
    if (state == MATCH_MARGIN) begin
      near_x_min <= low_x[COORD_BITS] ? '0 : low_x[COORD_BITS-1:0];
      near_y_min <= low_y[COORD_BITS] ? '0 : low_y[COORD_BITS-1:0];
      near_x_max <= {1'b0, track_box.x_max} + {3'b0, match_margin};
      near_y_max <= {1'b0, track_box.y_max} + {3'b0, match_margin};
    end
  end

  // blob scan, one record per cycle
  always_ff @(posedge tracker_clk) begin
    if (state == MATCH_MARGIN) begin
      scan_pending <= '0;
      best_valid <= 1'b0;
    end else begin
      scan_pending <= {scan_pending[1:0], state == MATCH_SCAN && record_request && record_grant};
      scan_label <= {scan_label[1:0], blob_first};
      if (scan_pending[2] && overlap && (!best_valid || record.peak > best_peak)) begin
        best_valid <= 1'b1;
        best_label <= scan_label[2];
        best_peak <= record.peak;
      end
    end
  end

  // word reads
  always_ff @(posedge tracker_clk) begin
    if (state == MATCH_SELECT || state == HISTORY_FLAGS) begin
      word_index <= 2'd3;
      words_issued <= 1'b0;
      if (state == HISTORY_FLAGS && !history_miss_pass) begin
        word_index <= 2'd2;
        words_issued <= track_new_by_id[track_id];
      end
    end else if (word_issue && (state == MATCH_BOX || state == HISTORY_READ)) begin
      word_index <= word_index - 1'b1;
      if (word_index == 2'd0 || (state == MATCH_BOX && word_index == 2'd2)) begin
        words_issued <= 1'b1;
      end
    end
    word_pending <= {word_pending[0], word_issue || (state == FETCH && !fetch_slot[6])};
    valid_returning <= {valid_returning[0], word_issue};
    word_returning <= {word_returning[0], read_word};
    low_returning <= {low_returning[0], state == FETCH && fetch_slot[0]};
    if (word_pending[1] && valid_returning[1] && state != FETCH) begin
      track_words[word_returning[1]] <= word_data;
    end
    if (state == HISTORY_FLAGS) begin
      track_words <= '0;
    end
    if (state == HISTORY_FLAG) begin
      track_words <= track_next;
    end
  end

  // write from the top word down: four on a hit, three on a miss
  always_ff @(posedge tracker_clk) begin
    if (state == HISTORY_FLAG) begin
      write_index <= history_miss_pass ? 2'd2 : 2'd3;
    end else if (state == HISTORY_WRITE) begin
      write_index <= write_index - 1'b1;
    end
  end

  // lamp flag in two steps: the differences, then the flag and the max-hold
  assign pairs = (alt_count < 3'd2) ? 3'd2 : alt_count;

  always_ff @(posedge tracker_clk) begin
    if (state == HISTORY_DIFFERENCE) begin
      for (int step = 0; step < HISTORY_LENGTH - 1; step++) begin
        logic [CODE_BITS:0] difference;
        logic [CODE_BITS:0] magnitude;
        difference = {1'b0, track_next.history[step]} - {1'b0, track_next.history[step + 1]};
        magnitude = difference[CODE_BITS] ? -difference : difference;
        step_large[step] <= magnitude >= {1'b0, alt_step};
        step_rise[step] <= !difference[CODE_BITS] && difference != '0;
        step_fall[step] <= difference[CODE_BITS];
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (track_next.history[2 * pair] > track_next.history[2 * pair + 1]) begin
          hold_partial[pair] <= track_next.history[2 * pair];
        end else begin
          hold_partial[pair] <= track_next.history[2 * pair + 1];
        end
      end
    end
    if (state == HISTORY_FLAG) begin
      max_hold <= hold_final(hold_partial);
    end
  end

  function automatic logic [CODE_BITS-1:0] hold_final(input logic [3:0][CODE_BITS-1:0] partial);
    logic [CODE_BITS-1:0] low;
    logic [CODE_BITS-1:0] high;
    low = (partial[0] > partial[1]) ? partial[0] : partial[1];
    high = (partial[2] > partial[3]) ? partial[2] : partial[3];
    return (low > high) ? low : high;
  endfunction

  always_comb begin
    lamp_flag = !element_expires && !element_new;
    for (int step = 0; step < HISTORY_LENGTH - 1; step++) begin
      if (3'(step) < pairs && !step_large[step]) begin
        lamp_flag = 1'b0;
      end
      if (step < HISTORY_LENGTH - 2 && 3'(step + 1) < pairs
          && !(step_rise[step] && step_fall[step + 1])
          && !(step_fall[step] && step_rise[step + 1])) begin
        lamp_flag = 1'b0;
      end
    end
  end

  // sorted list of the flagged tracks, highest max-hold first, then lowest id
  always_comb begin
    lamp_new.valid = 1'b1;
    lamp_new.max_hold = max_hold;
    lamp_new.rank = ~track_id;
    for (int entry = 0; entry < LAMP_BOXES; entry++) begin
      lamp_above[entry] = !lamp_list[entry].valid
                          || {lamp_new.max_hold, lamp_new.rank}
                             > {lamp_list[entry].max_hold, lamp_list[entry].rank};
    end
    lamp_shift = {lamp_above[LAMP_BOXES-2:0], 1'b0};
  end

  assign unmarked = (lamps > 8'(LAMP_BOXES)) ? lamps - 8'(LAMP_BOXES) : '0;

  // the listed boxes are fetched from B2 into the set, two slots per entry,
  // and shifted in at the top. A set that was not taken is withdrawn for the
  // fetch, because its registers are overwritten
  always_ff @(posedge tracker_clk) begin
    if (state != FETCH) begin
      fetch_slot <= '0;
    end else if (!fetch_slot[6]) begin
      fetch_slot <= fetch_slot + 1'b1;
    end
    if (state == FETCH && word_pending[1] && valid_returning[1] && !low_returning[1]) begin
      fetch_high <= word_data;
    end
  end

  assign set_shift = state == FETCH && word_pending[1] && low_returning[1];
  assign set_box = valid_returning[1] ? {fetch_high, word_data[31:24]} : '0;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    lamp_set_valid <= {valid_returning[1], lamp_set_valid[LAMP_BOXES-1:1]};
    lamp_set_boxes <= {set_box, lamp_set_boxes[LAMP_BOXES*40-1:40]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lamp_set_ready <= 1'b0;
    end else if (lamp_set_withdraw) begin
      lamp_set_ready <= 1'b0;
    end else if (state == TRACK_FINISH) begin
      lamp_set_ready <= 1'b1;
    end else if (lamp_set_take || state == FETCH) begin
      lamp_set_ready <= 1'b0;
    end
  end

  // with as many tracks as labels a spare track is always left
  spare_track: assert property (@(posedge clk) disable iff (!rst_n)
    state == NEW_PROBE && replace_level == '0 |-> track_found && probe_level);

endmodule
