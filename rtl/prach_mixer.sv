// Carrier extraction mixer

module prach_mixer
  import prach_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                beat_valid,
  input  logic [255:0]        beat_data,
  input  logic [1:0]          arm,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the oscillator steps are used here
  input  tech_config_t [1:0]  arm_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]          align,
  output logic                mix_valid,
  output logic [4:0]          mix_slot,
  output logic signed [16:0]  mix_data,
  output logic [1:0]          mix_arm,
  output logic [1:0]          mix_align
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LOOKUPS = 4;
  localparam int TABLE_BITS = 15;
  localparam logic [5:0] LAST_CYCLE = 6'(BEAT_CYCLES - 1);

  // Beat queue
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [1:0]   queue_arm [QUEUE_DEPTH];
  logic [1:0]   queue_align [QUEUE_DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fill;
  logic         push;
  logic         pop;

  // Beat sequence
  logic         running;
  logic [5:0]   cycle;
  logic         last_cycle;
  logic         start;
  logic [1:0]   head_arm;

  // Oscillators
  logic [31:0]  phase [2];
  logic [31:0]  step [2];
  logic [31:0]  step_pending [2];
  logic [31:0]  beat_phase [2];
  logic [31:0]  next_step [2];

  // Table lookups
  logic         lookup;
  logic         lookup_tech;
  logic         lookup_cosine;
  logic [9:0]   lookup_index;
  logic         address_valid;
  logic [1:0]   address_target;
  logic [7:0]   address;
  logic         address_negative;
  logic         magnitude_valid;
  logic [1:0]   magnitude_target;
  logic [14:0]  magnitude;
  logic         magnitude_negative;
  logic signed [15:0] table_value;
  logic signed [15:0] cosine [2];
  logic signed [15:0] sine [2];

  // Complex multiply
  logic         mixing;
  logic [4:0]   slot;
  logic [31:0]  sample;
  logic signed [15:0] operand_first;
  logic signed [15:0] operand_second;
  logic signed [15:0] operand_cosine;
  logic signed [15:0] operand_sine;
  logic signed [31:0] product_first;
  logic signed [31:0] product_second;
  logic signed [32:0] sum;
  logic [3:0]   stage_valid;
  logic [4:0]   stage_slot [4];

  // Queue beats with their arm and align marks
  assign push = beat_valid;
  assign pop = last_cycle;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_pointer] <= beat_data;
      queue_arm[write_pointer] <= arm;
      queue_align[write_pointer] <= align;
    end
  end

  // Keep the step of an arm until its beat leaves the queue
  for (genvar t = 0; t < 2; t++) begin : g_pending
    always_ff @(posedge clk) begin
      if (beat_valid & arm[t]) begin
        step_pending[t] <= arm_config[t].nco_step;
      end
    end
  end

  // Run one beat every 36 cycles
  assign last_cycle = running & (cycle == LAST_CYCLE);
  assign start = (~running & (fill != 3'd0)) | (last_cycle & (fill > 3'd1));

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      cycle <= '0;
    end else begin
      running <= start | (running & ~last_cycle);
      cycle <= start ? 6'd0 : cycle + 6'd1;
    end
  end

  assign head_arm = queue_arm[read_pointer];

  // Step the oscillators once a beat, from phase 0 on an armed beat
  for (genvar t = 0; t < 2; t++) begin : g_oscillator
    assign beat_phase[t] = head_arm[t] ? 32'd0 : phase[t];
    assign next_step[t] = head_arm[t] ? step_pending[t] : step[t];

    always_ff @(posedge clk) begin
      if (running & (cycle == 6'(LOOKUPS - 1))) begin
        phase[t] <= beat_phase[t] + next_step[t];
        step[t] <= next_step[t];
      end
    end
  end

  // Look up cosine and sine of each technology in the first four cycles
  assign lookup = running & (cycle < 6'(LOOKUPS));
  assign lookup_tech = cycle[1];
  assign lookup_cosine = ~cycle[0];
  assign lookup_index = beat_phase[lookup_tech][31:22] + {lookup_cosine, 8'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      address_valid <= lookup;
      magnitude_valid <= address_valid;
    end
  end

  // Fold the full turn onto the quarter-wave table
  always_ff @(posedge clk) begin
    address_target <= {lookup_tech, ~lookup_cosine};
    address <= lookup_index[8] ? ~lookup_index[7:0] : lookup_index[7:0];
    address_negative <= lookup_index[9];
    magnitude_target <= address_target;
    magnitude <= prach_filter_coefficients::SINE_TABLE[address * TABLE_BITS +: TABLE_BITS];
    magnitude_negative <= address_negative;
  end

  assign table_value = magnitude_negative ? -signed'({1'b0, magnitude}) : signed'({1'b0, magnitude});

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      if (magnitude_target[0]) begin
        sine[magnitude_target[1]] <= table_value;
      end else begin
        cosine[magnitude_target[1]] <= table_value;
      end
    end
  end

  // Select one channel sample a cycle, technology-major, I before Q
  assign mixing = running & (cycle >= 6'(LOOKUPS));
  assign slot = 5'(cycle - 6'(LOOKUPS));
  assign sample = queue_data[read_pointer][32 * slot[3:1] +: 32];

  // Q output is Q cos - I sin, so the operands swap on odd slots
  always_ff @(posedge clk) begin
    operand_first <= slot[0] ? sample[31:16] : sample[15:0];
    operand_second <= slot[0] ? sample[15:0] : sample[31:16];
    operand_cosine <= cosine[slot[4]];
    operand_sine <= sine[slot[4]];
  end

  prach_decimator_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_first (
    .clk     (clk),
    .a       (operand_first),
    .b       (operand_cosine),
    .product (product_first)
  );

  prach_decimator_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_second (
    .clk     (clk),
    .a       (operand_second),
    .b       (operand_sine),
    .product (product_second)
  );

  // Pipeline the slot beside the multipliers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], mixing};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[0] <= slot;
    for (int i = 1; i < 4; i++) begin
      stage_slot[i] <= stage_slot[i - 1];
    end
  end

  // Add or subtract the products, then round to nearest
  always_ff @(posedge clk) begin
    if (stage_slot[2][0]) begin
      sum <= 33'(product_first) - 33'(product_second);
    end else begin
      sum <= 33'(product_first) + 33'(product_second);
    end
  end

  always_ff @(posedge clk) begin
    mix_data <= 17'((sum + 33'sd16384) >>> 15);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mix_valid <= 1'b0;
      mix_slot <= '0;
    end else begin
      mix_valid <= stage_valid[3];
      mix_slot <= stage_slot[3];
    end
  end

  // Hold the marks of the running beat for the decimator
  always_ff @(posedge clk) begin
    if (reset) begin
      mix_arm <= '0;
      mix_align <= '0;
    end else if (running & (cycle == 6'd0)) begin
      mix_arm <= head_arm;
      mix_align <= queue_align[read_pointer];
    end
  end

endmodule
