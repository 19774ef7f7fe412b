// Report queue and port

module prach_detector_report
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        scan_clk,
  input  logic        reset,
  input  logic        port_ready,

  input  logic        header_push,
  input  logic [63:0] header_beat,
  input  logic        window_issue,
  input  logic        result_valid,
  input  logic        result_detected,
  input  logic [63:0] result_beat,
  input  logic        finish,
  output logic        credit,
  output logic        scan_done,

  output logic [63:0] report_tdata,
  output logic        report_tvalid,
  input  logic        report_tready,
  output logic        report_tlast
);

  localparam int DEPTH = 4;

  // Hold the newest beat of a packet until it is known whether it is the last
  logic        held_valid;
  logic [63:0] held_beat;
  logic        push;

  assign push = (result_valid && result_detected) || finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (header_push) begin
      held_valid <= 1'b1;
    end else if (finish) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge scan_clk) begin
    if (header_push) begin
      held_beat <= header_beat;
    end else if (result_valid && result_detected) begin
      held_beat <= result_beat;
    end
  end

  // Queue
  logic [64:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        load;
  logic        pop;
  logic        abort_pending;
  logic [2:0]  in_flight;
  logic        port_valid;

  assign load = !port_valid || report_tready;
  assign pop = load && !abort_pending && count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge scan_clk) begin
    if (push) begin
      entries[write_pointer] <= {finish, held_beat};
    end
  end

  // Reserve room for every beat that the windows in flight may give
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 3'd0;
    end else begin
      in_flight <= in_flight + {2'd0, window_issue} - {2'd0, result_valid};
    end
  end

  assign credit = {1'b0, count} + {3'd0, held_valid} + {1'b0, in_flight} < 4'(DEPTH);
  assign scan_done = finish;

  // Port register; the abort beat goes first after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      abort_pending <= 1'b1;
      port_valid <= 1'b0;
    end else if (load) begin
      abort_pending <= 1'b0;
      port_valid <= abort_pending || count != 3'd0;
    end
  end

  // Gate the valid with the synchronized reset, which clears the register
  // only one edge later, so that no beat is offered in the first reset cycle
  assign report_tvalid = port_valid && port_ready;

  // Load only a real beat, so that report_tlast is never unknown after reset
  always_ff @(posedge clk) begin
    if (load && (abort_pending || count != 3'd0)) begin
      report_tdata <= abort_pending ? {BEAT_ABORT, 62'd0} : entries[read_pointer][63:0];
      report_tlast <= abort_pending || entries[read_pointer][64];
    end
  end

endmodule
