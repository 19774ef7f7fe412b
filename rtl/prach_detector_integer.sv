// Integer part of a profile value

module prach_detector_integer (
  input  logic [15:0] code,
  output logic [35:0] value
);

  logic [10:0] significand;

  // Scale by 2^e and drop the 25 bits of bias and fraction
  assign significand = {code[15:10] != 6'd0, code[9:0]};
  assign value = 36'(({50'd0, significand} << code[15:10]) >> 25);

endmodule
