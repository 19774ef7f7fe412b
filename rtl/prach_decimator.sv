// Polyphase decimation filters

module prach_decimator #(
  parameter int DECIM_MULTIPLIERS = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               mix_valid,
  input  logic [4:0]         mix_slot,
  input  logic signed [16:0] mix_data,
  input  logic [1:0]         mix_arm,
  input  logic [1:0]         mix_align,
  output logic               dec_valid,
  output logic               dec_tech,
  output logic [2:0]         dec_stream,
  output logic               dec_part,
  output logic signed [15:0] dec_data,
  output logic [1:0]         dec_arm,
  output logic [1:0]         dec_align,
  output logic [4:0]         dec_lte_phase,
  output logic [2:0]         dec_nr_phase
);

  localparam int LANES = DECIM_MULTIPLIERS;
  localparam logic signed [21:0] START_FIRST = 22'(8 + 4 * LANES);
  localparam logic signed [21:0] START_SECOND = 22'(8 + 3 * LANES);

  typedef struct packed {
    logic       first;
    logic       second;
    logic       transfer;
    logic       clear;
    logic       half;
    logic       to_buffer;
    logic       to_output;
    logic       tech;
    logic [2:0] stream;
    logic       part;
    logic       last;
  } control_t;

  // Beat state: LTE beat mod 24, NR beat mod 8, both from the arm
  logic [4:0]  lte_phase;
  logic [2:0]  nr_phase;
  logic        lte_fresh;
  logic [1:0]  beat_arm;
  logic [1:0]  beat_align;
  logic [4:0]  next_lte_phase;
  logic [2:0]  next_nr_phase;
  logic        beat_start;

  // Issue
  logic               in_valid;
  logic [4:0]         in_slot;
  logic signed [16:0] in_data;
  logic               tail_active;
  logic [1:0]         tail_count;
  logic               issue;
  logic               second_stage;
  logic [4:0]         lte_previous;
  logic [2:0]         pair;
  logic [1:0]         lte_group;
  logic [2:0]         first_phase;
  logic [3:0]         tap_select;
  control_t           control;
  logic signed [16:0] sample;
  control_t           control_operand;
  control_t           control_multiply;
  control_t           control_add;

  // Event of the beat for the interpolator
  logic [1:0]  event_arm;
  logic [1:0]  event_align;
  logic [4:0]  event_lte_phase;
  logic [2:0]  event_nr_phase;
  logic        event_valid;

  // Lanes and outputs
  logic signed [21:0] head_first [LANES];
  logic signed [21:0] head_second [LANES];
  logic signed [21:0] next_second [LANES];
  logic signed [21:0] emitted;
  logic signed [17:0] rounded;
  logic signed [15:0] buffer [16];
  logic               buffer_write;
  logic               buffer_read;

  // Advance the beat state on slot 0 of each beat
  assign beat_start = mix_valid & (mix_slot == 5'd0);
  assign next_lte_phase = mix_arm[0] ? 5'd0 : (lte_phase == 5'd23) ? 5'd0 : lte_phase + 5'd1;
  assign next_nr_phase = mix_arm[1] ? 3'd0 : nr_phase + 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      lte_phase <= '0;
      nr_phase <= '0;
      lte_fresh <= 1'b0;
      beat_arm <= '0;
      beat_align <= '0;
    end else if (beat_start) begin
      lte_phase <= next_lte_phase;
      nr_phase <= next_nr_phase;
      lte_fresh <= mix_arm[0] | (lte_fresh & (next_lte_phase != 5'd9));
      beat_arm <= mix_arm;
      beat_align <= mix_align;
    end
  end

  // Register the mixer output, then follow slot 31 with four stage-2 ops
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_slot <= '0;
      tail_active <= 1'b0;
      tail_count <= '0;
    end else begin
      in_valid <= mix_valid;
      in_slot <= mix_slot;
      tail_active <= (in_valid & (in_slot == 5'd31)) | (tail_active & (tail_count != 2'd3));
      tail_count <= tail_active ? tail_count + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= mix_data;
  end

  assign second_stage = tail_active;
  assign issue = in_valid | tail_active;

  // Stage 2 works on stream (beat - 1) mod 8 of input (beat - 1) / 8
  assign lte_previous = (lte_phase == 5'd0) ? 5'd23 : lte_phase - 5'd1;
  assign pair = lte_previous[2:0];
  assign lte_group = lte_previous[4:3];
  assign first_phase = in_slot[4] ? nr_phase : lte_phase[2:0];

  always_comb begin
    control = '0;
    control.last = second_stage & (tail_count == 2'd3);
    if (second_stage) begin
      control.second = 1'b1;
      control.half = tail_count[0];
      control.transfer = (lte_group == 2'd1);
      control.clear = lte_fresh;
      control.to_output = (lte_group == 2'd1) & ~tail_count[0];
      control.tech = 1'b0;
      control.stream = pair;
      control.part = tail_count[1];
      case (lte_group)
        2'd0: tap_select = tail_count[0] ? 4'd11 : 4'd8;
        2'd1: tap_select = tail_count[0] ? 4'd13 : 4'd10;
        default: tap_select = tail_count[0] ? 4'd12 : 4'd9;
      endcase
    end else begin
      control.first = 1'b1;
      control.transfer = (first_phase == 3'd1);
      control.clear = in_slot[4] ? beat_arm[1] : beat_arm[0];
      control.to_buffer = (first_phase == 3'd1) & ~in_slot[4];
      control.to_output = (first_phase == 3'd1) & in_slot[4];
      control.tech = in_slot[4];
      control.stream = in_slot[3:1];
      control.part = in_slot[0];
      tap_select = {1'b0, 3'd0 - first_phase};
    end
  end

  // Operand: the mixed sample, or twice the stage-1 output for stage 2
  always_ff @(posedge clk) begin
    if (issue) begin
      sample <= second_stage ? {buffer[0], 1'b0} : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      control_operand <= '0;
      control_multiply <= '0;
      control_add <= '0;
    end else begin
      control_operand <= issue ? control : '0;
      control_multiply <= control_operand;
      control_add <= control_multiply;
    end
  end

  // Keep the beat's marks for the event after its last op
  always_ff @(posedge clk) begin
    if (control.last) begin
      event_arm <= beat_arm;
      event_align <= beat_align;
      event_lte_phase <= lte_phase;
      event_nr_phase <= nr_phase;
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [21:0] neighbor_first;
    logic signed [21:0] neighbor_second;

    if (l == LANES - 1) begin : g_last
      assign neighbor_first = START_FIRST;
      assign neighbor_second = control_add.half ? START_SECOND : next_second[0];
    end else begin : g_inner
      assign neighbor_first = head_first[l + 1];
      assign neighbor_second = head_second[l + 1];
    end

    prach_decimator_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk             (clk),
      .issue           (issue),
      .tap_select      (tap_select),
      .sample          (sample),
      .shift_first     (control_add.first),
      .shift_second    (control_add.second),
      .transfer        (control_add.transfer),
      .clear           (control_add.clear),
      .neighbor_first  (neighbor_first),
      .neighbor_second (neighbor_second),
      .head_first      (head_first[l]),
      .head_second     (head_second[l]),
      .next_second     (next_second[l])
    );
  end

  // Round the finished output of lane 0 and saturate it to 16 bits
  assign emitted = control_add.second ? head_second[0] : head_first[0];
  assign rounded = 18'(emitted >>> 4);

  always_ff @(posedge clk) begin
    if (rounded > 18'sd32767) begin
      dec_data <= 16'sh7fff;
    end else if (rounded < -18'sd32768) begin
      dec_data <= 16'sh8000;
    end else begin
      dec_data <= rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_tech <= 1'b0;
      dec_stream <= '0;
      dec_part <= 1'b0;
      buffer_write <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      dec_valid <= control_add.to_output;
      dec_tech <= control_add.tech;
      dec_stream <= control_add.stream;
      dec_part <= control_add.part;
      buffer_write <= control_add.to_buffer;
      event_valid <= control_add.last;
    end
  end

  // Stage-1 LTE outputs in slot order, read two a beat by stage 2
  assign buffer_read = second_stage & tail_count[0];

  always_ff @(posedge clk) begin
    if (buffer_write | buffer_read) begin
      for (int i = 0; i < 15; i++) begin
        buffer[i] <= buffer[i + 1];
      end
      buffer[15] <= dec_data;
    end
  end

  assign dec_arm = event_valid ? event_arm : 2'b00;
  assign dec_align = event_valid ? event_align : 2'b00;
  assign dec_lte_phase = event_lte_phase;
  assign dec_nr_phase = event_nr_phase;

endmodule
