// Window tracking over one quarter of the delay axis

module prach_detector_lane (
  input  logic        clk,
  input  logic        reset,

  // Per-root settings
  input  logic [17:0] window,
  input  logic [5:0]  top_window,
  input  logic [10:0] points,
  input  logic [10:0] gap_end,
  input  logic [10:0] top_end,
  input  logic [24:0] top_edge,
  input  logic        gap_empty,

  // Start of the quarter
  input  logic        start,
  input  logic [1:0]  start_kind,
  input  logic [5:0]  start_window,
  input  logic [10:0] start_end,
  input  logic [24:0] start_edge,
  input  logic        start_open,

  // One position
  input  logic        step,
  input  logic [9:0]  position,
  input  logic        quarter_end,
  input  logic [15:0] code,
  input  logic [35:0] value,

  // Window completed counted the quarter
  output logic        out_valid,
  input  logic        out_take,
  output logic [5:0]  out_window,
  output logic [15:0] out_peak,
  output logic [9:0]  out_position,
  output logic [45:0] out_total,
  output logic [10:0] out_count,

  // Window that began in the quarter below
  output logic        head_valid,
  output logic [15:0] head_peak,
  output logic [9:0]  head_position,
  output logic [45:0] head_total,
  output logic [10:0] head_count,

  // Window that goes on into the quarter above, maybe through the whole quarter
  output logic        tail_valid,
  output logic        tail_through,
  output logic [5:0]  tail_window,
  output logic [15:0] tail_peak,
  output logic [9:0]  tail_position,
  output logic [45:0] tail_total,
  output logic [10:0] tail_count
);

  localparam logic [1:0] FIRST  = 2'd0;
  localparam logic [1:0] GAP    = 2'd1;
  localparam logic [1:0] WINDOW = 2'd2;

  // Region of the current position
  logic [1:0]  kind;
  logic [5:0]  window_index;
  logic [10:0] region_end;
  logic [24:0] edge_q;
  logic [10:0] next_end;
  logic        fresh;
  logic        open;

  // Segment statistics
  logic [15:0] peak;
  logic [9:0]  peak_position;
  logic [45:0] total;
  logic [10:0] count;

  logic        counted;
  logic        crossing;
  logic        closing;
  logic        higher;
  logic [5:0]  segment_window;
  logic [15:0] peak_next;
  logic [9:0]  position_next;
  logic [45:0] total_next;
  logic [10:0] count_next;

  assign counted = kind != GAP;
  assign crossing = {1'b0, position} + 11'd1 == region_end;
  assign closing = crossing || quarter_end;
  assign higher = fresh || code > peak;
  assign segment_window = kind == FIRST ? 6'd0 : window_index;
  assign peak_next = higher ? code : peak;
  assign position_next = higher ? position : peak_position;
  assign total_next = (fresh ? 46'd0 : total) + {10'd0, value};
  assign count_next = (fresh ? 11'd0 : count) + 11'd1;

  // Precompute the end of the window below, N - R(v - 2); windows are at least two long
  assign tail_window = segment_window;

  always_ff @(posedge clk) begin
    next_end <= points - 11'((edge_q + 25'd128) >> 8);
  end

  // Walk the regions
  always_ff @(posedge clk) begin
    if (start) begin
      kind <= start_kind;
      window_index <= start_window;
      region_end <= start_end;
      edge_q <= start_edge;
    end else if (step && crossing) begin
      case (kind)
        FIRST: begin
          window_index <= top_window;
          if (gap_empty) begin
            kind <= WINDOW;
            region_end <= top_end;
            edge_q <= top_edge;
          end else begin
            kind <= GAP;
            region_end <= gap_end;
          end
        end
        GAP: begin
          kind <= WINDOW;
          region_end <= top_end;
          edge_q <= top_edge;
        end
        default: begin
          window_index <= window_index - 6'd1;
          region_end <= next_end;
          edge_q <= edge_q - {7'd0, window};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
      open <= 1'b0;
    end else if (start) begin
      fresh <= 1'b1;
      open <= start_open;
    end else if (step) begin
      fresh <= crossing;
      open <= open && !crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      peak <= peak_next;
      peak_position <= position_next;
      total <= total_next;
      count <= count_next;
    end
  end

  assign tail_peak = peak;
  assign tail_position = peak_position;
  assign tail_total = total;
  assign tail_count = count;

  // Complete windows
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (step && counted && crossing && !open) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step && counted && crossing && !open) begin
      out_window <= segment_window;
      out_peak <= peak_next;
      out_position <= position_next;
      out_total <= total_next;
      out_count <= count_next;
    end
  end

  // Segments cut by the quarter edges
  always_ff @(posedge clk) begin
    if (reset || start) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      tail_through <= 1'b0;
    end else if (step && counted && closing) begin
      if (open && crossing) begin
        head_valid <= 1'b1;
      end
      if (!crossing) begin
        tail_valid <= 1'b1;
        tail_through <= open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && counted && open && crossing) begin
      head_peak <= peak_next;
      head_position <= position_next;
      head_total <= total_next;
      head_count <= count_next;
    end
  end

endmodule
