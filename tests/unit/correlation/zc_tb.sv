// prach_zc unit testbench

`timescale 1ns/1ps

module zc_tb;
  import prach_pkg::*;

  localparam int LATENCY = 7;
  localparam int MAX_WORDS = 65536;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        scan_en = 1'b0;
  logic        read_valid = 1'b0;
  logic        read_first = 1'b0;
  logic        read_last = 1'b0;
  logic [9:0]  read_index = '0;
  logic        read_size = 1'b0;
  pass_tag_t   read_tag = '0;
  logic [31:0] read_data = '0;
  logic        root_load = 1'b0;
  logic        root_accept;
  logic [9:0]  root_u = '0;
  logic        root_size = 1'b0;
  logic        root_prepared;
  logic        transform_in_valid;
  logic        transform_in_first;
  logic        transform_in_size;
  pass_tag_t   transform_in_tag;
  logic [31:0] transform_in_data;

  always #0.452 clk = ~clk;

  prach_zc dut (.*);

  logic [31:0] counts [3];
  logic [31:0] stimulus [MAX_WORDS];
  logic [31:0] expected [MAX_WORDS];
  string       folder;

  int errors = 0;
  int received = 0;
  int cycle = 0;
  int longest_preparation = 0;
  logic [LATENCY-1:0] history = '0;
  int                 pass_start [$];
  int                 driven = 0;
  pass_tag_t          expect_tag [$];
  logic               expect_size [$];

  // Count cycles
  always @(posedge clk) cycle <= cycle + 1;

  // Check latency, framing and data of every output point
  always @(posedge clk) begin
    history <= {history[LATENCY-2:0], read_valid && !reset};
    if (!reset && transform_in_valid !== history[LATENCY-1]) begin
      $display("FAIL cycle %0d: transform_in_valid %b, expected %b", cycle, transform_in_valid, history[LATENCY-1]);
      errors++;
    end
    if (!reset && transform_in_valid) begin
      if (transform_in_data !== expected[received]) begin
        if (errors < 20) begin
          $display("FAIL point %0d: %08h, expected %08h", received, transform_in_data, expected[received]);
        end
        errors++;
      end
      if (transform_in_first !== (pass_start.size() > 0 && received == pass_start[0])) begin
        $display("FAIL point %0d: first %b", received, transform_in_first);
        errors++;
      end
      if (transform_in_first) begin
        if (transform_in_tag !== expect_tag[0] || transform_in_size !== expect_size[0]) begin
          $display("FAIL point %0d: tag %h size %b", received, transform_in_tag, transform_in_size);
          errors++;
        end
        void'(expect_tag.pop_front());
        void'(expect_size.pop_front());
        void'(pass_start.pop_front());
      end
      received++;
    end
  end

  // Load one root through the handshake and time its preparation
  task automatic load_root(input logic [9:0] u, input logic size);
    int start;
    while (!root_accept) @(negedge clk);
    root_load = 1'b1;
    root_u = u;
    root_size = size;
    @(negedge clk);
    root_load = 1'b0;
    start = cycle;
    while (!root_prepared) @(negedge clk);
    if (cycle - start > longest_preparation) longest_preparation = cycle - start;
  endtask

  initial begin
    int position;
    int points;
    logic [31:0] word;

    if (!$value$plusargs("vectors=%s", folder)) folder = "build/correlation/vectors";
    $readmemh({folder, "/zc_counts.hex"}, counts);
    $readmemh({folder, "/zc_stimulus.hex"}, stimulus);
    $readmemh({folder, "/zc_expected.hex"}, expected);
    $display("zc_tb: %0d passes, %0d output points", counts[0], counts[2]);

    // Reset with a load request pending, which must not be taken
    root_load = 1'b1;
    repeat (8) @(negedge clk);
    root_load = 1'b0;
    reset = 1'b0;
    @(negedge clk);
    if (!root_accept || root_prepared) begin
      $display("FAIL after reset: root_accept %b root_prepared %b", root_accept, root_prepared);
      errors++;
    end

    position = 0;
    for (int p = 0; p < int'(counts[0]); p++) begin
      pass_tag_t tag;
      word = stimulus[position];
      position++;
      points = word[11] ? 256 : 1024;
      tag = '0;
      tag.inverse = word[12];
      tag.first_stream = word[13];
      tag.last_stream = word[14];
      tag.stream = word[17:15];
      tag.slot = word[18];

      // Roots load ahead of forward passes and during a root's first pass
      if (word[0] && !word[12]) load_root(word[10:1], word[11]);
      if (word[12] && word[13]) begin
        while (!root_prepared) @(negedge clk);
      end
      if (word[0] && word[12]) begin
        fork
          begin
            repeat (3) @(negedge clk);
            load_root(word[10:1], word[11]);
          end
        join_none
      end

      if (p % 4 == 0) $display("zc_tb: pass %0d, %0d points, inverse %b", p, points, word[12]);
      expect_tag.push_back(tag);
      expect_size.push_back(word[11]);
      pass_start.push_back(driven);
      driven += points;
      for (int k = 0; k < points; k++) begin
        read_valid = 1'b1;
        read_first = k == 0;
        read_last = k == points - 1;
        read_index = 10'(k);
        read_size = word[11];
        read_tag = tag;
        read_data = stimulus[position];
        position++;
        @(negedge clk);
      end
      read_valid = 1'b0;
      read_first = 1'b0;
      read_last = 1'b0;
      read_data = 'x;
      repeat (int'(word[31:20])) @(negedge clk);
    end

    repeat (20) @(negedge clk);
    wait fork;
    if (received != int'(counts[2])) begin
      $display("FAIL: %0d points received, %0d expected", received, counts[2]);
      errors++;
    end
    if (longest_preparation > 1000) begin
      $display("FAIL: root preparation took %0d cycles", longest_preparation);
      errors++;
    end
    $display("zc_tb: %0d points checked, longest root preparation %0d cycles", received, longest_preparation);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
