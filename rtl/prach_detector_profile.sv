// Profile memory port, read-add-write and scan reads

module prach_detector_profile (
  input  logic        clk,
  input  logic        accumulate_clk,
  input  logic        reset,

  input  logic        group_valid,
  output logic        group_take,
  input  logic [7:0]  group_word,
  input  logic [63:0] group_power,
  input  logic        group_slot,
  input  logic        group_first,
  input  logic        group_finish,

  input  logic        scan_request,
  output logic        scan_grant,
  input  logic [7:0]  scan_word,
  input  logic        scan_slot,
  output logic        scan_data_valid,
  output logic [63:0] scan_data,

  output logic        complete_valid,
  output logic        complete_slot
);

  // Four-cycle rhythm: add read in phase 0, add write in phase 2, scan in any free cycle
  logic [1:0] phase;
  logic       write_valid;
  logic       raw_read;
  logic       raw_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign raw_read = group_valid && phase == 2'd0;
  assign raw_write = write_valid && phase == 2'd2;
  assign group_take = raw_read;
  assign scan_grant = scan_request && !raw_read && !raw_write;

  // Memory
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;
  logic [7:0]   write_word;

  assign memory_enable = raw_read || raw_write || scan_grant;
  assign memory_address = raw_write ? write_word : (raw_read ? group_word : scan_word);

  prach_sram_256x128 u_profile (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (raw_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Read pipeline: macro, then data register
  logic        raw_1;
  logic        scan_1;
  logic        raw_2;
  logic [7:0]  word_1;
  logic [63:0] power_1;
  logic        slot_1;
  logic        first_1;
  logic        finish_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_1 <= 1'b0;
      scan_1 <= 1'b0;
      raw_2 <= 1'b0;
      scan_data_valid <= 1'b0;
    end else begin
      raw_1 <= raw_read;
      scan_1 <= scan_grant;
      raw_2 <= raw_1;
      scan_data_valid <= scan_1;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    if (raw_read) begin
      word_1 <= group_word;
      power_1 <= group_power;
      slot_1 <= group_slot;
      first_1 <= group_first;
      finish_1 <= group_finish;
    end
  end

  logic [127:0] read_word;
  logic [7:0]   word_2;
  logic [63:0]  power_2;
  logic         slot_2;
  logic         first_2;
  logic         finish_2;

  always_ff @(posedge clk) begin
    if (raw_1 || scan_1) begin
      read_word <= memory_read_data;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    word_2 <= word_1;
    power_2 <= power_1;
    slot_2 <= slot_1;
    first_2 <= first_1;
    finish_2 <= finish_1;
  end

  assign scan_data = scan_slot ? read_word[127:64] : read_word[63:0];

  // Add the new powers to the root's own slot; the first stream adds to zero
  logic [63:0] own_half;
  logic [63:0] other_half_3;
  logic [63:0] other_half_4;
  logic [63:0] sum_4;
  logic        raw_3;
  logic        raw_4;
  logic [7:0]  word_3;
  logic [7:0]  word_4;
  logic        slot_3;
  logic        slot_4;
  logic        finish_3;
  logic        finish_4;

  assign own_half = (slot_2 ? read_word[127:64] : read_word[63:0]) & {64{!first_2}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_add
    prach_detector_add u_add (
      .clk    (accumulate_clk),
      .augend (own_half[16 * lane +: 16]),
      .addend (power_2[16 * lane +: 16]),
      .sum    (sum_4[16 * lane +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_3 <= 1'b0;
      raw_4 <= 1'b0;
    end else begin
      raw_3 <= raw_2;
      raw_4 <= raw_3;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    other_half_3 <= slot_2 ? read_word[63:0] : read_word[127:64];
    other_half_4 <= other_half_3;
    word_3 <= word_2;
    word_4 <= word_3;
    slot_3 <= slot_2;
    slot_4 <= slot_3;
    finish_3 <= finish_2;
    finish_4 <= finish_3;
  end

  // Hold the word for the next phase 2
  logic write_finish;
  logic write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (raw_4) begin
      write_valid <= 1'b1;
    end else if (raw_write) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    if (raw_4) begin
      memory_write_data <= slot_4 ? {sum_4, other_half_4} : {other_half_4, sum_4};
      write_word <= word_4;
      write_slot <= slot_4;
      write_finish <= finish_4;
    end
  end

  // Report a root's last write
  always_ff @(posedge clk) begin
    if (reset) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= raw_write && write_finish;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    complete_slot <= write_slot;
  end

endmodule
