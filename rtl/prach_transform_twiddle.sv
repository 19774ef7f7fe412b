// Transform twiddle multiplier

module prach_transform_twiddle
  import prach_pkg::*;
#(
  parameter int POINTS = 1024
) (
  input  logic        clk,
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

  localparam int POINT_BITS = $clog2(POINTS);
  localparam int REST_BITS = POINT_BITS - 3;
  localparam int LATENCY = 6;

  // Saturate a product sum to 16 bits
  function automatic logic [15:0] limit(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      limit = 16'h7fff;
    end else if (value < -18'sd32768) begin
      limit = 16'h8000;
    end else begin
      limit = value[15:0];
    end
  endfunction

  // Position within the block, restarted by each first point
  logic [POINT_BITS-1:0] count;
  logic [POINT_BITS-1:0] phase;

  assign phase = in_first ? '0 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= phase + 1'b1;
    end
  end

  // Exponent of quarter q is the index times 0, 2, 1 or 3, the bit reverse of q
  logic [1:0]            quarter;
  logic [POINT_BITS-1:0] index;
  logic [POINT_BITS-1:0] exponent;
  logic [2:0]            octant;
  logic [REST_BITS-1:0]  rest;
  logic [REST_BITS:0]    offset;

  assign quarter = phase[POINT_BITS-1 -: 2];
  assign index = {2'b00, phase[POINT_BITS-3:0]};
  assign exponent = (quarter[1] ? index : '0) + (quarter[0] ? {index[POINT_BITS-2:0], 1'b0} : '0);

  // Fold the angle into the first octant
  assign octant = exponent[POINT_BITS-1 -: 3];
  assign rest = exponent[REST_BITS-1:0];
  assign offset = octant[0] ? (REST_BITS+1)'(1 << REST_BITS) - (REST_BITS+1)'(rest) : (REST_BITS+1)'(rest);

  logic [7:0]  table_address;
  logic [2:0]  fold_octant;
  logic [14:0] cosine;
  logic [14:0] sine;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [2:0]  table_octant;

  always_ff @(posedge clk) begin
    table_address <= 8'(offset) << (10 - POINT_BITS);
    fold_octant <= octant;
  end

  // Look up the octant table
  prach_transform_twiddle_table u_table (
    .address (table_address),
    .cosine  (cosine),
    .sine    (sine)
  );

  always_ff @(posedge clk) begin
    table_cosine <= cosine;
    table_sine <= sine;
    table_octant <= fold_octant;
  end

  // Pick the magnitudes of c, c + d and d - c for the twiddle c + j d, and their
  // signs, from the octant
  logic [15:0] sum_magnitude;
  logic [15:0] difference_magnitude;
  logic        swap;
  logic        wide_sum;
  logic        negate_real;
  logic        negate_sum;
  logic        negate_difference;

  assign sum_magnitude = 16'(table_cosine) + 16'(table_sine);
  assign difference_magnitude = 16'(table_cosine) - 16'(table_sine);
  assign swap = table_octant[0] ^ table_octant[1];
  assign wide_sum = table_octant[1];
  assign negate_real = table_octant[1] | table_octant[2];
  assign negate_sum = table_octant != 3'd0 && table_octant != 3'd5;
  assign negate_difference = !table_octant[2] && table_octant != 3'd3;

  // Form a + b while the twiddle is looked up
  logic        [31:0] point;
  logic signed [15:0] held_real;
  logic signed [15:0] held_imag;
  logic signed [16:0] held_sum;

  always_ff @(posedge clk) begin
    point <= in_data;
    held_real <= point[15:0];
    held_imag <= point[31:16];
    held_sum <= 17'(signed'(point[15:0])) + 17'(signed'(point[31:16]));
  end

  // Give the factors their signs: k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)
  logic signed [17:0] factor_first;
  logic signed [16:0] factor_second;
  logic signed [16:0] factor_third;
  logic        [15:0] scale_first;
  logic        [15:0] scale_second;
  logic        [15:0] scale_third;

  always_ff @(posedge clk) begin
    factor_first <= negate_real ? -18'(held_sum) : 18'(held_sum);
    factor_second <= negate_difference ? -17'(held_real) : 17'(held_real);
    factor_third <= negate_sum ? -17'(held_imag) : 17'(held_imag);
    scale_first <= {1'b0, swap ? table_sine : table_cosine};
    scale_second <= wide_sum ? difference_magnitude : sum_magnitude;
    scale_third <= wide_sum ? sum_magnitude : difference_magnitude;
  end

  // Multiply by three slices of each magnitude
  logic signed [24:0] first_high;
  logic signed [23:0] first_middle;
  logic signed [23:0] first_low;
  logic signed [23:0] second_high;
  logic signed [22:0] second_middle;
  logic signed [22:0] second_low;
  logic signed [23:0] third_high;
  logic signed [22:0] third_middle;
  logic signed [22:0] third_low;

  always_ff @(posedge clk) begin
    first_high <= factor_first * signed'({1'b0, scale_first[15:10]});
    first_middle <= factor_first * signed'({1'b0, scale_first[9:5]});
    first_low <= factor_first * signed'({1'b0, scale_first[4:0]});
    second_high <= factor_second * signed'({1'b0, scale_second[15:10]});
    second_middle <= factor_second * signed'({1'b0, scale_second[9:5]});
    second_low <= factor_second * signed'({1'b0, scale_second[4:0]});
    third_high <= factor_third * signed'({1'b0, scale_third[15:10]});
    third_middle <= factor_third * signed'({1'b0, scale_third[9:5]});
    third_low <= factor_third * signed'({1'b0, scale_third[4:0]});
  end

  // Add the slices with half an output step for rounding: real k1 - k3, imaginary k1 + k2
  localparam logic signed [32:0] HALF = 33'sd16384;

  logic signed [32:0] first_product;
  logic signed [32:0] second_product;
  logic signed [32:0] third_product;
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;
  logic signed [17:0] rounded_real;
  logic signed [17:0] rounded_imag;

  assign first_product = (33'(first_high) <<< 10) + (33'(first_middle) <<< 5) + 33'(first_low);
  assign second_product = (33'(second_high) <<< 10) + (33'(second_middle) <<< 5) + 33'(second_low);
  assign third_product = (33'(third_high) <<< 10) + (33'(third_middle) <<< 5) + 33'(third_low);
  assign product_real = first_product - third_product + HALF;
  assign product_imag = first_product + second_product + HALF;

  // Drop the fraction, then saturate
  always_ff @(posedge clk) begin
    rounded_real <= 18'(product_real >>> 15);
    rounded_imag <= 18'(product_imag >>> 15);
  end

  always_ff @(posedge clk) begin
    out_data[15:0] <= limit(rounded_real);
    out_data[31:16] <= limit(rounded_imag);
  end

  // Carry the first mark, size and tag
  logic [LATENCY-1:0] first_line;
  logic               size;
  pass_tag_t          tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_line <= '0;
    end else begin
      first_line <= {first_line[LATENCY-2:0], in_first};
    end
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      size <= in_size;
      tag <= in_tag;
    end
  end

  assign out_first = first_line[LATENCY-1];
  assign out_size = size;
  assign out_tag = tag;

endmodule
