// PRACH transform engine

module prach_transform
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        transform_in_valid,
  input  logic        transform_in_first,
  input  logic        transform_in_size,
  input  pass_tag_t   transform_in_tag,
  input  logic [31:0] transform_in_data,
  output logic        transform_out_valid,
  output logic        transform_out_first,
  output logic        transform_out_size,
  output pass_tag_t   transform_out_tag,
  output logic [9:0]  transform_out_index,
  output logic [31:0] transform_out_data
);

  // Clock the pipeline only while a frame is inside. The gate stays open for
  // DRAIN_CYCLES after the last input point, more than the 1,060-cycle
  // latency of a 1,024-point frame.
  localparam int DRAIN_CYCLES = 1100;

  logic [10:0] drain;
  logic        engine_enable;
  logic        engine_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain <= '0;
    end else if (transform_in_valid) begin
      drain <= 11'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 11'd1;
    end
  end

  assign engine_enable = reset | transform_in_valid | (drain != '0);

  prach_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (engine_enable),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // Register the input, swapping I and Q for an inverse frame
  logic        start;
  logic        inverse;
  logic        held_inverse;
  logic        entry_long;
  logic        entry_short;
  logic        entry_size;
  pass_tag_t   entry_tag;
  logic [31:0] entry_data;

  assign start = transform_in_valid & transform_in_first;
  assign inverse = start ? transform_in_tag.inverse : held_inverse;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      held_inverse <= 1'b0;
      entry_long <= 1'b0;
      entry_short <= 1'b0;
    end else begin
      held_inverse <= inverse;
      entry_long <= start & (transform_in_size == SIZE_1024);
      entry_short <= start & (transform_in_size == SIZE_256);
    end
  end

  always_ff @(posedge engine_clk) begin
    entry_size <= transform_in_size;
    entry_tag <= transform_in_tag;
    entry_data <= inverse ? {transform_in_data[15:0], transform_in_data[31:16]} : transform_in_data;
  end

  // First pair and its twiddles, used by 1,024-point frames only
  logic        half_first;
  logic        half_size;
  pass_tag_t   half_tag;
  logic [31:0] half_data;
  logic        quarter_first;
  logic        quarter_size;
  pass_tag_t   quarter_tag;
  logic [31:0] quarter_data;

  prach_transform_butterfly #(
    .DELAY (512),
    .STAGE (1)
  ) u_butterfly_512 (
    .clk           (engine_clk),
    .memory_clk    (clk),
    .memory_enable (engine_enable),
    .reset         (reset),
    .in_first      (entry_long),
    .in_size       (entry_size),
    .in_tag        (entry_tag),
    .in_data       (entry_data),
    .out_first     (half_first),
    .out_size      (half_size),
    .out_tag       (half_tag),
    .out_data      (half_data)
  );

  prach_transform_butterfly #(
    .DELAY (256),
    .STAGE (2)
  ) u_butterfly_256 (
    .clk           (engine_clk),
    .memory_clk    (clk),
    .memory_enable (engine_enable),
    .reset         (reset),
    .in_first      (half_first),
    .in_size       (half_size),
    .in_tag        (half_tag),
    .in_data       (half_data),
    .out_first     (quarter_first),
    .out_size      (quarter_size),
    .out_tag       (quarter_tag),
    .out_data      (quarter_data)
  );

  logic        long_first;
  logic        long_size;
  pass_tag_t   long_tag;
  logic [31:0] long_data;

  prach_transform_twiddle #(
    .POINTS (1024)
  ) u_twiddle_1024 (
    .clk       (engine_clk),
    .reset     (reset),
    .in_first  (quarter_first),
    .in_size   (quarter_size),
    .in_tag    (quarter_tag),
    .in_data   (quarter_data),
    .out_first (long_first),
    .out_size  (long_size),
    .out_tag   (long_tag),
    .out_data  (long_data)
  );

  // Merge the long path and the 256-point bypass. A frame takes the merge from
  // its first point until the first point of a frame on the other path.
  logic        bypass;
  logic        take_bypass;
  logic        merge_first;
  logic        merge_size;
  pass_tag_t   merge_tag;
  logic [31:0] merge_data;

  assign take_bypass = entry_short | (bypass & !long_first);

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      bypass <= 1'b0;
      merge_first <= 1'b0;
    end else begin
      bypass <= take_bypass;
      merge_first <= entry_short | long_first;
    end
  end

  always_ff @(posedge engine_clk) begin
    merge_size <= take_bypass ? entry_size : long_size;
    merge_tag <= take_bypass ? entry_tag : long_tag;
    merge_data <= take_bypass ? entry_data : long_data;
  end

  // Shared pairs, each but the last followed by its twiddles
  logic        pair_first [5];
  logic        pair_size  [5];
  pass_tag_t   pair_tag   [5];
  logic [31:0] pair_data  [5];

  assign pair_first[0] = merge_first;
  assign pair_size[0] = merge_size;
  assign pair_tag[0] = merge_tag;
  assign pair_data[0] = merge_data;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic        middle_first;
    logic        middle_size;
    pass_tag_t   middle_tag;
    logic [31:0] middle_data;
    logic        turned_first;
    logic        turned_size;
    pass_tag_t   turned_tag;
    logic [31:0] turned_data;

    prach_transform_butterfly #(
      .DELAY (128 >> (2 * p)),
      .STAGE (3 + 2 * p)
    ) u_first (
      .clk           (engine_clk),
      .memory_clk    (clk),
      .memory_enable (engine_enable),
      .reset         (reset),
      .in_first      (pair_first[p]),
      .in_size       (pair_size[p]),
      .in_tag        (pair_tag[p]),
      .in_data       (pair_data[p]),
      .out_first     (middle_first),
      .out_size      (middle_size),
      .out_tag       (middle_tag),
      .out_data      (middle_data)
    );

    prach_transform_butterfly #(
      .DELAY (64 >> (2 * p)),
      .STAGE (4 + 2 * p)
    ) u_second (
      .clk           (engine_clk),
      .memory_clk    (clk),
      .memory_enable (engine_enable),
      .reset         (reset),
      .in_first      (middle_first),
      .in_size       (middle_size),
      .in_tag        (middle_tag),
      .in_data       (middle_data),
      .out_first     (turned_first),
      .out_size      (turned_size),
      .out_tag       (turned_tag),
      .out_data      (turned_data)
    );

    if (p < 3) begin : g_twiddle
      prach_transform_twiddle #(
        .POINTS (256 >> (2 * p))
      ) u_twiddle (
        .clk       (engine_clk),
        .reset     (reset),
        .in_first  (turned_first),
        .in_size   (turned_size),
        .in_tag    (turned_tag),
        .in_data   (turned_data),
        .out_first (pair_first[p+1]),
        .out_size  (pair_size[p+1]),
        .out_tag   (pair_tag[p+1]),
        .out_data  (pair_data[p+1])
      );
    end else begin : g_last
      assign pair_first[p+1] = turned_first;
      assign pair_size[p+1] = turned_size;
      assign pair_tag[p+1] = turned_tag;
      assign pair_data[p+1] = turned_data;
    end
  end

  // Number the output points and swap I and Q back for an inverse frame
  logic        last_first;
  logic        last_size;
  pass_tag_t   last_tag;
  logic [31:0] last_data;
  logic        swap_out;
  logic [9:0]  last_index;

  assign last_first = pair_first[4];
  assign last_size = pair_size[4];
  assign last_tag = pair_tag[4];
  assign last_data = pair_data[4];
  assign swap_out = last_first ? last_tag.inverse : transform_out_tag.inverse;
  assign last_index = transform_out_size == SIZE_256 ? 10'd255 : 10'd1023;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      transform_out_valid <= 1'b0;
      transform_out_first <= 1'b0;
      transform_out_size <= SIZE_1024;
      transform_out_tag <= '0;
      transform_out_index <= '0;
    end else begin
      transform_out_first <= last_first;
      if (last_first) begin
        transform_out_valid <= 1'b1;
        transform_out_size <= last_size;
        transform_out_tag <= last_tag;
        transform_out_index <= '0;
      end else if (transform_out_valid) begin
        transform_out_valid <= transform_out_index != last_index;
        transform_out_index <= transform_out_index + 1'b1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    transform_out_data <= swap_out ? {last_data[15:0], last_data[31:16]} : last_data;
  end

endmodule
