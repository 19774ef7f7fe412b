// Occasion memory unit testbench

`timescale 1ns/1ps

module memory_tb;
  import prach_pkg::*;

  localparam int FEED_LINES = 131072;
  localparam int SLOTS = 4096;
  localparam int TIMEOUT_CYCLES = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.452 clk = ~clk;

  // Unit signals
  logic              fe_valid;
  logic              fe_tech;
  logic [2:0]        fe_stream;
  logic [11:0]       fe_index;
  logic [31:0]       fe_data;
  logic [1:0]        capture_start;
  logic [3:0]        capture_repetitions;
  logic [1:0]        capture_done;
  logic              pass_valid;
  logic              pass_ready;
  logic              pass_size;
  pass_tag_t         pass_tag;
  logic              pass_read_done;
  logic              read_valid;
  logic              read_first;
  logic              read_last;
  logic [9:0]        read_index;
  logic              read_size;
  pass_tag_t         read_tag;
  logic [31:0]       read_data;
  logic              transform_out_valid;
  pass_tag_t         transform_out_tag;
  logic [9:0]        transform_out_index;
  logic [31:0]       transform_out_data;
  logic [1:0]        accumulator_enable;
  logic [1:0]        accumulator_write;
  logic [1:0][7:0]   accumulator_address;
  logic [127:0]      accumulator_write_data;
  logic [1:0][127:0] accumulator_read_data;

  prach_store u_store (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .fe_valid               (fe_valid),
    .fe_tech                (fe_tech),
    .fe_stream              (fe_stream),
    .fe_index               (fe_index),
    .fe_data                (fe_data),
    .capture_start          (capture_start[0]),
    .capture_done           (capture_done[0]),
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
    .transform_out_valid    (transform_out_valid),
    .transform_out_tag      (transform_out_tag),
    .transform_out_index    (transform_out_index),
    .transform_out_data     (transform_out_data),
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
    .fe_valid            (fe_valid),
    .fe_tech             (fe_tech),
    .fe_stream           (fe_stream),
    .fe_index            (fe_index),
    .fe_data             (fe_data),
    .capture_start       (capture_start[1]),
    .capture_repetitions (capture_repetitions),
    .capture_done        (capture_done[1]),
    .engine_enable       (accumulator_enable),
    .engine_write        (accumulator_write),
    .engine_address      (accumulator_address),
    .engine_write_data   (accumulator_write_data),
    .bank_read_data      (accumulator_read_data)
  );

  // Case data
  logic [63:0] feed [3 * FEED_LINES];
  logic [31:0] lte_time [8 * 1024];
  logic [31:0] lte_spectrum [8 * 1024];
  logic [31:0] nr_time [8 * 256];
  logic [31:0] nr_spectrum [8 * 256];

  string test;
  string cases;
  int    transform_extra;
  int    cycle;
  int    errors;
  int    points_checked;
  int    passes_done;
  int    done_count [2];
  int    fed [2];
  bit    counting [2];
  int    repetitions;

  function automatic int bit_reverse(input int value, input int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++)
      result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  function automatic logic [31:0] expected_point(input pass_tag_t tag, input int t);
    int base;
    if (tag.source) begin
      base = int'(tag.stream) * 256 + t;
      return tag.inverse ? nr_spectrum[base] : nr_time[base];
    end
    base = int'(tag.stream) * 1024 + t;
    return tag.inverse ? lte_spectrum[base] : lte_time[base];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("memory_tb: ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Check every point of every accepted pass, three cycles after acceptance
  typedef struct {
    int        start;
    pass_tag_t tag;
    logic      size;
  } pass_record_t;

  pass_record_t accepted [$];

  always @(posedge clk) begin
    if (reset) begin
      accepted.delete();
    end else begin
      if (pass_valid && pass_ready)
        accepted.push_back('{cycle + 3, pass_tag, pass_size});
      if (accepted.size() > 0 && cycle >= accepted[0].start) begin
        int t;
        int points;
        t = cycle - accepted[0].start;
        points = accepted[0].size ? 256 : 1024;
        if (!read_valid)
          fail($sformatf("point %0d of a pass missing", t));
        else begin
          if (read_index != 10'(t))
            fail($sformatf("read_index %0d, expected %0d", read_index, t));
          if (read_first != (t == 0) || read_last != (t == points - 1))
            fail("read_first or read_last wrong");
          if (read_size != accepted[0].size || read_tag != accepted[0].tag)
            fail("read_size or read_tag wrong");
          if (read_data !== expected_point(accepted[0].tag, t))
            fail($sformatf("source %0d inverse %0d stream %0d point %0d: read %08x, expected %08x",
                           accepted[0].tag.source, accepted[0].tag.inverse, accepted[0].tag.stream, t,
                           read_data, expected_point(accepted[0].tag, t)));
          points_checked++;
        end
        if (pass_read_done != (t == points - 1))
          fail("pass_read_done wrong");
        if (t == points - 1) begin
          accepted.pop_front();
          passes_done++;
        end
      end else if (read_valid !== 1'b0 || pass_read_done !== 1'b0 || read_data !== 32'd0) begin
        fail("read_valid, pass_read_done or read_data without a pass");
      end
      if ($isunknown({read_valid, read_first, read_last, pass_ready, pass_read_done, capture_done,
                      accumulator_enable, accumulator_write}))
        fail("control output unknown");
    end
  end

  // Count the samples of each occasion from its index 0 and check them at
  // capture_done
  always @(posedge clk) begin
    if (capture_start[0]) begin
      fed[0] = 0;
      counting[0] = 1'b0;
    end
    if (capture_start[1]) begin
      fed[1] = 0;
      counting[1] = 1'b0;
      repetitions = int'(capture_repetitions);
    end
    if (fe_valid && fe_index == 0)
      counting[fe_tech] = 1'b1;
    if (fe_valid && !fe_tech && counting[0] && fe_index < 1024)
      fed[0]++;
    if (fe_valid && fe_tech && counting[1] && fe_index < 256 * repetitions)
      fed[1]++;
    for (int tech = 0; tech < 2; tech++) begin
      if (!reset && capture_done[tech]) begin
        done_count[tech]++;
        if (fed[tech] != (tech == 0 ? 8192 : 2048 * repetitions))
          fail($sformatf("capture_done[%0d] after %0d samples", tech, fed[tech]));
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stand-in transform: forward output positions p in order, N plus a fixed
  // delay after the input, carrying the spectrum value of bin bitrev(p)
  logic      slot_valid [SLOTS];
  pass_tag_t slot_tag [SLOTS];
  logic [9:0] slot_index [SLOTS];

  always @(posedge clk) begin
    int now;
    now = cycle % SLOTS;
    transform_out_valid <= slot_valid[now];
    transform_out_tag <= slot_tag[now];
    transform_out_index <= slot_index[now];
    if (slot_tag[now].inverse)
      transform_out_data <= $urandom;
    else if (slot_tag[now].source)
      transform_out_data <= nr_spectrum[int'(slot_tag[now].stream) * 256 + bit_reverse(int'(slot_index[now]), 8)];
    else
      transform_out_data <= lte_spectrum[int'(slot_tag[now].stream) * 1024 + bit_reverse(int'(slot_index[now]), 10)];
    slot_valid[now] = 1'b0;
    if (reset) begin
      for (int i = 0; i < SLOTS; i++)
        slot_valid[i] = 1'b0;
    end else if (read_valid) begin
      int delay;
      int slot;
      delay = read_tag.inverse ? 7 : (read_size ? 256 : 1024) + transform_extra;
      slot = (cycle + delay) % SLOTS;
      if (slot_valid[slot])
        fail("stand-in transform output slot taken");
      slot_valid[slot] = 1'b1;
      slot_tag[slot] = read_tag;
      slot_index[slot] = read_index;
    end
  end

  // The tasks below drive and sample on the falling edge, so that every
  // simulator sees the same order against the registers

  // Front-end and capture inputs from a case file
  task automatic play_feed(input int number);
    int base;
    int count;
    base = number * FEED_LINES;
    count = int'(feed[base]);
    for (int i = 1; i <= count; i++) begin
      capture_start = {feed[base + i][57], feed[base + i][56]};
      capture_repetitions = feed[base + i][55:52];
      fe_valid = feed[base + i][49];
      fe_tech = feed[base + i][48];
      fe_stream = feed[base + i][46:44];
      fe_index = feed[base + i][43:32];
      fe_data = feed[base + i][31:0];
      @(negedge clk);
    end
    capture_start = 2'd0;
    fe_valid = 1'b0;
  endtask

  task automatic wait_done(input int tech, input int count);
    while (done_count[tech] < count)
      @(negedge clk);
    $display("memory_tb: capture %0d done at cycle %0d", tech, cycle);
  endtask

  task automatic run_pass(input logic source, input logic inverse, input int stream, input int gap,
                         output int accepted_cycle);
    pass_valid = 1'b0;
    repeat (gap) @(negedge clk);
    pass_valid = 1'b1;
    pass_size = source ? SIZE_256 : SIZE_1024;
    pass_tag.stream = 3'(stream);
    pass_tag.source = source;
    pass_tag.inverse = inverse;
    pass_tag.slot = 1'($urandom);
    pass_tag.first_stream = stream == 0;
    pass_tag.last_stream = stream == 7;
    while (!pass_ready)
      @(negedge clk);
    accepted_cycle = cycle;
    @(negedge clk);
    pass_valid = 1'b0;
  endtask

  // Check that passes offered back to back follow with no gap
  task automatic run_root(input logic source, input logic inverse);
    int first;
    int later;
    run_pass(source, inverse, 0, 0, first);
    for (int stream = 1; stream < 8; stream++) begin
      run_pass(source, inverse, stream, 0, later);
      if (later != first + stream * (source ? 256 : 1024))
        fail($sformatf("pass %0d accepted at cycle %0d, not back to back", stream, later));
    end
  endtask

  // Forward passes of all eight streams back to back, then wait for the
  // last write-back
  task automatic forward_all(input logic source);
    run_root(source, 1'b0);
    repeat (source ? 700 : 2200) @(negedge clk);
    $display("memory_tb: forward passes of source %0d done at cycle %0d", source, cycle);
  endtask

  task automatic inverse_root(input logic source, input logic random_gaps);
    int accepted_cycle;
    if (!random_gaps)
      run_root(source, 1'b1);
    else
      for (int stream = 0; stream < 8; stream++)
        run_pass(source, 1'b1, stream, int'($urandom_range(0, 3)), accepted_cycle);
  endtask

  task automatic drain();
    while (accepted.size() > 0)
      @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  task automatic reset_pulse(input int cycles);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
  endtask

  // Check that nothing moves after a reset
  task automatic check_idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (read_valid || capture_done != 2'd0 || !pass_ready || accumulator_enable != 2'd0)
        fail("activity after reset");
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "store";
    if (!$value$plusargs("cases=%s", cases))
      cases = "build/memory/cases";
    if (!$value$plusargs("extra=%d", transform_extra))
      transform_extra = 21;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    cases = {cases, "/", test};
    $display("memory_tb: test %s, cases %s, transform delay N + %0d", test, cases, transform_extra);
    $readmemh({cases, "/feed_0.hex"}, feed, 0);
    $readmemh({cases, "/feed_1.hex"}, feed, FEED_LINES);
    $readmemh({cases, "/feed_2.hex"}, feed, 2 * FEED_LINES);
    $readmemh({cases, "/lte_time.hex"}, lte_time);
    $readmemh({cases, "/lte_spectrum.hex"}, lte_spectrum);
    $readmemh({cases, "/nr_time.hex"}, nr_time);
    $readmemh({cases, "/nr_spectrum.hex"}, nr_spectrum);

    fe_valid = 1'b0;
    fe_tech = 1'b0;
    fe_stream = 3'd0;
    fe_index = 12'd0;
    fe_data = 32'd0;
    capture_start = 2'd0;
    capture_repetitions = 4'd0;
    pass_valid = 1'b0;
    pass_size = 1'b0;
    pass_tag = '0;
    for (int i = 0; i < SLOTS; i++)
      slot_valid[i] = 1'b0;
    repeat (2) @(negedge clk);
    reset_pulse(4);

    case (test)
      "store": begin
        play_feed(0);
        wait_done(0, 1);
        forward_all(1'b0);
        inverse_root(1'b0, 1'b0);
        inverse_root(1'b0, 1'b1);
      end
      "accumulator_r1", "accumulator_r2", "accumulator_r4", "accumulator_r12": begin
        play_feed(0);
        wait_done(1, 1);
        forward_all(1'b1);
        inverse_root(1'b1, 1'b0);
        inverse_root(1'b1, 1'b1);
      end
      "lte_capture_during_nr_engine": begin
        play_feed(0);
        wait_done(1, 1);
        fork
          play_feed(1);
          begin
            forward_all(1'b1);
            repeat (4)
              inverse_root(1'b1, 1'b0);
          end
        join
        wait_done(0, 1);
        forward_all(1'b0);
        inverse_root(1'b0, 1'b0);
      end
      "nr_capture_during_lte_engine": begin
        play_feed(0);
        wait_done(0, 1);
        fork
          play_feed(1);
          begin
            forward_all(1'b0);
            inverse_root(1'b0, 1'b1);
          end
        join
        wait_done(1, 1);
        forward_all(1'b1);
        inverse_root(1'b1, 1'b0);
      end
      "both_captures": begin
        play_feed(0);
        wait_done(0, 1);
        wait_done(1, 1);
        forward_all(1'b0);
        forward_all(1'b1);
        for (int i = 0; i < 40; i++) begin
          int accepted_cycle;
          run_pass(1'($urandom), 1'b1, int'($urandom_range(0, 7)), $urandom_range(0, 4) == 0 ? 1 : 0, accepted_cycle);
        end
      end
      "reset": begin
        play_feed(0);
        wait_done(1, 1);
        fork
          play_feed(1);
          forward_all(1'b1);
        join_none
        repeat (700) @(negedge clk);
        disable fork;
        pass_valid = 1'b0;
        fe_valid = 1'b0;
        capture_start = 2'd0;
        $display("memory_tb: reset in mid-traffic at cycle %0d", cycle);
        reset_pulse(3);
        check_idle(40);
        play_feed(2);
        wait_done(1, 2);
        forward_all(1'b1);
        inverse_root(1'b1, 1'b1);
      end
      default: fail({"unknown test ", test});
    endcase
    drain();

    if (points_checked == 0)
      fail("no point checked");
    if (test != "reset" && test.substr(0, 10) != "accumulator" && done_count[0] != 1)
      fail($sformatf("%0d LTE captures done", done_count[0]));
    if (test == "reset" && done_count[0] != 0)
      fail("interrupted LTE capture reported done");
    $display("memory_tb: %0d passes, %0d points checked, %0d errors", passes_done, points_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(negedge clk);
    $display("memory_tb: ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
