// Store read latency testbench

`timescale 1ns/1ps

module store_latency_tb;
  import prach_pkg::*;

  localparam int LATENCY = 3;
  localparam int BANKS = 10;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic pass_valid = 1'b0;
  logic pass_size = SIZE_1024;
  pass_tag_t pass_tag = '0;

  logic              pass_ready;
  logic              pass_read_done;
  logic              read_valid;
  logic              read_first;
  logic              read_last;
  logic [9:0]        read_index;
  logic              read_size;
  pass_tag_t         read_tag;
  logic [31:0]       read_data;
  logic              capture_done;
  logic [1:0]        accumulator_done;
  logic [1:0]        accumulator_enable;
  logic [1:0]        accumulator_write;
  logic [1:0][7:0]   accumulator_address;
  logic [127:0]      accumulator_write_data;
  logic [1:0][127:0] accumulator_read_data;

  logic [127:0] content [BANKS][256];
  int cycle;
  int errors;
  int passes;
  int points;
  int latency_low = 1000;
  int latency_high = -1;

  always #0.452112 clk = ~clk;

  // Count cycles between edges, so that no edge races the count
  always @(negedge clk)
    cycle++;

  prach_store u_store (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .fe_valid               (1'b0),
    .fe_tech                (1'b0),
    .fe_stream              (3'd0),
    .fe_index               (12'd0),
    .fe_data                (32'd0),
    .capture_start          (1'b0),
    .capture_done           (capture_done),
    .pass_valid             (pass_valid),
    .pass_ready             (pass_ready),
    .pass_size              (pass_size),
    .pass_tag               (pass_tag),
    .pass_read_done         (pass_read_done),
    .read_valid             (read_valid),
    .read_first             (read_first),
    .read_last              (read_last),
    .read_index             (read_index),
    .read_size              (read_size),
    .read_tag               (read_tag),
    .read_data              (read_data),
    .transform_out_valid    (1'b0),
    .transform_out_tag      ('0),
    .transform_out_index    (10'd0),
    .transform_out_data     (32'd0),
    .accumulator_enable     (accumulator_enable),
    .accumulator_write      (accumulator_write),
    .accumulator_address    (accumulator_address),
    .accumulator_write_data (accumulator_write_data),
    .accumulator_read_data  (accumulator_read_data)
  );

  prach_accumulator u_accumulator (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .fe_valid            (1'b0),
    .fe_tech             (1'b0),
    .fe_stream           (3'd0),
    .fe_index            (12'd0),
    .fe_data             (32'd0),
    .capture_start       (1'b0),
    .capture_repetitions (4'd1),
    .capture_done        (accumulator_done[1]),
    .engine_enable       (accumulator_enable),
    .engine_write        (accumulator_write),
    .engine_address      (accumulator_address),
    .engine_write_data   (accumulator_write_data),
    .bank_read_data      (accumulator_read_data)
  );

  // Fill every bank with its own words
  initial begin
    for (int bank = 0; bank < BANKS; bank++)
      for (int word = 0; word < 256; word++)
        for (int lane = 0; lane < 4; lane++)
          content[bank][word][32 * lane +: 32] = {4'hA, 4'(bank), 8'(word), 8'(lane), 8'($urandom)};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_store_fill
    initial begin
      #0.1;
      for (int word = 0; word < 256; word++)
        u_store.g_store_bank[bank].u_bank.u_macro.mem[word] = content[bank][word];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_accumulator_fill
    initial begin
      #0.1;
      for (int word = 0; word < 256; word++)
        u_accumulator.g_bank[bank].u_bank.u_macro.mem[word] = content[8 + bank][word];
    end
  end

  // Find point n of a pass in the layouts of the store and the accumulator
  function automatic logic [31:0] expected(pass_tag_t tag, int n);
    int bank;
    int word;
    int lane;
    if (!tag.source) begin
      bank = tag.stream;
      word = tag.inverse ? n % 256 : n / 4;
      lane = tag.inverse ? n / 256 : n % 4;
    end else begin
      bank = 8 + tag.stream / 4;
      word = 64 * (tag.stream % 4) + (tag.inverse ? n % 64 : n / 4);
      lane = tag.inverse ? n / 64 : n % 4;
    end
    return content[bank][word][32 * lane +: 32];
  endfunction

  // Issue one pass and time each point's data from the cycle of the request
  task automatic run_pass(bit source, bit inverse, int stream);
    int taken;
    int size;
    pass_tag_t tag;
    tag = '0;
    tag.source = source;
    tag.inverse = inverse;
    tag.stream = 3'(stream);
    size = source ? 256 : 1024;

    @(negedge clk);
    pass_valid = 1'b1;
    pass_size = source ? SIZE_256 : SIZE_1024;
    pass_tag = tag;
    @(posedge clk iff pass_ready);
    taken = cycle;
    @(negedge clk);
    pass_valid = 1'b0;

    for (int n = 0; n < size; n++) begin
      int latency;
      @(posedge clk iff read_data === expected(tag, n) || cycle - taken - n > LATENCY + 8);
      latency = cycle - taken - n;
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
      if (latency != LATENCY || read_valid !== 1'b1 || read_index !== 10'(n)) begin
        if (errors < 10)
          $display("store latency: source %0d inverse %0d stream %0d point %0d after %0d cycles, valid %b, index %0d",
                   source, inverse, stream, n, latency, read_valid, read_index);
        errors++;
      end
      points++;
    end
    passes++;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    // Read every bank forward and inverse
    for (int source = 0; source < 2; source++) begin
      for (int stream = 0; stream < 8; stream++) begin
        $display("store latency: %s stream %0d", source ? "accumulator" : "store", stream);
        run_pass(source, 0, stream);
        run_pass(source, 1, stream);
      end
    end

    $display("store latency: %0d passes, %0d points, latency %0d to %0d cycles from the pass request",
             passes, points, latency_low, latency_high);
    if (errors) begin
      $display("store latency: FAIL %0d points missing, late or early", errors);
      $fatal(1);
    end
    $display("store latency: PASS every point %0d cycles after its request", LATENCY);
    $finish;
  end

endmodule
