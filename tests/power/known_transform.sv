// Known transform output and delay-line captures

module prach_known_transform (
  input logic        clk,
  input logic        engine_clk,
  input logic        reset,
  input logic        engine_enable,
  input logic        out_valid,
  input logic        out_first,
  input logic [31:0] out_data
);

  localparam int SHOWN = 5;

  longint unsigned points;
  longint unsigned unknown_points;
  longint unsigned unknown_valid;
  int              frames;
  int              closings;
  int              idle_returns;
  bit              closed_since_frame;
  logic            enable_before;

  initial begin
    points = 0;
    unknown_points = 0;
    unknown_valid = 0;
    frames = 0;
    closings = 0;
    idle_returns = 0;
    closed_since_frame = 1'b0;
    enable_before = 1'b0;
  end

  // Count gate closings and the frames that follow one
  always @(posedge clk) begin
    if ($sampled(reset) === 1'b0 && enable_before === 1'b1 && $sampled(engine_enable) === 1'b0) begin
      closings++;
      closed_since_frame = 1'b1;
    end
    enable_before = $sampled(engine_enable);
  end

  always @(posedge engine_clk) begin
    if ($sampled(reset) === 1'b0 && $sampled(out_first) === 1'b1) begin
      if (frames > 0 && closed_since_frame) begin
        idle_returns++;
      end
      frames++;
      closed_since_frame = 1'b0;
    end
    if ($sampled(reset) === 1'b0 && $sampled(out_valid) === 1'b1) begin
      points++;
    end
  end

  a_valid_known: assert property (@(posedge clk) disable iff (reset !== 1'b0) !$isunknown(out_valid))
    else begin
      unknown_valid++;
      if (unknown_valid <= SHOWN) begin
        $error("known data: FAIL transform_out_valid unknown");
      end
    end

  a_data_known: assert property (@(posedge clk) disable iff (reset !== 1'b0) out_valid |-> !$isunknown(out_data))
    else begin
      unknown_points++;
      if (unknown_points <= SHOWN) begin
        $error("known data: FAIL transform_out_data %h unknown while transform_out_valid is high", $sampled(out_data));
      end
    end

  final begin
    $display("known data: transform %0d frames, %0d valid points, %0d with unknown data, %0d unknown valid cycles",
             frames, points, unknown_points, unknown_valid);
    $display("known data: transform gate closed %0d times, %0d frames after an idle gate", closings, idle_returns);
  end

endmodule

module prach_known_delay (
  input logic        memory_clk,
  input logic        reset,
  input logic        memory_enable,
  input logic        write_cycle,
  input logic [63:0] read_word
);

  longint unsigned captures;
  longint unsigned idle_captures;
  longint unsigned stored_unknown_captures;
  bit              read_before;
  string           instance_name;

  initial begin
    captures = 0;
    idle_captures = 0;
    stored_unknown_captures = 0;
    read_before = 1'b0;
  end

  // Count on the free clock, because the engine registers take an edge
  // exactly where the macro is enabled. An unknown word captured after an
  // edge without a read comes from the idle macro. One captured after a read
  // was stored unknown, either never written or written from a register
  // that had not yet been loaded.
  always @(posedge memory_clk) begin
    if ($sampled(reset) === 1'b0 && $sampled(memory_enable) === 1'b1 && $sampled(write_cycle) === 1'b1) begin
      captures++;
      if ($isunknown($sampled(read_word))) begin
        if (read_before) begin
          stored_unknown_captures++;
        end else begin
          idle_captures++;
        end
      end
    end
    read_before = $sampled(memory_enable) === 1'b1 && $sampled(write_cycle) === 1'b0;
  end

  final begin
    instance_name = $sformatf("%m");
    $display("known data: delay %s %0d captures, %0d unknown after an idle edge, %0d unknown from a stored unknown word",
             instance_name, captures, idle_captures, stored_unknown_captures);
  end

endmodule

bind prach_transform prach_known_transform u_known_transform (
  .clk           (clk),
  .engine_clk    (engine_clk),
  .reset         (reset),
  .engine_enable (engine_enable),
  .out_valid     (transform_out_valid),
  .out_first     (transform_out_first),
  .out_data      (transform_out_data)
);

bind prach_transform_delay_memory prach_known_delay u_known_delay (
  .memory_clk    (memory_clk),
  .reset         (reset),
  .memory_enable (memory_enable),
  .write_cycle   (write_cycle),
  .read_word     (read_word)
);
