// Transform butterfly stage

module prach_transform_butterfly
  import prach_pkg::*;
#(
  parameter int DELAY = 1,
  parameter int STAGE = 1
) (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        memory_enable,
  input  logic        reset,
  input  logic        in_first,
  input  logic        in_size,
  input  pass_tag_t   in_tag,
  input  logic [31:0] in_data,
  output logic        out_first,
  output logic        out_size,
  output pass_tag_t   out_tag,
  output logic [31:0] out_data
);

  // A forward frame halves in the first six stages that it passes. Stages 1
  // and 2 see 1,024-point frames only, and a 256-point frame enters at stage 3.
  localparam int FORWARD_HALVINGS = 6;
  localparam bit HALVE_1024 = STAGE <= FORWARD_HALVINGS;
  localparam bit HALVE_256 = STAGE - 2 <= FORWARD_HALVINGS;

  localparam bit SECOND = STAGE % 2 == 0;
  localparam int DELAY_BITS = $clog2(DELAY);
  localparam int COUNT_BITS = SECOND ? DELAY_BITS + 2 : DELAY_BITS + 1;

  // Saturate a halved or whole sum to 16 bits
  function automatic logic [15:0] limit(input logic signed [17:0] value, input logic shift);
    logic signed [17:0] scaled;
    scaled = shift ? value >>> 1 : value;
    if (scaled > 18'sd32767) begin
      limit = 16'h7fff;
    end else if (scaled < -18'sd32768) begin
      limit = 16'h8000;
    end else begin
      limit = scaled[15:0];
    end
  endfunction

  // Phase within the frame, restarted by each first point
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] phase;
  logic                  combine;
  logic                  turn;
  logic                  pending;

  assign phase = in_first ? '0 : count;
  assign combine = phase[DELAY_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= phase + 1'b1;
    end
  end

  // Turn the later point by -j in the second half of a pair block
  if (SECOND) begin : g_turn
    assign turn = combine & phase[COUNT_BITS-1];
  end else begin : g_no_turn
    assign turn = 1'b0;
  end

  // Frame size and tag
  logic      size;
  pass_tag_t tag;
  logic      shift;

  always_ff @(posedge clk) begin
    if (in_first) begin
      size <= in_size;
      tag <= in_tag;
    end
  end

  assign shift = tag.inverse || (size == SIZE_256 ? HALVE_256 : HALVE_1024);

  // Butterfly on the delayed and the new point
  logic        [31:0] delayed;
  logic signed [17:0] new_real;
  logic signed [17:0] new_imag;
  logic signed [17:0] old_real;
  logic signed [17:0] old_imag;
  logic signed [17:0] carry;
  logic        [31:0] sum;
  logic        [31:0] difference;
  logic        [31:0] delay_in;

  assign old_real = 18'(signed'(delayed[15:0]));
  assign old_imag = 18'(signed'(delayed[31:16]));
  assign new_real = turn ? 18'(signed'(in_data[31:16])) : 18'(signed'(in_data[15:0]));
  assign new_imag = turn ? -18'(signed'(in_data[15:0])) : 18'(signed'(in_data[31:16]));
  assign carry = {17'd0, shift};

  assign sum[15:0] = limit(old_real + new_real + carry, shift);
  assign sum[31:16] = limit(old_imag + new_imag + carry, shift);
  assign difference[15:0] = limit(old_real - new_real + carry, shift);
  assign difference[31:16] = limit(old_imag - new_imag + carry, shift);

  assign delay_in = combine ? difference : in_data;

  always_ff @(posedge clk) begin
    out_data <= combine ? sum : delayed;
  end

  // Delay line of DELAY points
  if (DELAY >= 128) begin : g_memory
    prach_transform_delay_memory #(
      .DELAY (DELAY)
    ) u_delay (
      .clk           (clk),
      .memory_clk    (memory_clk),
      .memory_enable (memory_enable),
      .reset         (reset),
      .in_data       (delay_in),
      .out_data      (delayed)
    );
  end else begin : g_flops
    logic [31:0] line [DELAY];
    logic        unused_memory_clk;
    logic        unused_memory_enable;

    assign unused_memory_clk = memory_clk;
    assign unused_memory_enable = memory_enable;

    always_ff @(posedge clk) begin
      line[0] <= delay_in;
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end

    assign delayed = line[DELAY-1];
  end

  // Mark the first output point, DELAY cycles after the first input point
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      out_first <= 1'b0;
    end else begin
      pending <= in_first | (pending & (phase != COUNT_BITS'(DELAY)));
      out_first <= pending & (phase == COUNT_BITS'(DELAY));
    end
  end

  assign out_size = size;
  assign out_tag = tag;

endmodule
