// Noise floor and detection

module prach_detector_noise
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  root_info_t  root,

  input  logic        window_valid,
  input  logic [5:0]  window_index,
  input  logic [15:0] window_peak,
  input  logic [9:0]  window_position,
  input  logic [45:0] window_total,
  input  logic [10:0] window_count,

  output logic        result_valid,
  output logic        result_detected,
  output logic [63:0] result_beat,
  output logic        empty
);

  localparam int STAGES = 10;

  logic [STAGES-1:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], window_valid};
    end
  end

  assign empty = valid == '0;
  assign result_valid = valid[STAGES-1];

  // Stage 0: register the merged window
  // The merge adds a lane's total to the running total behind a lane select,
  // so the subtraction of the peak gets a cycle of its own.
  logic [5:0]  index_0;
  logic [15:0] peak_0;
  logic [9:0]  position_0;
  logic [45:0] total_0;
  logic [10:0] count_0;

  always_ff @(posedge clk) begin
    index_0 <= window_index;
    peak_0 <= window_peak;
    position_0 <= window_position;
    total_0 <= window_total;
    count_0 <= window_count;
  end

  // Stage 1: window sum without the peak, and the window edge R(v)
  logic [35:0] peak_value;
  logic [45:0] difference_1;
  logic [9:0]  divisor_1;
  logic [23:0] edge_product_1;
  logic [5:0]  index_1;
  logic [15:0] peak_1;
  logic [9:0]  position_1;

  prach_detector_integer u_peak (
    .code  (peak_0),
    .value (peak_value)
  );

  always_ff @(posedge clk) begin
    difference_1 <= total_0 - {10'd0, peak_value};
    divisor_1 <= 10'(count_0 - 11'd1);
    edge_product_1 <= index_0 * root.window;
    index_1 <= index_0;
    peak_1 <= peak_0;
    position_1 <= position_0;
  end

  // Stage 2: normalize the sum to 16 bits and the divisor to 10, place the peak
  logic [5:0]  length;
  logic [3:0]  divisor_length;
  logic [9:0]  window_edge;
  logic [9:0]  delay;

  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 46; i++) begin
      if (difference_1[i]) length = 6'(i + 1);
    end
  end

  always_comb begin
    divisor_length = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (divisor_1[i]) divisor_length = 4'(i + 1);
    end
  end

  assign window_edge = 10'((edge_product_1 + 24'd128) >> 8);
  assign delay = root.size == SIZE_256 ? {2'd0, 8'(position_1 + window_edge)} : position_1 + window_edge;

  logic [15:0] numerator_2;
  logic [9:0]  divisor_2;
  logic [5:0]  length_2;
  logic [3:0]  divisor_length_2;
  logic        zero_2;
  logic [5:0]  index_2;
  logic [15:0] peak_2;
  logic [9:0]  delay_2;

  always_ff @(posedge clk) begin
    numerator_2 <= 16'((difference_1 << (6'd46 - length)) >> 30);
    divisor_2 <= divisor_1 << (4'd10 - divisor_length);
    length_2 <= length;
    divisor_length_2 <= divisor_length;
    zero_2 <= difference_1 == 46'd0;
    index_2 <= index_1;
    peak_2 <= peak_1;
    delay_2 <= delay;
  end

  // Stages 3 to 6: 13 quotient bits of (numerator x 64) / divisor, four, three, three and three a stage
  logic [9:0]  remainder [4:7];
  logic [12:0] quotient [4:7];
  logic [12:0] bits [4:7];
  logic [9:0]  divisor [4:7];
  logic [5:0]  length_d [4:7];
  logic [3:0]  divisor_length_d [4:7];
  logic        zero_d [4:7];
  logic [5:0]  index_d [4:7];
  logic [15:0] peak_d [4:7];
  logic [9:0]  delay_d [4:7];

  // Divide: stage s takes the remainder of stage s - 1
  for (genvar stage = 3; stage < 7; stage++) begin : g_divide
    localparam int COUNT = stage == 3 ? 4 : 3;
    localparam int TOP = stage == 3 ? 12 : 8 - 3 * (stage - 4);

    logic [9:0]  remainder_in;
    logic [12:0] quotient_in;
    logic [12:0] bits_in;
    logic [9:0]  divisor_in;
    logic [9:0]  remainder_out;
    logic [12:0] quotient_out;

    if (stage == 3) begin : g_first
      assign remainder_in = {1'b0, numerator_2[15:7]};
      assign quotient_in = 13'd0;
      assign bits_in = {numerator_2[6:0], 6'd0};
      assign divisor_in = divisor_2;
    end else begin : g_next
      assign remainder_in = remainder[stage];
      assign quotient_in = quotient[stage];
      assign bits_in = bits[stage];
      assign divisor_in = divisor[stage];
    end

    always_comb begin
      logic [10:0] trial;
      remainder_out = remainder_in;
      quotient_out = quotient_in;
      for (int i = TOP; i > TOP - COUNT; i--) begin
        trial = {remainder_out, bits_in[i]};
        if (trial >= {1'b0, divisor_in}) begin
          remainder_out = 10'(trial - {1'b0, divisor_in});
          quotient_out[i] = 1'b1;
        end else begin
          remainder_out = trial[9:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      remainder[stage + 1] <= remainder_out;
      quotient[stage + 1] <= quotient_out;
      bits[stage + 1] <= bits_in;
      divisor[stage + 1] <= divisor_in;
    end
  end

  always_ff @(posedge clk) begin
    length_d[4] <= length_2;
    divisor_length_d[4] <= divisor_length_2;
    zero_d[4] <= zero_2;
    index_d[4] <= index_2;
    peak_d[4] <= peak_2;
    delay_d[4] <= delay_2;
    for (int stage = 5; stage < 8; stage++) begin
      length_d[stage] <= length_d[stage - 1];
      divisor_length_d[stage] <= divisor_length_d[stage - 1];
      zero_d[stage] <= zero_d[stage - 1];
      index_d[stage] <= index_d[stage - 1];
      peak_d[stage] <= peak_d[stage - 1];
      delay_d[stage] <= delay_d[stage - 1];
    end
  end

  // Stage 7: round the quotient half up to the 16-bit format
  logic [12:0] quotient_7;
  logic [11:0] mantissa;
  logic [11:0] rounded;
  logic [5:0]  exponent;
  logic        unused_hidden;

  assign quotient_7 = quotient[7];
  assign mantissa = quotient_7[12] ? quotient_7[12:1] : quotient_7[11:0];
  assign rounded = {1'b0, mantissa[11:1]} + {11'd0, mantissa[0]};
  assign unused_hidden = rounded[10];
  assign exponent = 6'd14 + length_d[7] - {2'd0, divisor_length_d[7]} + {5'd0, quotient_7[12]} + {5'd0, rounded[11]};

  logic [15:0] noise_8;
  logic [5:0]  index_8;
  logic [15:0] peak_8;
  logic [9:0]  delay_8;

  always_ff @(posedge clk) begin
    noise_8 <= zero_d[7] ? 16'd0 : {exponent, rounded[9:0]};
    index_8 <= index_d[7];
    peak_8 <= peak_d[7];
    delay_8 <= delay_d[7];
  end

  // Stage 8: threshold times noise, exactly
  logic [10:0] threshold_significand;
  logic [10:0] noise_significand;
  logic [21:0] product_9;
  logic signed [7:0] shift_9;
  logic [15:0] noise_9;
  logic [5:0]  index_9;
  logic [15:0] peak_9;
  logic [9:0]  delay_9;

  assign threshold_significand = {root.threshold[15:10] != 6'd0, root.threshold[9:0]};
  assign noise_significand = {noise_8[15:10] != 6'd0, noise_8[9:0]};

  always_ff @(posedge clk) begin
    product_9 <= threshold_significand * noise_significand;
    shift_9 <= 8'(peak_8[15:10]) - 8'(root.threshold[15:10]) - 8'(noise_8[15:10]) + 8'sd25;
    noise_9 <= noise_8;
    index_9 <= index_8;
    peak_9 <= peak_8;
    delay_9 <= delay_8;
  end

  // Stage 9: compare and form the beat
  logic [10:0] peak_significand;
  logic [21:0] peak_scaled;
  logic        detected;
  logic [5:0]  preamble;

  assign peak_significand = {peak_9[15:10] != 6'd0, peak_9[9:0]};
  assign peak_scaled = {11'd0, peak_significand} << shift_9[1:0] << 8;

  // A window with no power holds no preamble, so a zero peak is detected
  // only at a threshold of 0, where every window is reported
  assign detected = root.threshold[15:10] == 6'd0
                    || (peak_significand != 11'd0
                        && (product_9 == 22'd0 || shift_9 >= 8'sd12
                            || (shift_9 > 8'sd8 && peak_scaled >= product_9)));
  assign preamble = 6'(root.header.root_index * root.shifts) + index_9;

  always_ff @(posedge clk) begin
    result_detected <= detected;
    result_beat <= {BEAT_DETECTION, preamble, index_9, delay_9, peak_9, noise_9, 8'd0};
  end

endmodule
