// Window scan of the profile

module prach_detector_scan
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        reset,

  input  logic        root_info_valid,
  output logic        root_info_ready,
  input  root_info_t  root_info,

  input  logic        complete_valid,
  input  logic        complete_slot,

  output logic        scan_request,
  input  logic        scan_grant,
  output logic [7:0]  scan_word,
  output logic        scan_slot,
  input  logic        scan_data_valid,
  input  logic [63:0] scan_data,

  input  logic        credit,
  input  logic        pipeline_empty,
  output logic        header_push,
  output logic [63:0] header_beat,
  output logic        window_valid,
  output logic [5:0]  window_index,
  output logic [15:0] window_peak,
  output logic [9:0]  window_position,
  output logic [45:0] window_total,
  output logic [10:0] window_count,
  output logic        finish,
  output root_info_t  root,
  output logic        active
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    HEADER,
    RUN,
    MERGE,
    FINISH
  } state_t;

  state_t state;

  // Root queue: the root being scanned and the root accumulating
  root_info_t entries [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] queued;

  assign root_info_ready = queued != 2'd2;
  assign root = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queued <= 2'd0;
    end else begin
      if (root_info_valid && root_info_ready) begin
        write_pointer <= !write_pointer;
      end
      if (finish) begin
        read_pointer <= !read_pointer;
      end
      queued <= queued + {1'b0, root_info_valid && root_info_ready} - {1'b0, finish};
    end
  end

  always_ff @(posedge clk) begin
    if (root_info_valid && root_info_ready) begin
      entries[write_pointer] <= root_info;
    end
  end

  // Accumulated slots, and the slot of the next scan
  logic [1:0] complete;
  logic       begin_scan;

  assign begin_scan = state == IDLE && queued != 2'd0 && complete[scan_slot];
  assign active = state != IDLE || begin_scan;

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 2'b00;
      scan_slot <= 1'b0;
    end else begin
      if (complete_valid) begin
        complete[complete_slot] <= 1'b1;
      end
      if (begin_scan) begin
        complete[scan_slot] <= 1'b0;
      end
      if (finish) begin
        scan_slot <= !scan_slot;
      end
    end
  end

  // Root settings
  logic [10:0] points;
  logic [8:0]  quarter;
  logic [10:0] first_end;

  assign points = root.size == SIZE_256 ? 11'd256 : 11'd1024;
  assign quarter = root.size == SIZE_256 ? 9'd64 : 9'd256;
  assign first_end = 11'(({7'd0, root.window} + 25'd128) >> 8);

  // Walk the window edges R(v) = floor(v W + 1/2) for v from 1 to S - 1
  logic [6:0]  walk_index;
  logic [24:0] walk_edge;
  logic [10:0] edge_previous;
  logic [10:0] edge_before;
  logic [10:0] edge_now;
  logic        walk_done;
  logic [3:1]  found;
  logic [5:0]  found_window [1:3];
  logic [10:0] found_end [1:3];
  logic [24:0] found_edge [1:3];
  logic [3:1]  found_open;

  assign edge_now = 11'((walk_edge + 25'd128) >> 8);
  assign walk_done = walk_index == root.shifts;

  always_ff @(posedge scan_clk) begin
    if (begin_scan) begin
      walk_index <= 7'd1;
      walk_edge <= {7'd0, root.window};
      edge_previous <= 11'd0;
      edge_before <= 11'd0;
    end else if (state == SETUP && !walk_done) begin
      walk_index <= walk_index + 7'd1;
      walk_edge <= walk_edge + {7'd0, root.window};
      edge_previous <= edge_now;
      edge_before <= edge_previous;
    end
  end

  // Find the window at the start of each upper quarter
  for (genvar lane = 1; lane < 4; lane++) begin : g_find
    logic [10:0] boundary;

    assign boundary = 11'(lane) * {2'd0, quarter};

    always_ff @(posedge scan_clk) begin
      if (begin_scan) begin
        found[lane] <= 1'b0;
      end else if (state == SETUP && !walk_done && !found[lane] && points - edge_now <= boundary) begin
        found[lane] <= 1'b1;
        found_window[lane] <= walk_index[5:0];
        found_end[lane] <= points - edge_previous;
        found_edge[lane] <= walk_edge - {6'd0, root.window, 1'b0};
        found_open[lane] <= points - edge_now < boundary;
      end
    end
  end

  // Settings shared by the lanes once the walk is done
  logic [10:0] gap_end;
  logic [10:0] top_end;
  logic [24:0] top_edge;
  logic        gap_empty;
  logic [5:0]  top_window;

  assign gap_end = points - edge_previous;
  assign top_end = points - edge_before;
  assign top_edge = walk_edge - {7'd0, root.window} - {6'd0, root.window, 1'b0};
  assign gap_empty = first_end == gap_end;
  assign top_window = 6'(root.shifts - 7'd1);

  // Control
  logic [8:0] issued;
  logic [8:0] stepped;
  logic [1:0] merge_lane;
  logic       lanes_idle;
  logic       merge_emit;
  logic       merge_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (begin_scan) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (walk_done) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (credit) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (stepped == quarter && lanes_idle) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (merge_advance && merge_lane == 2'd3) begin
            state <= FINISH;
          end
        end
        default: begin
          if (pipeline_empty) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign header_push = state == HEADER && credit;
  assign header_beat = {BEAT_HEADER, root.header, 25'd0};
  assign finish = state == FINISH && pipeline_empty;

  // Scan reads, with room kept in the word queue for each read in flight
  logic [63:0] words [3];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [1:0]  word_count;
  logic [1:0]  in_flight;
  logic        step;

  assign scan_word = issued[7:0];
  assign scan_request = state == RUN && issued != quarter && {1'b0, word_count} + {1'b0, in_flight} < 3'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 9'd0;
      in_flight <= 2'd0;
      word_write <= 2'd0;
      word_read <= 2'd0;
      word_count <= 2'd0;
    end else begin
      if (header_push) begin
        issued <= 9'd0;
      end else if (scan_grant) begin
        issued <= issued + 9'd1;
      end
      in_flight <= in_flight + {1'b0, scan_grant} - {1'b0, scan_data_valid};
      if (scan_data_valid) begin
        word_write <= word_write == 2'd2 ? 2'd0 : word_write + 2'd1;
      end
      if (step) begin
        word_read <= word_read == 2'd2 ? 2'd0 : word_read + 2'd1;
      end
      word_count <= word_count + {1'b0, scan_data_valid} - {1'b0, step};
    end
  end

  always_ff @(posedge scan_clk) begin
    if (scan_data_valid) begin
      words[word_write] <= scan_data;
    end
  end

  // Lanes, one a quarter
  logic [3:0]  lane_ready;
  logic [3:0]  out_valid;
  logic [3:0]  out_take;
  logic [5:0]  out_window [4];
  logic [15:0] out_peak [4];
  logic [9:0]  out_position [4];
  logic [45:0] out_total [4];
  logic [10:0] out_count [4];
  logic [3:0]  head_valid;
  logic [15:0] head_peak [4];
  logic [9:0]  head_position [4];
  logic [45:0] head_total [4];
  logic [10:0] head_count [4];
  logic [3:0]  tail_valid;
  logic [3:0]  tail_through;
  logic [5:0]  tail_window [4];
  logic [15:0] tail_peak [4];
  logic [9:0]  tail_position [4];
  logic [45:0] tail_total [4];
  logic [10:0] tail_count [4];
  logic        start_lanes;
  logic [63:0] word;

  assign start_lanes = state == SETUP && walk_done;
  // Select the three queue entries by value, so that no read passes the end
  assign word = word_read == 2'd2 ? words[2] : word_read == 2'd1 ? words[1] : words[0];
  assign lanes_idle = out_valid == 4'd0;
  assign step = word_count != 2'd0 && lane_ready == 4'hF;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0]  start_kind;
    logic [5:0]  start_window;
    logic [10:0] start_end;
    logic [24:0] start_edge;
    logic        start_open;
    logic [35:0] value;
    logic [9:0]  position;

    // Lane 0 starts in window 0; the others start where the walk found them
    if (lane == 0) begin : g_bottom
      assign start_kind = 2'd0;
      assign start_window = 6'd0;
      assign start_end = first_end;
      assign start_edge = 25'd0;
      assign start_open = 1'b0;
    end else begin : g_upper
      logic [10:0] boundary;

      assign boundary = 11'(lane) * {2'd0, quarter};

      always_comb begin
        if (boundary < first_end) begin
          start_kind = 2'd0;
          start_window = 6'd0;
          start_end = first_end;
          start_edge = 25'd0;
          start_open = 1'b1;
        end else if (found[lane]) begin
          start_kind = 2'd2;
          start_window = found_window[lane];
          start_end = found_end[lane];
          start_edge = found_edge[lane];
          start_open = found_open[lane];
        end else begin
          start_kind = 2'd1;
          start_window = top_window;
          start_end = gap_end;
          start_edge = 25'd0;
          start_open = 1'b0;
        end
      end
    end

    assign position = 10'(11'(lane) * {2'd0, quarter} + {2'd0, stepped});
    assign lane_ready[lane] = !out_valid[lane] || out_take[lane];

    prach_detector_integer u_integer (
      .code  (word[16 * lane +: 16]),
      .value (value)
    );

    prach_detector_lane u_lane (
      .clk           (scan_clk),
      .reset         (reset),
      .window        (root.window),
      .top_window    (top_window),
      .points        (points),
      .gap_end       (gap_end),
      .top_end       (top_end),
      .top_edge      (top_edge),
      .gap_empty     (gap_empty),
      .start         (start_lanes),
      .start_kind    (start_kind),
      .start_window  (start_window),
      .start_end     (start_end),
      .start_edge    (start_edge),
      .start_open    (start_open),
      .step          (step),
      .position      (position),
      .quarter_end   (stepped == quarter - 9'd1),
      .code          (word[16 * lane +: 16]),
      .value         (value),
      .out_valid     (out_valid[lane]),
      .out_take      (out_take[lane]),
      .out_window    (out_window[lane]),
      .out_peak      (out_peak[lane]),
      .out_position  (out_position[lane]),
      .out_total     (out_total[lane]),
      .out_count     (out_count[lane]),
      .head_valid    (head_valid[lane]),
      .head_peak     (head_peak[lane]),
      .head_position (head_position[lane]),
      .head_total    (head_total[lane]),
      .head_count    (head_count[lane]),
      .tail_valid    (tail_valid[lane]),
      .tail_through  (tail_through[lane]),
      .tail_window   (tail_window[lane]),
      .tail_peak     (tail_peak[lane]),
      .tail_position (tail_position[lane]),
      .tail_total    (tail_total[lane]),
      .tail_count    (tail_count[lane])
    );
  end

  always_ff @(posedge scan_clk) begin
    if (header_push) begin
      stepped <= 9'd0;
    end else if (step) begin
      stepped <= stepped + 9'd1;
    end
  end

  // Merge the windows cut by quarter edges, from the bottom quarter up
  logic        head_done;
  logic [5:0]  merged_window;
  logic [15:0] merged_peak;
  logic [9:0]  merged_position;
  logic [45:0] merged_total;
  logic [10:0] merged_count;
  logic        head_higher;
  logic        tail_higher;

  assign head_higher = head_peak[merge_lane] > merged_peak;
  assign tail_higher = tail_peak[merge_lane] > merged_peak;
  assign merge_emit = state == MERGE && head_valid[merge_lane] && !head_done;
  assign merge_advance = state == MERGE && !merge_emit;

  always_ff @(posedge scan_clk) begin
    if (header_push) begin
      merge_lane <= 2'd0;
      head_done <= 1'b0;
    end else if (merge_emit && credit) begin
      head_done <= 1'b1;
    end else if (merge_advance) begin
      merge_lane <= merge_lane + 2'd1;
      head_done <= 1'b0;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (merge_advance && tail_valid[merge_lane]) begin
      merged_window <= tail_window[merge_lane];
      if (!tail_through[merge_lane]) begin
        merged_peak <= tail_peak[merge_lane];
        merged_position <= tail_position[merge_lane];
        merged_total <= tail_total[merge_lane];
        merged_count <= tail_count[merge_lane];
      end else begin
        if (tail_higher) begin
          merged_peak <= tail_peak[merge_lane];
          merged_position <= tail_position[merge_lane];
        end
        merged_total <= merged_total + tail_total[merge_lane];
        merged_count <= merged_count + tail_count[merge_lane];
      end
    end
  end

  // Issue windows to the noise and detection pipeline, lanes first
  always_comb begin
    out_take = 4'd0;
    window_valid = 1'b0;
    window_index = merged_window;
    window_peak = head_higher ? head_peak[merge_lane] : merged_peak;
    window_position = head_higher ? head_position[merge_lane] : merged_position;
    window_total = merged_total + head_total[merge_lane];
    window_count = merged_count + head_count[merge_lane];
    if (merge_emit) begin
      window_valid = credit;
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (out_valid[lane]) begin
        out_take = 4'(credit) << lane;
        window_valid = credit;
        window_index = out_window[lane];
        window_peak = out_peak[lane];
        window_position = out_position[lane];
        window_total = out_total[lane];
        window_count = out_count[lane];
      end
    end
  end

endmodule
