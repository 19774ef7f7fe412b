// Decimator multiply-accumulate lane

module prach_decimator_lane #(
  parameter int LANES = 8,
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               issue,
  input  logic [3:0]         tap_select,
  input  logic signed [16:0] sample,
  input  logic               shift_first,
  input  logic               shift_second,
  input  logic               transfer,
  input  logic               clear,
  input  logic signed [21:0] neighbor_first,
  input  logic signed [21:0] neighbor_second,
  output logic signed [21:0] head_first,
  output logic signed [21:0] head_second,
  output logic signed [21:0] next_second
);

  localparam int RING = 32;
  localparam int PRODUCT_SHIFT = 13;
  localparam logic signed [21:0] START_FIRST = 22'(8 + 4 * LANES);
  localparam logic signed [21:0] START_SECOND = 22'(8 + 3 * LANES);

  logic signed [15:0] taps [16];
  logic signed [15:0] coefficient;
  logic signed [32:0] product;
  logic signed [21:0] own;
  logic signed [21:0] neighbor;
  logic signed [21:0] start;
  logic signed [21:0] accumulator;
  logic signed [21:0] total;
  logic signed [21:0] ring_first [RING];
  logic signed [21:0] ring_second [RING];

  // Coefficients of this lane: stage 1 taps 8 LANE + j, stage 2 taps
  // 3 LANE + j and 3 (LANE + LANES) + j
  function automatic logic signed [15:0] tap(input int select);
    if (select < 8) begin
      tap = prach_filter_coefficients::stage1_tap(LANES, 8 * LANE + select);
    end else if (select < 11) begin
      tap = prach_filter_coefficients::stage2_tap(LANES, 3 * LANE + select - 8);
    end else if (select < 14) begin
      tap = prach_filter_coefficients::stage2_tap(LANES, 3 * (LANE + LANES) + select - 11);
    end else begin
      tap = '0;
    end
  endfunction

  for (genvar i = 0; i < 16; i++) begin : g_tap
    assign taps[i] = tap(i);
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      coefficient <= taps[tap_select];
    end
  end

  prach_decimator_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (16)
  ) u_multiplier (
    .clk     (clk),
    .a       (sample),
    .b       (coefficient),
    .product (product)
  );

  // Start a new output, take the one from the next lane, or go on
  assign own = shift_second ? ring_second[0] : ring_first[0];
  assign neighbor = shift_second ? neighbor_second : neighbor_first;
  assign start = shift_second ? START_SECOND : START_FIRST;

  always_comb begin
    if (clear) begin
      accumulator = start;
    end else if (transfer) begin
      accumulator = neighbor;
    end else begin
      accumulator = own;
    end
  end

  assign total = accumulator + 22'(product >>> PRODUCT_SHIFT);

  // Rotate the accumulator rings, one slot a cycle
  always_ff @(posedge clk) begin
    if (shift_first) begin
      for (int i = 0; i < RING - 1; i++) begin
        ring_first[i] <= ring_first[i + 1];
      end
      ring_first[RING - 1] <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_second) begin
      for (int i = 0; i < RING - 1; i++) begin
        ring_second[i] <= ring_second[i + 1];
      end
      ring_second[RING - 1] <= total;
    end
  end

  assign head_first = ring_first[0];
  assign head_second = ring_second[0];
  assign next_second = ring_second[1];

endmodule
