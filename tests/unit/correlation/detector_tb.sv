// prach_detector unit testbench

`timescale 1ns/1ps

module detector_tb;
  import prach_pkg::*;

  localparam int MAX_DATA = 65536;
  localparam int MAX_BEATS = 1024;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        port_ready;
  logic        scan_en = 1'b0;
  logic        transform_out_valid = 1'b0;
  logic        transform_out_first = 1'b0;
  logic        transform_out_size = 1'b0;
  pass_tag_t   transform_out_tag = '0;
  logic [9:0]  transform_out_index = '0;
  logic [31:0] transform_out_data = '0;
  logic        root_info_valid = 1'b0;
  logic        root_info_ready;
  root_info_t  root_info = '0;
  logic        scan_done;
  logic [63:0] report_tdata;
  logic        report_tvalid;
  logic        report_tready = 1'b0;
  logic        report_tlast;

  always #0.452 clk = ~clk;

  assign port_ready = !reset;

  prach_detector dut (.*);

  logic [31:0] counts [20];
  logic [78:0] infos [16];
  logic [31:0] data [MAX_DATA];
  logic [64:0] beats [MAX_BEATS];
  string       folder;
  int          stall_percent;
  int          errors = 0;
  int          cycle = 0;

  // Count cycles and drive report_tready
  always @(posedge clk) begin
    cycle <= cycle + 1;
    report_tready <= $urandom_range(99) >= stall_percent;
  end

  // Check that a waiting beat holds
  logic        waiting = 1'b0;
  logic [64:0] waiting_beat;

  always @(posedge clk) begin
    if (!reset && waiting && !(report_tvalid && {report_tlast, report_tdata} == waiting_beat)) begin
      $display("FAIL cycle %0d: beat changed while waiting", cycle);
      errors++;
    end
    waiting <= !reset && report_tvalid && !report_tready;
    waiting_beat <= {report_tlast, report_tdata};
  end

  // Collect packets and compare them with the model: header first, detections as a set
  int          received_packets = 0;
  int          beat_base = 0;
  int          packet_beats = 0;
  logic        seen_abort = 1'b0;
  logic        matched [MAX_BEATS];
  int          done_pulses = 0;
  int          roots_held = 0;

  always @(posedge clk) begin
    if (!reset && report_tvalid && report_tready) begin
      if (!seen_abort) begin
        if (report_tdata !== {BEAT_ABORT, 62'd0} || report_tlast !== 1'b1) begin
          $display("FAIL: first beat %016h last %b is not the abort beat", report_tdata, report_tlast);
          errors++;
        end
        seen_abort <= 1'b1;
      end else if (received_packets >= int'(counts[0])) begin
        $display("FAIL: beat %016h after the last packet", report_tdata);
        errors++;
      end else begin
        int expected_count;
        expected_count = int'(counts[2 + received_packets]);
        if (packet_beats == 0) begin
          if ({report_tlast, report_tdata} !== beats[beat_base]) begin
            $display("FAIL packet %0d: header %b %016h, expected %017h", received_packets, report_tlast, report_tdata, beats[beat_base]);
            errors++;
          end
        end else begin
          logic hit;
          hit = 1'b0;
          for (int b = 1; b < expected_count; b++) begin
            if (!matched[beat_base + b] && report_tdata === beats[beat_base + b][63:0]) begin
              matched[beat_base + b] = 1'b1;
              hit = 1'b1;
              break;
            end
          end
          if (!hit) begin
            $display("FAIL packet %0d: unexpected detection %016h", received_packets, report_tdata);
            errors++;
          end
          if (report_tlast !== (packet_beats == expected_count - 1)) begin
            $display("FAIL packet %0d: tlast %b on beat %0d of %0d", received_packets, report_tlast, packet_beats, expected_count);
            errors++;
          end
        end
        if (report_tlast) begin
          if (packet_beats + 1 != expected_count) begin
            $display("FAIL packet %0d: %0d beats, expected %0d", received_packets, packet_beats + 1, expected_count);
            errors++;
          end
          $display("detector_tb: packet %0d, %0d beats, cycle %0d", received_packets, packet_beats + 1, cycle);
          received_packets <= received_packets + 1;
          beat_base <= beat_base + expected_count;
          packet_beats <= 0;
        end else begin
          packet_beats <= packet_beats + 1;
        end
      end
    end
  end

  // Check the port in reset
  always @(posedge clk) begin
    if (reset && report_tvalid === 1'b1 && cycle > 2) begin
      $display("FAIL cycle %0d: report_tvalid high in reset", cycle);
      errors++;
    end
  end

  // Hold at most two roots
  always @(posedge clk) begin
    if (!reset) begin
      roots_held <= roots_held + int'(root_info_valid && root_info_ready) - int'(scan_done);
      done_pulses <= done_pulses + int'(scan_done);
      if (roots_held > 2) begin
        $display("FAIL: %0d roots held", roots_held);
        errors++;
      end
    end
  end

  // Drive one pass of outputs in position order
  task automatic drive_pass(input int base, input int points, input pass_tag_t tag, input int gaps);
    for (int p = 0; p < points; p++) begin
      transform_out_valid = 1'b1;
      transform_out_first = p == 0;
      transform_out_size = points == 256;
      transform_out_tag = tag;
      transform_out_index = 10'(p);
      transform_out_data = data[base + p];
      @(negedge clk);
      if (gaps != 0 && $urandom_range(15) == 0) begin
        transform_out_valid = 1'b0;
        repeat ($urandom_range(2)) @(negedge clk);
      end
    end
    transform_out_valid = 1'b0;
    transform_out_data = 'x;
  endtask

  initial begin
    int roots;
    int points;
    int gaps;
    int seed;

    if (!$value$plusargs("vectors=%s", folder)) folder = "build/correlation/vectors/lte_ncs13";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/roots.hex"}, infos);
    $readmemh({folder, "/data.hex"}, data);
    $readmemh({folder, "/beats.hex"}, beats);
    roots = int'(counts[0]);
    points = int'(counts[1]);
    for (int b = 0; b < MAX_BEATS; b++) matched[b] = 1'b0;
    $display("detector_tb: %s, %0d roots of %0d points, %0d%% stalls", folder, roots, points, stall_percent);

    repeat (16) @(negedge clk);
    reset = 1'b0;

    for (int r = 0; r < roots; r++) begin
      pass_tag_t tag;

      // A forward pass goes by unnoticed
      if (r == 1) begin
        tag = '0;
        tag.first_stream = 1'b1;
        tag.last_stream = 1'b1;
        drive_pass(0, points, tag, 0);
      end

      root_info_valid = 1'b1;
      root_info = infos[r];
      @(posedge clk);
      while (!root_info_ready) @(posedge clk);
      @(negedge clk);
      root_info_valid = 1'b0;
      root_info = 'x;

      for (int stream = 0; stream < 8; stream++) begin
        tag = '0;
        tag.inverse = 1'b1;
        tag.slot = 1'(r);
        tag.stream = 3'(stream);
        tag.first_stream = stream == 0;
        tag.last_stream = stream == 7;
        drive_pass((r * 8 + stream) * points, points, tag, gaps);
        repeat ($urandom_range(3)) @(negedge clk);
      end
      $display("detector_tb: root %0d accumulated, cycle %0d", r, cycle);
    end

    while (received_packets < roots && cycle < 400000) @(negedge clk);
    repeat (50) @(negedge clk);
    if (received_packets != roots) begin
      $display("FAIL: %0d packets received, %0d expected", received_packets, roots);
      errors++;
    end
    if (done_pulses != roots) begin
      $display("FAIL: %0d scan_done pulses, %0d expected", done_pulses, roots);
      errors++;
    end

    // Run root 0 again with report_tready low, reset while its first beat
    // waits, and expect the abort beat first after the reset
    stall_percent = 100;
    root_info_valid = 1'b1;
    root_info = infos[0];
    @(posedge clk);
    while (!root_info_ready) @(posedge clk);
    @(negedge clk);
    root_info_valid = 1'b0;
    for (int stream = 0; stream < 8; stream++) begin
      pass_tag_t tag;
      tag = '0;
      tag.inverse = 1'b1;
      tag.slot = 1'(roots);
      tag.stream = 3'(stream);
      tag.first_stream = stream == 0;
      tag.last_stream = stream == 7;
      drive_pass(stream * points, points, tag, 0);
    end
    for (int wait_cycles = 0; wait_cycles < 20000 && report_tvalid !== 1'b1; wait_cycles++) @(negedge clk);
    if (report_tvalid !== 1'b1) begin
      $display("FAIL: no beat waiting before the reset");
      errors++;
    end
    $display("detector_tb: reset with a beat waiting, cycle %0d", cycle);
    reset = 1'b1;
    seen_abort = 1'b0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    stall_percent = 0;
    for (int wait_cycles = 0; wait_cycles < 100 && !seen_abort; wait_cycles++) @(negedge clk);
    if (!seen_abort) begin
      $display("FAIL: no abort beat after the reset");
      errors++;
    end

    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
