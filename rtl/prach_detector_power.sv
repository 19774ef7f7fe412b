// Output power and group gathering

module prach_detector_power
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        accumulate_clk,
  input  logic        reset,

  input  logic        transform_out_valid,
  input  logic        transform_out_size,
  input  logic        transform_out_inverse,
  input  logic [2:0]  transform_out_flags,
  input  logic [9:0]  transform_out_index,
  input  logic [31:0] transform_out_data,

  output logic        group_valid,
  input  logic        group_take,
  output logic [7:0]  group_word,
  output logic [63:0] group_power,
  output logic        group_slot,
  output logic        group_first,
  output logic        group_finish
);

  // Take the outputs of inverse passes
  logic        valid_0;
  logic        size_0;
  logic [2:0]  flags_0;
  logic [9:0]  index_0;
  logic [31:0] data_0;

  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= transform_out_valid && transform_out_inverse;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    size_0 <= transform_out_size;
    flags_0 <= transform_out_flags;
    index_0 <= transform_out_index;
    data_0 <= transform_out_data;
  end

  // Square
  logic signed [15:0] data_i;
  logic signed [15:0] data_q;
  logic        valid_1;
  logic        size_1;
  logic [2:0]  flags_1;
  logic [9:0]  index_1;
  logic [31:0] square_i;
  logic [31:0] square_q;

  assign data_i = data_0[15:0];
  assign data_q = data_0[31:16];

  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    size_1 <= size_0;
    flags_1 <= flags_0;
    index_1 <= index_0;
    square_i <= 32'(data_i * data_i);
    square_q <= 32'(data_q * data_q);
  end

  // Sum, at most 2^31
  logic        valid_2;
  logic        size_2;
  logic [2:0]  flags_2;
  logic [9:0]  index_2;
  logic [31:0] total_2;

  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    size_2 <= size_1;
    flags_2 <= flags_1;
    index_2 <= index_1;
    total_2 <= square_i + square_q;
  end

  // Normalize to a leading one at bit 31
  logic [4:0]  leading;

  always_comb begin
    leading = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (total_2[i]) leading = 5'(i);
    end
  end

  logic        valid_3;
  logic        size_3;
  logic [2:0]  flags_3;
  logic [9:0]  index_3;
  logic        zero_3;
  logic [4:0]  leading_3;
  logic [11:0] mantissa_3;

  always_ff @(posedge accumulate_clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    size_3 <= size_2;
    flags_3 <= flags_2;
    index_3 <= index_2;
    zero_3 <= total_2 == 32'd0;
    leading_3 <= leading;
    mantissa_3 <= 12'((total_2 << (5'd31 - leading)) >> 20);
  end

  // Round half up to the 16-bit format
  logic [11:0] rounded;
  logic [5:0]  exponent;
  logic [15:0] code;
  logic        unused_hidden;

  assign rounded = {1'b0, mantissa_3[11:1]} + {11'd0, mantissa_3[0]};
  assign exponent = 6'd15 + {1'b0, leading_3} + {5'd0, rounded[11]};
  assign code = zero_3 ? 16'd0 : {exponent, rounded[9:0]};
  assign unused_hidden = rounded[10];

  // Gather four outputs into one word, lane bit-reversed from the position
  logic [47:0] gathered;
  logic [1:0]  lane;
  logic [7:0]  word;
  logic        pass_end;

  assign lane = {index_3[0], index_3[1]};
  assign word = size_3 == SIZE_256 ? {2'd0, index_3[2], index_3[3], index_3[4], index_3[5], index_3[6], index_3[7]}
                                   : {index_3[2], index_3[3], index_3[4], index_3[5], index_3[6], index_3[7], index_3[8], index_3[9]};
  assign pass_end = size_3 == SIZE_256 ? index_3[7:0] == 8'hFF : index_3 == 10'h3FF;

  always_ff @(posedge accumulate_clk) begin
    // Write constant slices. A variable part-select write is netlisted as a
    // read at a negative offset, which the simulator gets wrong.
    if (valid_3) begin
      case (lane)
        2'd0: gathered[15:0] <= code;
        2'd1: gathered[31:16] <= code;
        2'd2: gathered[47:32] <= code;
        default: ;
      endcase
    end
  end

  // The profile takes the group in any later cycle, so the valid stays on the free clock
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else if (valid_3 && lane == 2'd3) begin
      group_valid <= 1'b1;
    end else if (group_take) begin
      group_valid <= 1'b0;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    if (valid_3 && lane == 2'd3) begin
      group_word <= word;
      group_power <= {code, gathered};
      group_slot <= flags_3[0];
      group_first <= flags_3[1];
      group_finish <= flags_3[2] && pass_end;
    end
  end

endmodule
