// Profile adder in the 16-bit floating-point format

module prach_detector_add (
  input  logic        clk,
  input  logic [15:0] augend,
  input  logic [15:0] addend,
  output logic [15:0] sum
);

  // Align the smaller operand and add
  logic        swap;
  logic [15:0] larger;
  logic [15:0] smaller;
  logic [5:0]  difference;
  logic [10:0] larger_significand;
  logic [11:0] smaller_shifted;
  logic [11:0] total;

  assign swap = addend[15:10] > augend[15:10];
  assign larger = swap ? addend : augend;
  assign smaller = swap ? augend : addend;
  assign difference = larger[15:10] - smaller[15:10];
  assign larger_significand = {larger[15:10] != 6'd0, larger[9:0]};

  // A shift of 12 or more leaves nothing, guard bit included
  assign smaller_shifted = {smaller[15:10] != 6'd0, smaller[9:0], 1'b0} >> difference;
  assign total = {1'b0, larger_significand} + {1'b0, smaller_shifted[11:1]};

  logic [11:0] total_q;
  logic        guard_q;
  logic [5:0]  exponent_q;

  always_ff @(posedge clk) begin
    total_q <= total;
    guard_q <= smaller_shifted[0];
    exponent_q <= larger[15:10];
  end

  // Normalize and round half up
  logic [11:0] mantissa;
  logic [11:0] rounded;
  logic [5:0]  exponent;
  logic        unused_hidden;

  assign mantissa = total_q[11] ? total_q : {total_q[10:0], guard_q};
  assign rounded = {1'b0, mantissa[11:1]} + {11'd0, mantissa[0]};
  assign unused_hidden = rounded[10];
  assign exponent = exponent_q + {5'd0, total_q[11]} + {5'd0, rounded[11]};

  always_ff @(posedge clk) begin
    sum <= {exponent, rounded[9:0]};
  end

endmodule
