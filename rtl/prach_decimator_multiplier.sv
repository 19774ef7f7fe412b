// Two-stage signed multiplier

module prach_decimator_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int WIDTH = A_WIDTH + B_WIDTH;

  logic signed [LOW_WIDTH:0]              low_part;
  logic signed [HIGH_WIDTH-1:0]           high_part;
  logic signed [A_WIDTH+LOW_WIDTH:0]      low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   high_product;
  logic signed [WIDTH-1:0]                low_extended;
  logic signed [WIDTH-1:0]                high_shifted;

  // Split b so that each stage holds half of the partial products
  assign low_part = signed'({1'b0, b[LOW_WIDTH-1:0]});
  assign high_part = b[B_WIDTH-1:LOW_WIDTH];

  always_ff @(posedge clk) begin
    low_product <= a * low_part;
    high_product <= a * high_part;
  end

  // Join the halves
  assign low_extended = WIDTH'(low_product);
  assign high_shifted = {high_product, {LOW_WIDTH{1'b0}}};

  always_ff @(posedge clk) begin
    product <= high_shifted + low_extended;
  end

endmodule
