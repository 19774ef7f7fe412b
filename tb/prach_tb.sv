// PRACH detector testbench

`timescale 1ns/1ps

module prach_tb;

  // Script operations, as tests/generate_cases.py writes them
  localparam int OP_END         = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_READ        = 2;
  localparam int OP_POLL        = 3;
  localparam int OP_WAIT_BEAT   = 4;
  localparam int OP_WAIT_REG    = 5;
  localparam int OP_WAIT_CLK    = 6;
  localparam int OP_RESET       = 7;
  localparam int OP_RESET_IN    = 8;
  localparam int OP_TREADY      = 9;
  localparam int OP_WAIT_CUT    = 10;
  localparam int OP_EXPECT_DONE = 11;
  localparam int OP_DEADLINE    = 12;
  localparam int OP_CHAIN       = 13;
  localparam int OP_WAIT_PACKETS = 15;
  localparam int OP_OVERRUN_SUM = 16;

  // Report receiver modes
  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_CUT    = 3;
  localparam int READY_BURSTS = 4;

  // Sizes of the case memories
  localparam int TABLE_WORDS  = 131072;
  localparam int SCRIPT_WORDS = 4096;
  localparam int EXPECT_WORDS = 8192;
  localparam int INFO_WORDS   = 1024;
  localparam int MAX_BURSTS   = 48;
  localparam int MAX_PACKETS  = 1024;
  localparam int MAX_MEASURED = 16;
  localparam int SUBFRAME_BEATS = 30720;
  localparam int BEAT_CYCLES  = 36;
  localparam int MAX_DETECTIONS = 64;
  localparam int INFO_HEADER  = 32;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [255:0] sample_tdata;
  logic         sample_tvalid;
  logic         sample_tready;
  logic         strobe_subframe;
  logic         strobe_slot;
  logic [63:0]  report_tdata;
  logic         report_tvalid;
  logic         report_tready;
  logic         report_tlast;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  // Scan outputs carry the chains in a netlist, so the bench leaves them alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  prach dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .sample_tdata    (sample_tdata),
    .sample_tvalid   (sample_tvalid),
    .sample_tready   (sample_tready),
    .strobe_subframe (strobe_subframe),
    .strobe_slot     (strobe_slot),
    .report_tdata    (report_tdata),
    .report_tvalid   (report_tvalid),
    .report_tready   (report_tready),
    .report_tlast    (report_tlast),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Case data
  logic [31:0]  table_memory [TABLE_WORDS];
  logic [127:0] script [SCRIPT_WORDS];
  logic [127:0] expect_memory [EXPECT_WORDS];
  logic [31:0]  info [INFO_WORDS];

  string test_name;
  string case_folder;
  real   clk_period_ns;
  real   reg_period_ns;
  bit    keep_going;

  // Run state
  longint unsigned cycle;
  longint unsigned reg_cycle;
  int    error_count;
  string first_error;
  bit    finished;
  string waiting_for;

  // Stream description
  int unsigned first_strobe_beat;
  int unsigned slot_offset;
  int unsigned check_beats;
  logic [31:0] check_expected;
  longint unsigned watchdog_cycles;
  int    noise_shift;
  int    burst_count;
  int unsigned burst_start  [MAX_BURSTS];
  int unsigned burst_length [MAX_BURSTS];
  int unsigned burst_base   [MAX_BURSTS];
  int unsigned burst_period [MAX_BURSTS];
  int unsigned burst_offset [MAX_BURSTS];
  logic [31:0] burst_gain   [MAX_BURSTS][8];
  logic [31:0] noise_state  [8];

  // Expected packets, in the order of each technology
  int    expect_lines;
  int    packet_count [2];
  int    packet_line  [2][MAX_PACKETS];
  int    packet_next  [2];
  int    epoch;
  int    packets_received;
  int    overrun_sum [2];

  // Latency measurements
  int    measured_count;
  int unsigned measured_beat [MAX_MEASURED];
  longint unsigned measured_cycle [MAX_MEASURED];
  bit    measured_seen [MAX_MEASURED];
  longint unsigned lte_report_cycles;
  longint unsigned nr_report_cycles;

  // Reset models. The logic behind a reset is in reset from the third rising
  // edge after the input falls until the third rising edge after it rises.
  logic [2:0] clk_sync;
  logic [2:0] reg_sync;
  wire  clk_in_reset = !clk_sync[2];
  wire  reg_in_reset = !reg_sync[2];
  bit   clk_checks;
  bit   reg_checks;
  int   clk_resets;
  int   reg_resets;

  // Sample driver state
  bit    sample_run;
  bit    sample_pending;
  int    tick_timer;
  int unsigned beats_taken;
  logic [31:0] stream_check;
  bit    stream_checked;
  longint unsigned stall_cycles;

  // Report receiver state
  int    ready_mode;
  int    ready_parameter;
  int    ready_count;
  logic [15:0] ready_lfsr;
  bit    cut_holding;
  bit    abort_due;
  bit    in_packet;
  logic [63:0] got_header;
  int unsigned header_beat;
  logic [63:0] got_detection [MAX_DETECTIONS];
  int    got_count;
  bit    wait_seen;
  logic [63:0] wait_data;
  logic        wait_last;

  // Register master state
  bit    reg_busy;
  bit    reg_chain;
  bit    reg_aligned;

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #3.1;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Report a failed check and stop, unless +keep_going is given
  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR at %0.3f ns, cycle %0d, beat %0d: %s", $realtime, cycle, beats_taken, message);
    if (!keep_going || error_count >= 20) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE sample_stall_cycles %0d", stall_cycles);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d failed checks, first: %s", error_count, first_error);
      end
      $finish;
    end
  endtask

  // Set every bench variable, so that no run depends on initial values
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    sample_tdata = '0;
    sample_tvalid = 1'b0;
    strobe_subframe = 1'b0;
    strobe_slot = 1'b0;
    report_tready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_sync = '0;
    reg_sync = '0;
    clk_checks = 1'b0;
    reg_checks = 1'b0;
    clk_resets = 0;
    reg_resets = 0;
    cycle = 0;
    reg_cycle = 0;
    error_count = 0;
    first_error = "";
    finished = 1'b0;
    waiting_for = "the script";
    sample_run = 1'b0;
    sample_pending = 1'b0;
    tick_timer = 0;
    beats_taken = 0;
    stream_check = '0;
    stream_checked = 1'b0;
    stall_cycles = 0;
    ready_mode = READY_HIGH;
    ready_parameter = 0;
    ready_count = 0;
    ready_lfsr = 16'hACE1;
    cut_holding = 1'b0;
    abort_due = 1'b1;
    in_packet = 1'b0;
    got_header = '0;
    header_beat = 0;
    overrun_sum[0] = 0;
    overrun_sum[1] = 0;
    slot_offset = 0;
    got_count = 0;
    wait_seen = 1'b0;
    wait_data = '0;
    wait_last = 1'b0;
    reg_busy = 1'b0;
    reg_chain = 1'b0;
    reg_aligned = 1'b0;
    epoch = 0;
    packets_received = 0;
    lte_report_cycles = 0;
    nr_report_cycles = 0;
    keep_going = $test$plusargs("keep_going");
    reg_period_ns = 10.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.904224;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_folder = {"tests/cases/", test_name};
  end

  // Reset models and cycle counters
  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_sync <= {clk_sync[1:0], rst_n};
    if (cycle == 3) begin
      clk_checks <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    reg_cycle <= reg_cycle + 1;
    reg_sync <= {reg_sync[1:0], reg_rst_n};
    if (reg_cycle == 3) begin
      reg_checks <= 1'b1;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (sample_run && cycle > watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: run still going after %0d cycles, waiting for %s; %0d LTE and %0d NR packets missing",
                     watchdog_cycles, waiting_for, packet_count[0] - packet_next[0], packet_count[1] - packet_next[1]));
      finish_run();
    end
  end

  // Form a beat from the bursts, their stream gains and the noise
  function automatic logic [255:0] beat_value(input int unsigned n, input logic [31:0] noise [8]);
    logic [255:0] word;
    longint acc_i;
    longint acc_q;
    longint t_i;
    longint t_q;
    longint g_i;
    longint g_q;
    longint v_i;
    longint v_q;
    int unsigned index;
    word = '0;
    for (int s = 0; s < 8; s++) begin
      acc_i = 0;
      acc_q = 0;
      for (int b = 0; b < burst_count; b++) begin
        if (n >= burst_start[b] && n - burst_start[b] < burst_length[b]) begin
          index = burst_base[b] + (n - burst_start[b] + burst_offset[b]) % burst_period[b];
          t_i = longint'($signed(table_memory[index][15:0]));
          t_q = longint'($signed(table_memory[index][31:16]));
          g_i = longint'($signed(burst_gain[b][s][15:0]));
          g_q = longint'($signed(burst_gain[b][s][31:16]));
          acc_i = acc_i + g_i * t_i - g_q * t_q;
          acc_q = acc_q + g_i * t_q + g_q * t_i;
        end
      end
      v_i = (acc_i + 16384) >>> 15;
      v_q = (acc_q + 16384) >>> 15;
      if (noise_shift != 0) begin
        v_i = v_i + (longint'($signed(noise[s][15:0])) >>> noise_shift);
        v_q = v_q + (longint'($signed(noise[s][31:16])) >>> noise_shift);
      end
      if (v_i > 32767) v_i = 32767;
      if (v_i < -32768) v_i = -32768;
      if (v_q > 32767) v_q = 32767;
      if (v_q < -32768) v_q = -32768;
      word[32*s +: 16] = v_i[15:0];
      word[32*s+16 +: 16] = v_q[15:0];
    end
    return word;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  // Sample driver: one beat every 36 cycles, held while not taken. A beat is
  // also offered in the first cycle after a clk reset ends.
  always @(posedge clk) begin
    bit taken;
    bit release_edge;
    bit fire;
    int unsigned index;
    logic [31:0] next_noise [8];
    logic [255:0] value;
    taken = sample_pending && sample_tready && !clk_in_reset;
    release_edge = clk_sync[1] && !clk_sync[2];
    if (taken) begin
      for (int m = 0; m < measured_count; m++) begin
        if (measured_beat[m] == beats_taken) begin
          measured_cycle[m] = cycle;
          measured_seen[m] = 1'b1;
        end
      end
      if (beats_taken < check_beats) begin
        for (int s = 0; s < 8; s++) begin
          stream_check = stream_check + sample_tdata[32*s +: 32] * (8 * beats_taken + s + 1);
        end
      end
      if (beats_taken + 1 == check_beats) begin
        stream_checked = 1'b1;
        if (stream_check != check_expected) begin
          fail($sformatf("stream checksum %h, generator says %h", stream_check, check_expected));
        end else begin
          $display("stream: %0d beats match the generator (checksum %h)", check_beats, stream_check);
        end
      end
      beats_taken = beats_taken + 1;
    end
    fire = sample_run && (tick_timer == 0 || release_edge);
    if (fire) begin
      tick_timer <= BEAT_CYCLES - 1;
    end else if (tick_timer > 0) begin
      tick_timer <= tick_timer - 1;
    end
    strobe_subframe <= 1'b0;
    strobe_slot <= 1'b0;
    if (fire && (taken || !sample_pending)) begin
      index = beats_taken;
      for (int s = 0; s < 8; s++) begin
        next_noise[s] = xorshift(noise_state[s]);
        noise_state[s] = next_noise[s];
      end
      value = beat_value(index, next_noise);
      sample_tdata <= value;
      sample_tvalid <= 1'b1;
      sample_pending = 1'b1;
      if (index >= first_strobe_beat && (index - first_strobe_beat) % SUBFRAME_BEATS == 0) begin
        strobe_subframe <= 1'b1;
      end
      if (index >= first_strobe_beat + slot_offset && (index - first_strobe_beat - slot_offset) % SUBFRAME_BEATS == 0) begin
        strobe_slot <= 1'b1;
      end
    end else if (taken) begin
      sample_tvalid <= 1'b0;
      sample_pending = 1'b0;
    end
  end

  // Check the ports around resets and count stalls
  always @(posedge clk) begin
    if (clk_checks && !finished) begin
      if ($isunknown({sample_tready, report_tvalid})) begin
        fail("sample_tready or report_tvalid unknown after reset");
      end
      if (clk_in_reset) begin
        if (sample_tready) begin
          fail("sample_tready high while the clk domain is in reset");
        end
        if (report_tvalid) begin
          fail("report_tvalid high while the clk domain is in reset");
        end
      end else begin
        if (sample_tvalid && !sample_tready) begin
          stall_cycles <= stall_cycles + 1;
        end
        if (!sample_tready) begin
          fail("sample_tready low while the clk domain is out of reset");
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checks && !finished) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown after reset");
      end
      if (reg_ack && reg_in_reset) begin
        fail("reg_ack high while the reg_clk domain is in reset");
      end
      if (reg_ack && !reg_busy) begin
        fail("reg_ack high with no transfer waiting");
      end
    end
  end

  // Report receiver
  always @(posedge clk) begin
    bit take;
    bit entering_reset;
    take = report_tvalid && report_tready && !clk_in_reset && clk_checks;
    entering_reset = clk_sync[2] && !clk_sync[1];

    // Check that a waiting beat holds
    if (wait_seen && !clk_in_reset && !finished) begin
      if (!report_tvalid) begin
        fail("report_tvalid dropped while the beat waited for report_tready");
      end else if (report_tdata !== wait_data || report_tlast !== wait_last) begin
        fail($sformatf("report beat changed while waiting: %h/%0d to %h/%0d", wait_data, wait_last, report_tdata, report_tlast));
      end
    end
    wait_seen = report_tvalid && !report_tready && !clk_in_reset && clk_checks;
    wait_data = report_tdata;
    wait_last = report_tlast;

    if (take && !finished) begin
      if ($isunknown({report_tdata, report_tlast})) begin
        fail("report beat unknown");
      end
      take_beat(report_tdata, report_tlast);
    end

    // Drop the packets that the jobs abandoned by a clk reset still owed
    if (entering_reset && clk_checks) begin
      if (in_packet) begin
        $display("report: packet cut by reset after %0d detection beats", got_count);
      end
      in_packet = 1'b0;
      for (int t = 0; t < 2; t++) begin
        while (packet_next[t] < packet_count[t] && expect_epoch(packet_line[t][packet_next[t]]) <= epoch) begin
          packet_next[t] = packet_next[t] + 1;
        end
      end
      epoch = epoch + 1;
      abort_due = 1'b1;
      clk_resets = clk_resets + 1;
    end

    // Drive report_tready for the next cycle
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      READY_HIGH: begin
        report_tready <= 1'b1;
        cut_holding = 1'b0;
      end
      READY_TOGGLE: begin
        report_tready <= ready_lfsr[0];
      end
      READY_LOW: begin
        report_tready <= 1'b0;
      end
      READY_CUT: begin
        if (take && report_tdata[63:62] == 2'b01 && !report_tlast) begin
          cut_holding = 1'b1;
        end
        report_tready <= !cut_holding;
      end
      READY_BURSTS: begin
        if (ready_count >= 2 * ready_parameter - 1) begin
          ready_count = 0;
        end else begin
          ready_count = ready_count + 1;
        end
        report_tready <= ready_count >= ready_parameter;
      end
      default: begin
        report_tready <= 1'b1;
      end
    endcase
  end

  function automatic int expect_epoch(input int line);
    return int'(expect_memory[line][123:116]);
  endfunction

  task automatic take_beat(input logic [63:0] data, input logic last);
    logic [1:0] kind;
    kind = data[63:62];
    if (abort_due) begin
      if (data !== {2'b11, 62'd0} || !last) begin
        fail($sformatf("first beat after a clk reset is %h (tlast %0d), not the abort beat", data, last));
      end else begin
        $display("report: abort beat after clk reset %0d", clk_resets);
      end
      abort_due = 1'b0;
      return;
    end
    if (kind == 2'b11) begin
      fail("abort beat with no clk reset before it");
      return;
    end
    if (!in_packet) begin
      if (kind != 2'b01) begin
        fail($sformatf("packet starts with beat %h, not a header", data));
        return;
      end
      got_header = data;
      header_beat = beats_taken;
      got_count = 0;
      in_packet = 1'b1;
    end else begin
      if (kind != 2'b10) begin
        fail($sformatf("beat %h of kind %b inside a packet", data, kind));
        return;
      end
      if (got_count < MAX_DETECTIONS) begin
        got_detection[got_count] = data;
      end
      got_count = got_count + 1;
    end
    if (last) begin
      in_packet = 1'b0;
      check_packet();
    end
  endtask

  // Compare the header exactly and the detection beats as a set
  task automatic check_packet();
    int tech;
    int line;
    int count;
    logic [127:0] head;
    bit used [MAX_DETECTIONS];
    bit found;
    string name;
    string last_text;
    tech = int'(got_header[61]);
    name = tech != 0 ? "NR" : "LTE";
    packets_received = packets_received + 1;
    while (packet_next[tech] < packet_count[tech] && expect_epoch(packet_line[tech][packet_next[tech]]) < epoch) begin
      packet_next[tech] = packet_next[tech] + 1;
    end
    if (packet_next[tech] >= packet_count[tech]) begin
      fail($sformatf("unexpected %s packet, header %h with %0d detections", name, got_header, got_count));
      return;
    end
    line = packet_line[tech][packet_next[tech]];
    head = expect_memory[line];
    count = int'(head[115:108]);
    packet_next[tech] = packet_next[tech] + 1;

    // Take an overrun that falls during a job in any later header of the
    // technology, because when a header is formed is left open. A header
    // sent before the occasion's start beat was taken cannot count it.
    if (head[105]) begin
      if ({got_header[63:60], got_header[55:0]} !== {head[63:60], head[55:0]}) begin
        fail($sformatf("%s header %h, expected %h apart from OVERRUNS", name, got_header, head[63:0]));
        return;
      end
      if (header_beat <= head[95:64] && got_header[59:56] != 0) begin
        fail($sformatf("%s header %h taken at beat %0d counts an overrun of the occasion at beat %0d",
                       name, got_header, header_beat, head[95:64]));
        return;
      end
      overrun_sum[tech] = overrun_sum[tech] + int'(got_header[59:56]);
    end else if (got_header !== head[63:0]) begin
      fail($sformatf("%s header %h, expected %h", name, got_header, head[63:0]));
      return;
    end
    if (got_count != count) begin
      fail($sformatf("%s frame %0d subframe %0d occasion %0d root %0d: %0d detections, expected %0d",
                     name, got_header[55:46], got_header[45:42], got_header[41:39],
                     got_header[38:35], got_count, count));
      for (int i = 0; i < count; i++) begin
        $display("  expected %h", expect_memory[line + 1 + i][63:0]);
      end
      for (int i = 0; i < got_count && i < MAX_DETECTIONS; i++) begin
        $display("  received %h", got_detection[i]);
      end
      return;
    end
    for (int i = 0; i < MAX_DETECTIONS; i++) begin
      used[i] = 1'b0;
    end
    for (int i = 0; i < count; i++) begin
      found = 1'b0;
      for (int j = 0; j < got_count && !found; j++) begin
        if (!used[j] && got_detection[j] === expect_memory[line + 1 + i][63:0]) begin
          used[j] = 1'b1;
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("%s root %0d: detection %h missing", name, got_header[38:35],
                       expect_memory[line + 1 + i][63:0]));
        for (int j = 0; j < got_count; j++) begin
          $display("  received %h", got_detection[j]);
        end
        return;
      end
    end
    last_text = got_header[60] ? ", last" : "";
    $display("report: %s frame %0d subframe %0d occasion %0d root %0d (u %0d)%s, overruns %0d: %0d detections match",
             name, got_header[55:46], got_header[45:42], got_header[41:39],
             got_header[38:35], got_header[34:25], last_text, got_header[59:56], got_count);

    // Measure from the occasion's last sample beat to this TLAST
    if (head[107:106] != 0) begin
      for (int m = 0; m < measured_count; m++) begin
        if (measured_beat[m] == head[95:64]) begin
          if (!measured_seen[m]) begin
            fail("latency reference beat was never taken");
          end else if (head[107:106] == 1) begin
            lte_report_cycles = cycle - measured_cycle[m];
            $display("FIGURE lte_report_cycles %0d", lte_report_cycles);
          end else begin
            nr_report_cycles = cycle - measured_cycle[m];
            $display("FIGURE nr_report_cycles %0d", nr_report_cycles);
          end
        end
      end
    end
  endtask

  // Run one register transfer and check its acknowledge
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    if (!reg_aligned) begin
      @(posedge reg_clk);
    end
    reg_aligned = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_busy = 1'b1;
    waited = 0;
    done = 1'b0;
    read_data = '0;
    forever begin
      @(posedge reg_clk);
      if (reg_ack) begin
        done = 1'b1;
        read_data = reg_rdata;
        break;
      end
      if (reg_in_reset) begin
        break;
      end
      if (waited == 4) begin
        fail($sformatf("reg_ack not within four cycles for a transfer to %h", address));
        break;
      end
      waited = waited + 1;
    end
    if (done && reg_chain) begin
      reg_aligned = 1'b1;
    end else begin
      @(negedge reg_clk);
      reg_req = 1'b0;
      reg_busy = 1'b0;
    end
    if (done && !write && $isunknown(read_data)) begin
      fail($sformatf("read of %h returned unknown bits", address));
    end
  endtask

  task automatic reg_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
    if (!done) begin
      fail($sformatf("write of %h to %h not acknowledged", data, address));
    end
  endtask

  task automatic reg_read_checked(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    bit done;
    reg_access(1'b0, address, '0, value, done);
    if (!done) begin
      fail($sformatf("read of %h not acknowledged", address));
    end else if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic reg_poll(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input int limit);
    logic [31:0] value;
    bit done;
    longint unsigned start;
    start = reg_cycle;
    forever begin
      reg_access(1'b0, address, '0, value, done);
      if (done && (value & mask) === (expected & mask)) begin
        break;
      end
      if (reg_cycle - start > longint'(limit)) begin
        fail($sformatf("register %h still %h after %0d reg_clk cycles, waiting for %h under mask %h",
                       address, value, limit, expected, mask));
        break;
      end
    end
  endtask

  // Change reset inputs on a clk falling edge, which never meets a reg_clk
  // rising edge, or on a reg_clk falling edge for reg_rst_n alone
  task automatic assert_reset(input int which);
    if (which == 2) begin
      @(negedge reg_clk);
    end else begin
      @(negedge clk);
    end
    if ((which & 1) != 0) begin
      rst_n = 1'b0;
    end
    if ((which & 2) != 0) begin
      reg_rst_n = 1'b0;
    end
  endtask

  // Hold a reset for its minimum length, or longer by extra cycles
  task automatic release_reset(input int which, input int extra);
    fork
      begin
        if ((which & 1) != 0) begin
          repeat (16 + extra) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
      end
      begin
        if ((which & 2) != 0) begin
          repeat (4 + extra) @(posedge reg_clk);
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      end
    join
    if ((which & 2) != 0) begin
      reg_resets = reg_resets + 1;
    end
  endtask

  // Start a register access in the first reg_clk cycle after a reg_rst_n
  // reset ends. The sample driver offers a beat in the first clk cycle itself.
  task automatic first_access(input int which);
    logic [31:0] value;
    bit done;
    if ((which & 2) != 0) begin
      forever begin
        @(posedge reg_clk);
        if (reg_sync[1] && !reg_sync[2]) begin
          break;
        end
      end
      reg_aligned = 1'b1;
    end else begin
      wait (!clk_in_reset);
    end
    reg_access(1'b0, 16'h0000, '0, value, done);
    if (!done) begin
      fail("first register access after the reset not acknowledged");
    end else if (value !== 32'h5052_4143) begin
      fail($sformatf("ID reads %h in the first access after the reset", value));
    end
  endtask

  task automatic run_reset(input int which, input int flags, input int delay, input int extra);
    if ((flags & 2) != 0) begin
      // Fall relative to the sample driver's next beat
      wait (tick_timer == delay);
    end else if (which == 2) begin
      repeat (delay) @(posedge reg_clk);
    end else begin
      repeat (delay) @(posedge clk);
    end
    assert_reset(which);
    release_reset(which, extra);
    if ((flags & 1) == 0) begin
      first_access(which);
    end
    wait (!clk_in_reset && !reg_in_reset);
  endtask

  // A register transfer with a reset falling a given number of cycles after
  // reg_req rises (reg_clk cycles for reg_rst_n, clk cycles for rst_n alone)
  task automatic reset_in_access(input int which, input bit write, input logic [15:0] address,
                                 input logic [31:0] data, input int offset);
    logic [31:0] value;
    bit done;
    @(posedge reg_clk);
    reg_aligned = 1'b1;
    fork
      begin
        reg_access(write, address, data, value, done);
      end
      begin
        if (which == 1) begin
          repeat (offset) @(posedge clk);
        end else begin
          repeat (offset) @(posedge reg_clk);
        end
        assert_reset(which);
      end
    join
    release_reset(which, 0);
    first_access(which);
    wait (!clk_in_reset && !reg_in_reset);
  endtask

  // Header of the next packet that each technology owes
  function automatic string next_expected();
    string text;
    text = "";
    for (int t = 0; t < 2; t++) begin
      if (packet_next[t] < packet_count[t]) begin
        text = {text, $sformatf("; next %s header %h", t != 0 ? "NR " : "LTE",
                                expect_memory[packet_line[t][packet_next[t]]][63:0])};
      end
    end
    return text;
  endfunction

  function automatic string reset_name(input int which);
    string name;
    case (which)
      1: name = "rst_n";
      2: name = "reg_rst_n";
      default: name = "rst_n and reg_rst_n";
    endcase
    return name;
  endfunction

  // Load the case
  task automatic load_case();
    int b;
    int word;
    int line;
    int tech;
    int measure;
    $readmemh({case_folder, "/info.hex"}, info);
    $readmemh({case_folder, "/tables.hex"}, table_memory);
    $readmemh({case_folder, "/script.hex"}, script);
    $readmemh({case_folder, "/expect.hex"}, expect_memory);
    if (info[0] !== 32'h5052_4143) begin
      fail($sformatf("%s/info.hex is missing or damaged", case_folder));
    end
    first_strobe_beat = info[1];
    slot_offset = info[16];
    check_beats = info[2];
    check_expected = info[3];
    watchdog_cycles = longint'(info[4]);
    noise_shift = int'(info[5]);
    burst_count = int'(info[6]);
    expect_lines = int'(info[7]);
    for (int s = 0; s < 8; s++) begin
      noise_state[s] = info[8 + s];
    end
    for (b = 0; b < burst_count; b++) begin
      word = INFO_HEADER + 16 * b;
      burst_start[b] = info[word];
      burst_length[b] = info[word + 1];
      burst_base[b] = info[word + 2];
      burst_period[b] = info[word + 3];
      burst_offset[b] = info[word + 4];
      for (int s = 0; s < 8; s++) begin
        burst_gain[b][s] = info[word + 5 + s];
      end
    end
    packet_count[0] = 0;
    packet_count[1] = 0;
    packet_next[0] = 0;
    packet_next[1] = 0;
    measured_count = 0;
    for (line = 0; line < expect_lines; line++) begin
      if (expect_memory[line][127:124] == 4'd1) begin
        tech = int'(expect_memory[line][61]);
        packet_line[tech][packet_count[tech]] = line;
        packet_count[tech] = packet_count[tech] + 1;
        measure = int'(expect_memory[line][107:106]);
        if (measure != 0 && measured_count < MAX_MEASURED) begin
          measured_beat[measured_count] = expect_memory[line][95:64];
          measured_seen[measured_count] = 1'b0;
          measured_cycle[measured_count] = 0;
          measured_count = measured_count + 1;
        end
      end
    end
    $display("case %s: %0d bursts, %0d LTE and %0d NR packets expected, first strobe at beat %0d, slots %0d beats later",
             test_name, burst_count, packet_count[0], packet_count[1], first_strobe_beat, slot_offset);
  endtask

  // Script
  initial begin
    logic [127:0] entry;
    int op;
    int extra;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int pc;
    #0;
    load_case();
    sample_run = 1'b1;
    $display("run %s: clk period %0.6f ns, reg_clk period %0.1f ns", test_name, clk_period_ns, reg_period_ns);

    // Hold both resets for their minimum lengths from the start
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    first_access(2);
    wait (!clk_in_reset && !reg_in_reset);
    $display("reset: both domains out of reset at cycle %0d", cycle);

    pc = 0;
    forever begin
      entry = script[pc];
      op = int'(entry[103:96]);
      extra = int'(entry[127:104]);
      a = entry[95:64];
      b = entry[63:32];
      c = entry[31:0];
      pc = pc + 1;
      case (op)
        OP_END: begin
          break;
        end
        OP_WRITE: begin
          reg_write_checked(a[15:0], b);
        end
        OP_READ: begin
          reg_read_checked(a[15:0], b, c);
        end
        OP_POLL: begin
          reg_poll(a[15:0], b, c, extra);
        end
        OP_WAIT_BEAT: begin
          if (b != 0 && beats_taken > a) begin
            fail($sformatf("script step %0d is late: beat %0d already past %0d", pc - 1, beats_taken, a));
          end
          wait (beats_taken >= a);
          if (extra != 0) begin
            $display("beat %0d, cycle %0d: script step %0d", beats_taken, cycle, pc - 1);
          end
        end
        OP_WAIT_REG: begin
          repeat (a) @(posedge reg_clk);
        end
        OP_WAIT_CLK: begin
          repeat (a) @(posedge clk);
        end
        OP_RESET: begin
          $display("reset: %s, delay %0d, flags %0d, at beat %0d", reset_name(int'(a[1:0])), b, a[15:8], beats_taken);
          run_reset(int'(a[1:0]), int'(a[15:8]), int'(b), int'(c));
        end
        OP_RESET_IN: begin
          $display("reset: %s %0d cycles into a transfer to %h", reset_name(int'(c[17:16])), c[15:0], a[15:0]);
          reset_in_access(int'(c[17:16]), c[24], a[15:0], b, int'(c[15:0]));
        end
        OP_TREADY: begin
          ready_mode = int'(a);
          ready_parameter = int'(b);
          ready_count = 0;
          cut_holding = 1'b0;
          $display("report_tready: mode %0d (%0d) at beat %0d", a, b, beats_taken);
        end
        // Each of these waits has a deadline in beats
        OP_WAIT_CUT: begin
          waiting_for = "a packet with detections to cut";
          wait (cut_holding || beats_taken >= a);
          if (!cut_holding) begin
            fail($sformatf("no packet with detections came to be cut by beat %0d", a));
          end
        end
        OP_EXPECT_DONE: begin
          waiting_for = "the remaining packets";
          wait ((packet_next[0] >= packet_count[0] && packet_next[1] >= packet_count[1] && !in_packet)
                || beats_taken >= a);
          if (packet_next[0] < packet_count[0] || packet_next[1] < packet_count[1]) begin
            fail($sformatf("%0d LTE and %0d NR packets still missing at beat %0d%s",
                           packet_count[0] - packet_next[0], packet_count[1] - packet_next[1], a, next_expected()));
          end
        end
        OP_WAIT_PACKETS: begin
          waiting_for = $sformatf("packet %0d of technology %0d", c, b);
          wait (packet_next[int'(b)] >= int'(c) || beats_taken >= a);
          if (packet_next[int'(b)] < int'(c)) begin
            fail($sformatf("only %0d packets of technology %0d by beat %0d, expected %0d%s",
                           packet_next[int'(b)], b, a, c, next_expected()));
          end
        end
        OP_OVERRUN_SUM: begin
          if (overrun_sum[int'(b)] != int'(c)) begin
            fail($sformatf("%s headers with a free OVERRUNS field count %0d overruns, expected %0d",
                           b != 0 ? "NR" : "LTE", overrun_sum[int'(b)], c));
          end else begin
            $display("report: %s headers count the %0d overruns of the running job", b != 0 ? "NR" : "LTE", c);
          end
        end
        OP_DEADLINE: begin
          if (beats_taken >= a) begin
            fail($sformatf("script step %0d missed its deadline: beat %0d, limit %0d", pc - 1, beats_taken, a));
          end
        end
        OP_CHAIN: begin
          reg_chain = a != 0;
          if (a == 0 && reg_aligned) begin
            reg_aligned = 1'b0;
            @(negedge reg_clk);
            reg_req = 1'b0;
            reg_busy = 1'b0;
          end
        end
        default: begin
          fail($sformatf("unknown script operation %0d at step %0d", op, pc - 1));
        end
      endcase
    end

    if (!stream_checked && check_beats != 0) begin
      fail($sformatf("only %0d of the generator's %0d beats were sent", beats_taken, check_beats));
    end
    if (in_packet) begin
      fail("run ended inside a packet");
    end
    $display("run %s: %0d packets, %0d beats, %0d cycles, %0d clk and %0d reg_clk resets after the first",
             test_name, packets_received, beats_taken, cycle, clk_resets, reg_resets);
    finish_run();
  end

endmodule
