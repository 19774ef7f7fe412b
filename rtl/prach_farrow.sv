// Cubic Farrow interpolator

module prach_farrow
  import prach_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               beat_valid,
  input  logic [1:0]         arm,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the ratios are used here
  input  tech_config_t [1:0] arm_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               dec_valid,
  input  logic               dec_tech,
  input  logic [2:0]         dec_stream,
  input  logic               dec_part,
  input  logic signed [15:0] dec_data,
  input  logic [1:0]         dec_arm,
  input  logic [1:0]         dec_align,
  input  logic [4:0]         dec_lte_phase,
  input  logic [2:0]         dec_nr_phase,
  output logic               fe_valid,
  output logic               fe_tech,
  output logic [2:0]         fe_stream,
  output logic [11:0]        fe_index,
  output logic [31:0]        fe_data
);

  localparam int FRACTION = 30;
  localparam int MU_BITS = 16;
  localparam int ISSUES = 48;
  localparam logic [5:0] LAST_COUNT = 6'd52;

  // Input windows: x(k - 1), x(k), x(k + 1), x(k + 2) of each channel
  logic signed [15:0] window [2][8][2][4];
  logic [1:0]         arrival;
  logic [2:0]         arrivals [2];

  // Grid of each technology
  logic               active [2];
  logic [2:0]         need [2];
  logic [FRACTION-1:0] fraction [2];
  logic [31:0]        ratio [2];
  logic [31:0]        ratio_pending [2];
  logic [11:0]        index [2];
  logic [FRACTION-1:0] start_fraction [2];
  logic [2:0]         start_need [2];
  logic [32:0]        advanced [2];
  logic [1:0]         ready;
  logic [1:0]         cancel;
  logic [1:0]         open;
  logic [1:0]         last;
  logic               finished [2];
  logic               pending [2];
  logic [2:0]         pending_need [2];
  logic [FRACTION-1:0] pending_fraction [2];
  logic [11:0]        length [2];
  logic [11:0]        length_pending [2];

  // Interpolation sequence
  logic               busy;
  logic [5:0]         count;
  logic               finishing;
  logic               start;
  logic               pick;
  logic               tech;
  logic               live;
  logic [MU_BITS-1:0] mu;
  logic [11:0]        output_index;
  logic               issuing;
  logic [1:0]         group;
  logic [1:0]         pass;
  logic [1:0]         lane;
  logic [3:0]         channel;

  // Datapath
  logic               read_valid;
  logic [1:0]         read_pass;
  logic [3:0]         read_channel;
  logic signed [15:0] older;
  logic signed [15:0] current;
  logic signed [15:0] newer;
  logic signed [15:0] newest;
  logic signed [18:0] cubic;
  logic signed [19:0] square;
  logic signed [16:0] linear;
  logic signed [16:0] constant;
  logic signed [23:0] multiplicand;
  logic signed [23:0] addend [3];
  logic [1:0]         operand_pass [3];
  logic [3:0]         operand_channel [3];
  logic [2:0]         operand_valid;
  logic signed [40:0] product;
  logic signed [23:0] result;
  logic               result_valid;
  logic [1:0]         result_pass;
  logic [3:0]         result_channel;
  logic signed [19:0] rounded;
  logic signed [15:0] limited;
  logic signed [15:0] held;

  // Shift each decimated sample into its channel's window
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      for (int k = 0; k < 3; k++) begin
        window[dec_tech][dec_stream][dec_part][k] <= window[dec_tech][dec_stream][dec_part][k + 1];
      end
      window[dec_tech][dec_stream][dec_part][3] <= dec_data;
    end
  end

  // Stream 7 Q completes an input sample of all eight streams
  assign arrival[0] = dec_valid & ~dec_tech & (dec_stream == 3'd7) & dec_part;
  assign arrival[1] = dec_valid & dec_tech & (dec_stream == 3'd7) & dec_part;

  // Start of the grid at an align beat b: fraction (b mod D) / D, and the
  // inputs still to come before x(floor(b / D) + 2) is in the window
  assign start_fraction[0] = prach_filter_coefficients::LTE_START_PHASE[dec_lte_phase * FRACTION +: FRACTION];
  assign start_need[0] = (dec_lte_phase < 5'd16) ? 3'd3 : 3'd2;
  assign start_fraction[1] = {dec_nr_phase, 27'd0};
  assign start_need[1] = (dec_nr_phase == 3'd0) ? 3'd3 : 3'd2;

  // Occasion lengths: 1,024 for LTE, 256 R for NR
  assign length_pending[0] = 12'd1024;

  always_ff @(posedge clk) begin
    if (beat_valid & arm[1]) begin
      length_pending[1] <= {arm_config[1].repetitions, 8'd0};
    end
  end

  // Decide and advance in one cycle: an output is due when the window holds
  // x(k + 2), and its start adds the whole part of fraction + ratio to need.
  // An align during an occasion waits for the occasion's last sample, so
  // that back-to-back occasions are both complete.
  for (genvar t = 0; t < 2; t++) begin : g_grid
    assign advanced[t] = {3'b000, fraction[t]} + {1'b0, ratio[t]};
    assign open[t] = active[t] & ~finished[t] & ~dec_arm[t];
    assign last[t] = start & (pick == 1'(t)) & (index[t] + 12'd1 == length[t]);
    assign cancel[t] = dec_arm[t] | (dec_align[t] & ~open[t]);
    assign ready[t] = active[t] & (need[t] == 3'd0) & ~cancel[t];

    always_ff @(posedge clk) begin
      if (beat_valid & arm[t]) begin
        ratio_pending[t] <= arm_config[t].ratio;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        active[t] <= 1'b0;
        finished[t] <= 1'b0;
        pending[t] <= 1'b0;
        need[t] <= '0;
        pending_need[t] <= '0;
        arrivals[t] <= '0;
        fraction[t] <= '0;
        index[t] <= '0;
        ratio[t] <= 32'h4000_0000;
        length[t] <= 12'd1024;
      end else begin
        if (dec_arm[t]) begin
          active[t] <= 1'b0;
          pending[t] <= 1'b0;
          arrivals[t] <= '0;
          ratio[t] <= ratio_pending[t];
          length[t] <= length_pending[t];
        end else if (arrival[t] & (arrivals[t] != 3'd4)) begin
          arrivals[t] <= arrivals[t] + 3'd1;
        end

        if (dec_align[t] & (~open[t] | last[t])) begin
          active[t] <= 1'b1;
          finished[t] <= 1'b0;
          pending[t] <= 1'b0;
          need[t] <= start_need[t];
          fraction[t] <= start_fraction[t];
          index[t] <= '0;
        end else if (last[t] & pending[t]) begin
          pending[t] <= 1'b0;
          need[t] <= pending_need[t] - 3'(arrival[t]);
          fraction[t] <= pending_fraction[t];
          index[t] <= '0;
        end else if (start & (pick == 1'(t))) begin
          finished[t] <= finished[t] | last[t];
          need[t] <= need[t] + advanced[t][32:30] - 3'(arrival[t]);
          fraction[t] <= advanced[t][FRACTION-1:0];
          index[t] <= index[t] + 12'd1;
        end else begin
          need[t] <= need[t] - 3'(arrival[t]);
        end

        if (dec_align[t] & open[t] & ~last[t]) begin
          pending[t] <= 1'b1;
          pending_need[t] <= start_need[t];
        end else begin
          pending_need[t] <= pending_need[t] - 3'(arrival[t]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (dec_align[t] & open[t] & ~last[t]) begin
        pending_fraction[t] <= start_fraction[t];
      end
    end
  end

  // One interpolation at a time, NR first
  assign finishing = busy & (count == LAST_COUNT);
  assign start = (~busy | finishing) & (ready != 2'b00);
  assign pick = ready[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      count <= '0;
      tech <= 1'b0;
      live <= 1'b0;
      output_index <= '0;
    end else begin
      busy <= start | (busy & ~finishing);
      count <= start ? 6'd0 : count + 6'd1;
      if (start) begin
        tech <= pick;
        live <= 1'b1;
        output_index <= index[pick];
      end else if (cancel[tech]) begin
        live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      mu <= fraction[pick][FRACTION-1:FRACTION-MU_BITS];
    end
  end

  // Issue order: four channels at a time, each through the three Horner
  // passes, so that a pass finds the previous one's result four cycles on
  assign issuing = busy & (count < 6'(ISSUES));
  assign group = 2'(count / 6'd12);
  assign pass = 2'((count % 6'd12) >> 2);
  assign lane = count[1:0];
  assign channel = {group, lane};

  // Read the window; x(k - 1) is zero until four inputs follow the arm
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    read_pass <= pass;
    read_channel <= channel;
    older <= (arrivals[tech] == 3'd4) ? window[tech][channel[3:1]][channel[0]][0] : 16'sd0;
    current <= window[tech][channel[3:1]][channel[0]][1];
    newer <= window[tech][channel[3:1]][channel[0]][2];
    newest <= window[tech][channel[3:1]][channel[0]][3];
  end

  // Catmull-Rom terms, twice their value
  assign cubic = 19'sd3 * (19'(current) - 19'(newer)) + (19'(newest) - 19'(older));
  assign square = 20'sd2 * 20'(older) - 20'sd5 * 20'(current) + 20'sd4 * 20'(newer) - 20'(newest);
  assign linear = 17'(newer) - 17'(older);
  assign constant = 17'sd2 * 17'(current);

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= '0;
    end else begin
      operand_valid <= {operand_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    multiplicand <= (read_pass == 2'd0) ? 24'(cubic) <<< 3 : result;
    case (read_pass)
      2'd0: addend[0] <= 24'(square) <<< 3;
      2'd1: addend[0] <= 24'(linear) <<< 3;
      default: addend[0] <= 24'(constant) <<< 3;
    endcase
    operand_pass[0] <= read_pass;
    operand_channel[0] <= read_channel;
    for (int i = 1; i < 3; i++) begin
      addend[i] <= addend[i - 1];
      operand_pass[i] <= operand_pass[i - 1];
      operand_channel[i] <= operand_channel[i - 1];
    end
  end

  prach_decimator_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_multiplier (
    .clk     (clk),
    .a       (multiplicand),
    .b       (signed'({1'b0, mu})),
    .product (product)
  );

  // Horner step: result = result x mu + next term
  always_ff @(posedge clk) begin
    result <= 24'(product >>> MU_BITS) + addend[2];
    result_pass <= operand_pass[2];
    result_channel <= operand_channel[2];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= operand_valid[2];
    end
  end

  // Round the last pass to nearest and saturate to 16 bits
  assign rounded = 20'((result + 24'sd8) >>> 4);
  assign limited = (rounded > 20'sd32767) ? 16'sh7fff : (rounded < -20'sd32768) ? 16'sh8000 : rounded[15:0];

  always_ff @(posedge clk) begin
    if (result_valid & (result_pass == 2'd2) & ~result_channel[0]) begin
      held <= limited;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_valid <= 1'b0;
      fe_tech <= 1'b0;
      fe_stream <= '0;
      fe_index <= '0;
    end else begin
      fe_valid <= result_valid & (result_pass == 2'd2) & result_channel[0] & live;
      fe_tech <= tech;
      fe_stream <= result_channel[3:1];
      fe_index <= output_index;
    end
  end

  always_ff @(posedge clk) begin
    fe_data <= {limited, held};
  end

endmodule
