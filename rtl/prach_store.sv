// Occasion store and engine read select

module prach_store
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
  output logic              capture_done,

  // Passes from the scheduler
  input  logic              pass_valid,
  output logic              pass_ready,
  input  logic              pass_size,
  input  pass_tag_t         pass_tag,
  output logic              pass_read_done,

  // Points to prach_zc
  output logic              read_valid,
  output logic              read_first,
  output logic              read_last,
  output logic [9:0]        read_index,
  output logic              read_size,
  output pass_tag_t         read_tag,
  output logic [31:0]       read_data,

  // Transform output for write-back
  input  logic              transform_out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the stream, source and inverse bits of the tag decide a write-back
  input  pass_tag_t         transform_out_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]        transform_out_index,
  input  logic [31:0]       transform_out_data,

  // Engine access to prach_accumulator
  output logic [1:0]        accumulator_enable,
  output logic [1:0]        accumulator_write,
  output logic [1:0][7:0]   accumulator_address,
  output logic [127:0]      accumulator_write_data,
  input  logic [1:0][127:0] accumulator_read_data
);

  localparam int STORE_BANKS = 8;
  localparam int BANKS = 10;

  // LTE capture
  logic                   capture_armed;
  logic                   capture_begin;
  logic                   capture_active;
  logic [2:0]             capture_last_count;
  logic [7:0][2:0][31:0]  capture_gather;
  logic                   capture_take;
  logic                   capture_write;
  logic                   capture_last_word;
  logic                   capture_final;
  logic                   capture_write_q;
  logic [2:0]             capture_stream_q;
  logic [7:0]             capture_address_q;
  logic [127:0]           capture_data_q;

  // Begin with the first sample of index 0 after capture_start. Samples
  // before it belong to an earlier grid that the interpolator may still be
  // finishing, and their indexes can be in range.
  assign capture_begin = fe_valid & (fe_tech == TECH_LTE) & capture_armed & (fe_index == 12'd0);
  assign capture_take = fe_valid & (fe_tech == TECH_LTE) & (capture_active | capture_begin) & (fe_index[11:10] == 2'd0);
  assign capture_write = capture_take & (&fe_index[1:0]);
  assign capture_last_word = capture_write & (&fe_index[9:2]);
  assign capture_final = capture_last_word & (&capture_last_count);

  // Clock the gather registers only for LTE samples, one cycle in about 100
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = fe_valid & (fe_tech == TECH_LTE);

  prach_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (capture_take & ~(&fe_index[1:0]))
      capture_gather[fe_stream][fe_index[1:0]] <= fe_data;
    if (capture_write) begin
      capture_stream_q <= fe_stream;
      capture_address_q <= fe_index[9:2];
      capture_data_q <= {fe_data, capture_gather[fe_stream]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_armed <= 1'b0;
      capture_active <= 1'b0;
      capture_last_count <= 3'd0;
      capture_write_q <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      capture_write_q <= capture_write;
      capture_done <= capture_final;
      if (capture_start) begin
        capture_armed <= 1'b1;
        capture_active <= 1'b0;
        capture_last_count <= 3'd0;
      end else begin
        if (capture_begin) begin
          capture_armed <= 1'b0;
          capture_active <= 1'b1;
        end
        if (capture_final)
          capture_active <= 1'b0;
        if (capture_last_word)
          capture_last_count <= capture_last_count + 3'd1;
      end
    end
  end

  // Read issue, one point a cycle, the next pass taken with the last point
  logic       issue_valid_q;
  logic       issue_first_q;
  logic       issue_last_q;
  logic       issue_size_q;
  logic [9:0] issue_point_q;
  pass_tag_t  issue_tag_q;
  logic [1:0] issue_lane_q;
  logic       issue_from_word_q;

  logic       pass_take;
  logic       issue_valid;
  logic [9:0] issue_point;
  logic       issue_size;
  pass_tag_t  issue_tag;
  logic       issue_last;
  logic [7:0] store_word;
  logic [7:0] accumulator_word;
  logic [7:0] read_word;
  logic [1:0] issue_lane;
  logic       issue_from_word;
  logic [BANKS-1:0] read_bank_enable;

  assign pass_ready = ~issue_valid_q | issue_last_q;
  assign pass_take = pass_valid & pass_ready;
  assign issue_valid = pass_take | (issue_valid_q & ~issue_last_q);
  assign issue_point = pass_take ? 10'd0 : issue_point_q + 10'd1;
  assign issue_size = pass_take ? pass_size : issue_size_q;
  assign issue_tag = pass_take ? pass_tag : issue_tag_q;
  assign issue_last = (&issue_point[7:0]) & ((issue_size == SIZE_256) | (&issue_point[9:8]));

  // Map the point to its word and lane
  always_comb begin
    if (issue_tag.inverse) begin
      store_word = issue_point[7:0];
      accumulator_word = {issue_tag.stream[1:0], issue_point[5:0]};
      issue_lane = issue_tag.source ? issue_point[7:6] : issue_point[9:8];
    end else begin
      store_word = issue_point[9:2];
      accumulator_word = {issue_tag.stream[1:0], issue_point[7:2]};
      issue_lane = issue_point[1:0];
    end
  end

  assign read_word = issue_tag.source ? accumulator_word : store_word;

  // An accumulator forward pass reads the macro for lane 0 alone and takes
  // lanes 1 to 3 from the word register, which frees three cycles in four
  // for the write-back into the same bank.
  assign issue_from_word = ~issue_tag.inverse & issue_tag.source & (issue_point[1:0] != 2'd0);

  logic [BANKS-1:0] issue_bank;

  for (genvar bank = 0; bank < STORE_BANKS; bank++) begin : g_store_select
    assign issue_bank[bank] = ~issue_tag.source & (issue_tag.stream == bank);
  end
  assign issue_bank[8] = issue_tag.source & ~issue_tag.stream[2];
  assign issue_bank[9] = issue_tag.source & issue_tag.stream[2];
  assign read_bank_enable = {BANKS{issue_valid & ~issue_from_word}} & issue_bank;

  // Write-back of forward-pass spectra
  logic [2:0][31:0]  writeback_gather;
  logic              writeback_take;
  logic [1:0]        writeback_lane;
  logic              writeback_complete;
  logic [7:0]        writeback_store_word;
  logic [5:0]        writeback_accumulator_word;
  logic              writeback_valid;
  logic              writeback_source;
  logic [2:0]        writeback_stream;
  logic [7:0]        writeback_address;
  logic [127:0]      writeback_data;
  logic [BANKS-1:0]  writeback_bank;

  assign writeback_take = transform_out_valid & ~transform_out_tag.inverse;
  assign writeback_lane = {transform_out_index[0], transform_out_index[1]};
  assign writeback_complete = writeback_take & (&transform_out_index[1:0]);

  // Reverse the group number into the word of its bins
  always_comb begin
    for (int i = 0; i < 8; i++)
      writeback_store_word[i] = transform_out_index[9 - i];
    for (int i = 0; i < 6; i++)
      writeback_accumulator_word[i] = transform_out_index[7 - i];
  end

  // Clock the write-back registers only during forward-pass output
  logic writeback_enable;
  logic writeback_clk;

  assign writeback_enable = transform_out_valid & ~transform_out_tag.inverse;

  prach_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (writeback_enable),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (writeback_take & ~(&transform_out_index[1:0]))
      writeback_gather[writeback_lane] <= transform_out_data;
    if (writeback_complete) begin
      writeback_data <= {transform_out_data, writeback_gather[2], writeback_gather[1], writeback_gather[0]};
      writeback_source <= transform_out_tag.source;
      writeback_stream <= transform_out_tag.stream;
      if (transform_out_tag.source)
        writeback_address <= {transform_out_tag.stream[1:0], writeback_accumulator_word};
      else
        writeback_address <= writeback_store_word;
    end
  end

  for (genvar bank = 0; bank < STORE_BANKS; bank++) begin : g_writeback_select
    assign writeback_bank[bank] = ~writeback_source & (writeback_stream == bank);
  end
  assign writeback_bank[8] = writeback_source & ~writeback_stream[2];
  assign writeback_bank[9] = writeback_source & writeback_stream[2];

  // Address registers. The macro inputs are chosen after them, so that the
  // write-back slot is decided from registers alone.
  logic [BANKS-1:0] read_enable_q;
  logic [7:0]       read_address_q;
  logic [BANKS-1:0] writeback_now;

  always_ff @(posedge clk) begin
    if (reset)
      read_enable_q <= '0;
    else
      read_enable_q <= read_bank_enable;
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_word;
  end

  // A waiting word goes to its bank in the first cycle without a read of it
  assign writeback_now = {BANKS{writeback_valid}} & writeback_bank & ~read_enable_q;

  always_ff @(posedge clk) begin
    if (reset)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= writeback_complete | (writeback_valid & ~(|writeback_now));
  end

  // Store banks. Capture and the engine never use the store at the same time.
  logic [STORE_BANKS-1:0]  store_enable;
  logic [STORE_BANKS-1:0]  store_write;
  logic [STORE_BANKS-1:0][7:0] store_address;
  logic [127:0]            store_write_data;
  logic [BANKS-1:0][127:0] bank_read_data;

  assign store_write_data = capture_write_q ? capture_data_q : writeback_data;

  for (genvar bank = 0; bank < STORE_BANKS; bank++) begin : g_store_bank
    logic capture_hit;

    assign capture_hit = capture_write_q & (capture_stream_q == bank);
    assign store_enable[bank] = capture_hit | writeback_now[bank] | read_enable_q[bank];
    assign store_write[bank] = capture_hit | writeback_now[bank];

    always_comb begin
      if (capture_hit)
        store_address[bank] = capture_address_q;
      else if (writeback_now[bank])
        store_address[bank] = writeback_address;
      else
        store_address[bank] = read_address_q;
    end

    prach_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (store_enable[bank]),
      .write      (store_write[bank]),
      .address    (store_address[bank]),
      .write_data (store_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // Accumulator banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_accumulator_bank
    assign accumulator_enable[bank] = writeback_now[STORE_BANKS + bank] | read_enable_q[STORE_BANKS + bank];
    assign accumulator_write[bank] = writeback_now[STORE_BANKS + bank];
    assign accumulator_address[bank] = writeback_now[STORE_BANKS + bank] ? writeback_address : read_address_q;
  end

  assign accumulator_write_data = writeback_data;
  assign bank_read_data[BANKS-1:STORE_BANKS] = accumulator_read_data;

  // Address stage
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
      issue_first_q <= 1'b0;
      issue_last_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
      issue_first_q <= pass_take;
      issue_last_q <= issue_valid & issue_last;
    end
  end

  always_ff @(posedge clk) begin
    issue_point_q <= issue_point;
    issue_size_q <= issue_size;
    issue_tag_q <= issue_tag;
    issue_lane_q <= issue_lane;
    issue_from_word_q <= issue_from_word;
  end

  // Macro read stage, with the selects decoded ahead of the data
  logic                  fetch_valid;
  logic                  fetch_first;
  logic                  fetch_last;
  logic [9:0]            fetch_point;
  logic                  fetch_size;
  pass_tag_t             fetch_tag;
  logic [BANKS-1:0][3:0] fetch_select;
  logic [3:1]            fetch_word_select;
  logic                  fetch_load_word;
  logic                  fetch_word_bank;
  logic [127:32]         word_data;
  logic [3:0]            issue_lane_select;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      issue_lane_select[lane] = issue_valid_q & (issue_lane_q == 2'(lane));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= issue_valid_q;
      fetch_first <= issue_valid_q & issue_first_q;
      fetch_last <= issue_valid_q & issue_last_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_point <= issue_point_q;
    fetch_size <= issue_size_q;
    fetch_tag <= issue_tag_q;
    for (int bank = 0; bank < BANKS; bank++)
      fetch_select[bank] <= issue_lane_select & {4{read_enable_q[bank]}};
    fetch_word_select <= issue_lane_select[3:1] & {3{issue_from_word_q}};
    fetch_load_word <= issue_lane_select[0] & issue_tag_q.source & ~issue_tag_q.inverse;
    fetch_word_bank <= issue_tag_q.stream[2];
  end

  always_ff @(posedge clk) begin
    if (fetch_load_word)
      word_data <= accumulator_read_data[fetch_word_bank][127:32];
  end

  // Bank and lane select as one AND-OR over one-hot selects, so that only
  // the macro outputs are late
  logic [31:0] selected;

  always_comb begin
    selected = 32'd0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int lane = 0; lane < 4; lane++)
        selected = selected | ({32{fetch_select[bank][lane]}} & bank_read_data[bank][32 * lane +: 32]);
    for (int lane = 1; lane < 4; lane++)
      selected = selected | ({32{fetch_word_select[lane]}} & word_data[32 * lane +: 32]);
  end

  // Data register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= fetch_valid;
      read_first <= fetch_first;
      read_last <= fetch_last;
    end
  end

  assign pass_read_done = read_last;

  always_ff @(posedge clk) begin
    read_index <= fetch_point;
    read_size <= fetch_size;
    read_tag <= fetch_tag;
    read_data <= selected;
  end

endmodule
