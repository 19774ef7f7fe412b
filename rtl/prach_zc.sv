// Root spectrum multiplier

module prach_zc
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic        read_first,
  /* verilator lint_off UNUSEDSIGNAL */
  // Passes are contiguous, so the first point alone restarts the recurrence
  input  logic        read_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  read_index,
  input  logic        read_size,
  input  pass_tag_t   read_tag,
  input  logic [31:0] read_data,

  input  logic        root_load,
  output logic        root_accept,
  input  logic [9:0]  root_u,
  input  logic        root_size,
  output logic        root_prepared,

  output logic        transform_in_valid,
  output logic        transform_in_first,
  output logic        transform_in_size,
  output pass_tag_t   transform_in_tag,
  output logic [31:0] transform_in_data
);

  localparam int ANGLE_SHIFT = 17;
  localparam logic [19:0] LTE_ANGLE_SCALE = 20'd159973;
  localparam logic [19:0] NR_ANGLE_SCALE  = 20'd965595;
  localparam logic [16:0] UNITY = 17'd32768;

  // Root preparation
  logic       activate;
  logic [9:0] active_inverse;
  logic [9:0] active_start;

  assign activate = read_valid && read_first && read_tag.inverse && read_tag.first_stream;

  prach_zc_root u_root (
    .clk            (clk),
    .reset          (reset),
    .root_load      (root_load),
    .root_accept    (root_accept),
    .root_u         (root_u),
    .root_size      (root_size),
    .root_prepared  (root_prepared),
    .activate       (activate),
    .active_inverse (active_inverse),
    .active_start   (active_start)
  );

  // Gate the pipeline while it holds no point. The busy flag is set exactly
  // when some stage from 1 to 7 holds a valid point.
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic busy;
  logic pipeline_enable;
  logic pipeline_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= read_valid | valid_1 | valid_2 | valid_3 | valid_4 | valid_5 | valid_6;
    end
  end

  assign pipeline_enable = reset | read_valid | busy;

  prach_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_enable),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // Stage 1: register the point
  logic        first_1;
  logic [9:0]  index_1;
  logic        size_1;
  pass_tag_t   tag_1;
  logic [31:0] data_1;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= read_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    first_1 <= read_first;
    index_1 <= read_index;
    size_1 <= read_size;
    tag_1 <= read_tag;
    data_1 <= read_data;
  end

  // Stage 2: phase recurrence over the allocation
  logic [10:0] length_1;
  logic [9:0]  half_length_1;
  logic [9:0]  upper_start_1;
  logic        allocated_1;
  logic [9:0]  phase_q;
  logic [9:0]  step_q;
  logic [9:0]  phase_now;
  logic [9:0]  step_now;
  logic [10:0] phase_sum;
  logic [10:0] step_sum;

  assign length_1 = size_1 == SIZE_256 ? 11'(NR_SEQUENCE_LENGTH) : 11'(LTE_SEQUENCE_LENGTH);
  assign half_length_1 = size_1 == SIZE_256 ? 10'd69 : 10'd419;
  assign upper_start_1 = size_1 == SIZE_256 ? 10'd187 : 10'd605;
  assign allocated_1 = index_1 <= half_length_1 || index_1 >= upper_start_1;

  // Start each pass at bin 0, subcarrier (N-1)/2, whose step is 1/2 mod N
  assign phase_now = first_1 ? active_start : phase_q;
  assign step_now = first_1 ? half_length_1 + 10'd1 : step_q;
  assign phase_sum = {1'b0, phase_now} + {1'b0, step_now};
  assign step_sum = {1'b0, step_now} + {1'b0, active_inverse};

  always_ff @(posedge pipeline_clk) begin
    if (valid_1 && tag_1.inverse && allocated_1) begin
      phase_q <= phase_sum >= length_1 ? 10'(phase_sum - length_1) : phase_sum[9:0];
      step_q <= step_sum >= length_1 ? 10'(step_sum - length_1) : step_sum[9:0];
    end
  end

  logic        first_2;
  logic        size_2;
  pass_tag_t   tag_2;
  logic [31:0] data_2;
  logic [9:0]  phase_2;
  logic        zero_2;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    first_2 <= first_1;
    size_2 <= size_1;
    tag_2 <= tag_1;
    data_2 <= data_1;
    phase_2 <= phase_now;
    zero_2 <= !allocated_1;
  end

  // Stage 3: binary angle, round(1024 phi / N)
  logic [19:0] angle_scale;
  logic [29:0] angle_product;
  logic [9:0]  angle_2;

  assign angle_scale = size_2 == SIZE_256 ? NR_ANGLE_SCALE : LTE_ANGLE_SCALE;
  assign angle_product = phase_2 * angle_scale;
  assign angle_2 = 10'((angle_product + 30'(1 << (ANGLE_SHIFT - 1))) >> ANGLE_SHIFT);

  logic        first_3;
  logic        size_3;
  pass_tag_t   tag_3;
  logic [31:0] data_3;
  logic [9:0]  angle_3;
  logic        zero_3;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    first_3 <= first_2;
    size_3 <= size_2;
    tag_3 <= tag_2;
    data_3 <= data_2;
    angle_3 <= angle_2;
    zero_3 <= zero_2;
  end

  // Stage 4: octant table
  logic [2:0]  octant_3;
  logic [6:0]  rest_3;
  logic [7:0]  table_index;
  logic [15:0] cosine_4;
  logic [15:0] sine_4;

  assign octant_3 = angle_3[9:7];
  assign rest_3 = angle_3[6:0];
  assign table_index = octant_3[0] ? 8'd128 - {1'b0, rest_3} : {1'b0, rest_3};

  prach_zc_table u_table (
    .clk    (pipeline_clk),
    .index  (table_index),
    .cosine (cosine_4),
    .sine   (sine_4)
  );

  logic        first_4;
  logic        size_4;
  pass_tag_t   tag_4;
  logic [31:0] data_4;
  logic        swap_4;
  logic        cosine_negative_4;
  logic        sine_negative_4;
  logic        zero_4;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    first_4 <= first_3;
    size_4 <= size_3;
    tag_4 <= tag_3;
    data_4 <= data_3;
    swap_4 <= octant_3[1] ^ octant_3[0];
    cosine_negative_4 <= octant_3[2] ^ octant_3[1];
    sine_negative_4 <= octant_3[2];
    zero_4 <= zero_3;
  end

  // Stage 5: signed coefficients, unity in forward passes, zero outside the allocation
  logic [16:0] cosine_magnitude;
  logic [16:0] sine_magnitude;
  logic [16:0] cosine_signed;
  logic [16:0] sine_signed;

  assign cosine_magnitude = {1'b0, swap_4 ? sine_4 : cosine_4};
  assign sine_magnitude = {1'b0, swap_4 ? cosine_4 : sine_4};
  assign cosine_signed = cosine_negative_4 ? -cosine_magnitude : cosine_magnitude;
  assign sine_signed = sine_negative_4 ? -sine_magnitude : sine_magnitude;

  logic        first_5;
  logic        size_5;
  pass_tag_t   tag_5;
  logic [31:0] data_5;
  logic [16:0] cosine_5;
  logic [16:0] sine_5;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    first_5 <= first_4;
    size_5 <= size_4;
    tag_5 <= tag_4;
    data_5 <= data_4;
    if (!tag_4.inverse) begin
      cosine_5 <= UNITY;
      sine_5 <= '0;
    end else if (zero_4) begin
      cosine_5 <= '0;
      sine_5 <= '0;
    end else begin
      cosine_5 <= cosine_signed;
      sine_5 <= sine_signed;
    end
  end

  // Stage 6: products
  logic signed [15:0] data_i_5;
  logic signed [15:0] data_q_5;

  assign data_i_5 = data_5[15:0];
  assign data_q_5 = data_5[31:16];

  logic              first_6;
  logic              size_6;
  pass_tag_t         tag_6;
  logic signed [32:0] product_ic;
  logic signed [32:0] product_qs;
  logic signed [32:0] product_qc;
  logic signed [32:0] product_is;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    first_6 <= first_5;
    size_6 <= size_5;
    tag_6 <= tag_5;
    product_ic <= data_i_5 * $signed(cosine_5);
    product_qs <= data_q_5 * $signed(sine_5);
    product_qc <= data_q_5 * $signed(cosine_5);
    product_is <= data_i_5 * $signed(sine_5);
  end

  // Stage 7: sum, round half up at 2^15 and saturate
  logic signed [19:0] scaled_i;
  logic signed [19:0] scaled_q;
  logic               overflow_i;
  logic               overflow_q;
  logic [15:0]        limit_i;
  logic [15:0]        limit_q;

  assign scaled_i = 20'((35'(product_ic) + 35'(product_qs) + 35'sd16384) >>> 15);
  assign scaled_q = 20'((35'(product_qc) - 35'(product_is) + 35'sd16384) >>> 15);
  assign overflow_i = scaled_i[19:15] != {5{scaled_i[15]}};
  assign overflow_q = scaled_q[19:15] != {5{scaled_q[15]}};
  assign limit_i = {scaled_i[19], {15{!scaled_i[19]}}};
  assign limit_q = {scaled_q[19], {15{!scaled_q[19]}}};

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      transform_in_valid <= 1'b0;
    end else begin
      transform_in_valid <= valid_6;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    transform_in_first <= first_6;
    transform_in_size <= size_6;
    transform_in_tag <= tag_6;
    transform_in_data[15:0] <= (scaled_i[15:0] & {16{!overflow_i}}) | (limit_i & {16{overflow_i}});
    transform_in_data[31:16] <= (scaled_q[15:0] & {16{!overflow_q}}) | (limit_q & {16{overflow_q}});
  end

endmodule
