// NR repetition accumulator

module prach_accumulator
  import prach_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Front-end samples
  input  logic              fe_valid,
  input  logic              fe_tech,
  input  logic [2:0]        fe_stream,
  input  logic [11:0]       fe_index,
  input  logic [31:0]       fe_data,

  // Capture from the scheduler
  input  logic              capture_start,
  input  logic [3:0]        capture_repetitions,
  output logic              capture_done,

  // Engine access from prach_store
  input  logic [1:0]        engine_enable,
  input  logic [1:0]        engine_write,
  input  logic [1:0][7:0]   engine_address,
  input  logic [127:0]      engine_write_data,
  output logic [1:0][127:0] bank_read_data
);

  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  stream;
    logic [7:0]  point;
    logic        first;
    logic        last;
  } entry_t;

  // Shift right arithmetically and keep the last bit shifted out in bit 0,
  // which the lane add takes as its carry to round half up
  function automatic logic [16:0] scale_component(input logic [15:0] value, input logic [2:0] shift);
    logic signed [16:0] doubled;
    doubled = {value, 1'b0};
    return doubled >>> shift;
  endfunction

  // Add and clip at +32767. The sum of at most 2^shift scaled repetitions
  // never goes below -32768, so only the positive side is clipped.
  function automatic logic [15:0] add_component(input logic [15:0] total, input logic [16:0] part);
    logic [16:0] sum;
    sum = {total[15], total} + {part[16], part[16:1]} + {16'd0, part[0]};
    return {sum[16], sum[14:0] | {15{sum[15] & ~sum[16]}}};
  endfunction

  // Occasion state
  logic       capture_armed;
  logic       capture_begin;
  logic       capture_active;
  logic [3:0] last_repetition;
  logic [2:0] shift;
  logic [2:0] last_count;
  logic [3:0] repetitions_minus_one;
  logic [2:0] shift_next;

  // Take ceil(log2 R) as the bit length of R - 1
  assign repetitions_minus_one = capture_repetitions - 4'd1;
  assign shift_next[2] = repetitions_minus_one[3];
  assign shift_next[1] = ~repetitions_minus_one[3] & (repetitions_minus_one[2] | repetitions_minus_one[1]);
  assign shift_next[0] = ~repetitions_minus_one[3] & (repetitions_minus_one[2] | (~repetitions_minus_one[1] & repetitions_minus_one[0]));

  // Sample queue
  entry_t     queue [QUEUE_DEPTH];
  logic [3:0] queue_write_pointer;
  logic [3:0] queue_read_pointer;
  logic       queue_empty;
  logic       sample_take;
  entry_t     sample_entry;
  entry_t     head;
  logic [3:1] stage;

  // Begin with the first sample of index 0 after capture_start. Samples
  // before it belong to an earlier grid that the interpolator may still be
  // finishing, such as an occasion that overran, and their indexes can be
  // in range.
  assign capture_begin = fe_valid & (fe_tech == TECH_NR) & capture_armed & (fe_index == 12'd0);
  assign sample_take = fe_valid & (fe_tech == TECH_NR) & (capture_active | capture_begin) & (fe_index[11:8] <= last_repetition);
  assign sample_entry.data = fe_data;
  assign sample_entry.stream = fe_stream;
  assign sample_entry.point = fe_index[7:0];
  assign sample_entry.first = fe_index[11:8] == 4'd0;
  assign sample_entry.last = (fe_index[11:8] == last_repetition) & (&fe_index[7:0]);
  assign queue_empty = queue_write_pointer == queue_read_pointer;
  assign head = queue[queue_read_pointer[2:0]];

  // Clock the queue and the read-add-write registers only while an NR sample
  // arrives or is in the queue or the sequence
  logic work_enable;
  logic work_clk;

  assign work_enable = (fe_valid & (fe_tech == TECH_NR)) | ~queue_empty | (|stage);

  prach_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (work_enable),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (sample_take)
      queue[queue_write_pointer[2:0]] <= sample_entry;
  end

  // Read-add-write sequence, one sample every four cycles: read in the pop
  // cycle, shift in stage 1, take the read tap in stage 2, add and write in
  // stage 3. The next read follows the write, so no sample sees a stale word.
  logic         pop;
  logic [31:0]  work_data;
  logic [1:0]   work_lane;
  logic         work_bank;
  logic         work_first;
  logic         work_last;
  logic [16:0]  scaled_i;
  logic [16:0]  scaled_q;
  logic [127:0] read_tap;
  logic [31:0]  old_point;
  logic [31:0]  new_point;
  logic         final_write;

  assign pop = ~queue_empty & ~(|stage);
  assign final_write = stage[3] & work_last & (last_count == 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_armed <= 1'b0;
      capture_active <= 1'b0;
      last_count <= 3'd0;
      capture_done <= 1'b0;
      queue_write_pointer <= 4'd0;
      queue_read_pointer <= 4'd0;
      stage <= 3'd0;
    end else begin
      capture_done <= final_write;
      stage <= {stage[2:1], pop};
      queue_write_pointer <= queue_write_pointer + {3'd0, sample_take};
      queue_read_pointer <= queue_read_pointer + {3'd0, pop};
      if (capture_start) begin
        capture_armed <= 1'b1;
        capture_active <= 1'b0;
        last_count <= 3'd0;
      end else begin
        if (capture_begin) begin
          capture_armed <= 1'b0;
          capture_active <= 1'b1;
        end
        if (final_write)
          capture_active <= 1'b0;
        if (stage[3] & work_last)
          last_count <= last_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      last_repetition <= repetitions_minus_one;
      shift <= shift_next;
    end
  end

  always_ff @(posedge work_clk) begin
    if (pop) begin
      work_data <= head.data;
      work_lane <= head.point[1:0];
      work_bank <= head.stream[2];
      work_first <= head.first;
      work_last <= head.last;
    end
    if (stage[1]) begin
      scaled_i <= scale_component(work_data[15:0], shift);
      scaled_q <= scale_component(work_data[31:16], shift);
    end

    // Take the word and its lane in the read cycle. The first repetition
    // replaces the lane, because the word still holds the previous occasion.
    if (stage[2]) begin
      read_tap <= bank_read_data[work_bank];
      old_point <= bank_read_data[work_bank][32 * work_lane +: 32] & {32{~work_first}};
    end

    // Overwrite the lane in the read tap, which then goes to the bank. The
    // slices are constant because a variable part-select write is netlisted
    // as a read at a negative offset, which the simulator gets wrong.
    if (stage[3]) begin
      case (work_lane)
        2'd0: read_tap[31:0] <= new_point;
        2'd1: read_tap[63:32] <= new_point;
        2'd2: read_tap[95:64] <= new_point;
        2'd3: read_tap[127:96] <= new_point;
      endcase
    end
  end

  assign new_point[15:0] = add_component(old_point[15:0], scaled_i);
  assign new_point[31:16] = add_component(old_point[31:16], scaled_q);

  // Capture address register
  logic [1:0]   capture_enable;
  logic         capture_write;
  logic [7:0]   capture_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_enable <= 2'd0;
      capture_write <= 1'b0;
    end else begin
      capture_enable[0] <= (pop & ~head.stream[2]) | (stage[3] & ~work_bank);
      capture_enable[1] <= (pop & head.stream[2]) | (stage[3] & work_bank);
      capture_write <= stage[3];
    end
  end

  always_ff @(posedge work_clk) begin
    if (pop)
      capture_address <= {head.stream[1:0], head.point[7:2]};
  end

  // Banks, engine first
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         bank_enable;
    logic         bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_write_data;

    assign bank_enable = engine_enable[bank] | capture_enable[bank];
    assign bank_write = engine_enable[bank] ? engine_write[bank] : capture_write;
    assign bank_address = engine_enable[bank] ? engine_address[bank] : capture_address;
    assign bank_write_data = engine_enable[bank] ? engine_write_data : read_tap;

    prach_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

endmodule
