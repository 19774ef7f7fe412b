// Commit and subframe beat testbench

`timescale 1ps/1ps

module commit_tb;
  import prach_pkg::*;

  localparam int CLK_HALF = 452;
  localparam int REG_HALF = 5000;
  localparam int CAPTURE_CYCLES = 20;
  localparam int READ_CYCLES = 4;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reset;
  logic        reg_reset;
  logic        port_ready;
  logic        reg_port_ready;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  config_t     cfg;
  frame_load_t frame_load;

  logic        beat_valid = 1'b0;
  logic        beat_subframe = 1'b0;
  logic        beat_slot = 1'b0;
  logic [1:0]  arm;
  logic [1:0]  align;
  logic [1:0]  capture_start;
  logic [3:0]  capture_repetitions;
  logic [1:0]  capture_done;
  logic        pass_valid;
  logic        pass_size;
  pass_tag_t   pass_tag;
  logic        pass_read_done;
  logic        root_load;
  logic [9:0]  root_u;
  logic        root_size;
  logic        root_info_valid;
  root_info_t  root_info;
  logic        timing_valid;
  logic        engine_busy;
  logic [15:0] lte_overruns;
  logic [15:0] nr_overruns;
  logic [15:0] lte_occasions;
  logic [15:0] nr_occasions;
  logic [15:0] reports;

  int errors = 0;
  int test_errors = 0;
  int passed = 0;
  int failed = 0;

  always #(CLK_HALF) clk = !clk;
  always #(REG_HALF) reg_clk = !reg_clk;

  prach_reset_sync u_reset_sync (
    .clk           (clk),
    .test_mode     (1'b0),
    .async_reset_n (rst_n),
    .reset         (reset),
    .port_ready    (port_ready)
  );

  prach_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .test_mode     (1'b0),
    .async_reset_n (reg_rst_n),
    .reset         (reg_reset),
    .port_ready    (reg_port_ready)
  );

  prach_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_port_ready (reg_port_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .cfg            (cfg),
    .frame_load     (frame_load),
    .timing_valid   (timing_valid),
    .engine_busy    (engine_busy),
    .lte_overruns   (lte_overruns),
    .nr_overruns    (nr_overruns),
    .lte_occasions  (lte_occasions),
    .nr_occasions   (nr_occasions),
    .reports        (reports)
  );

  prach_scheduler u_scheduler (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .cfg                 (cfg),
    .frame_load          (frame_load),
    .beat_valid          (beat_valid),
    .beat_subframe       (beat_subframe),
    .beat_slot           (beat_slot),
    .arm                 (arm),
    .align               (align),
    .capture_start       (capture_start),
    .capture_repetitions (capture_repetitions),
    .capture_done        (capture_done),
    .pass_valid          (pass_valid),
    .pass_ready          (1'b1),
    .pass_size           (pass_size),
    .pass_tag            (pass_tag),
    .pass_read_done      (pass_read_done),
    .root_load           (root_load),
    .root_accept         (1'b1),
    .root_u              (root_u),
    .root_size           (root_size),
    .root_prepared       (1'b1),
    .root_info_valid     (root_info_valid),
    .root_info_ready     (1'b1),
    .root_info           (root_info),
    .scan_done           (1'b0),
    .timing_valid        (timing_valid),
    .engine_busy         (engine_busy),
    .lte_overruns        (lte_overruns),
    .nr_overruns         (nr_overruns),
    .lte_occasions       (lte_occasions),
    .nr_occasions        (nr_occasions),
    .reports             (reports)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      test_errors++;
      $display("  mismatch at %0t: %s", $time, what);
    end
  endtask

  // Engine stand-ins: a capture ends after a fixed time, every pass is taken
  // at once and read a fixed time later
  int capture_timer [2] = '{-1, -1};
  logic [READ_CYCLES-1:0] read_pipe = '0;

  assign pass_read_done = read_pipe[READ_CYCLES-1];

  always @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      capture_done[t] <= 1'b0;
      if (reset) begin
        capture_timer[t] <= -1;
      end else if (capture_start[t]) begin
        capture_timer[t] <= CAPTURE_CYCLES;
      end else if (capture_timer[t] == 0) begin
        capture_done[t] <= 1'b1;
        capture_timer[t] <= -1;
      end else if (capture_timer[t] > 0) begin
        capture_timer[t] <= capture_timer[t] - 1;
      end
    end
    read_pipe <= reset ? '0 : {read_pipe[READ_CYCLES-2:0], pass_valid};
  end

  // Record every header that the scheduler hands to the detector
  report_header_t headers [$];

  always @(posedge clk) begin
    if (!reset && root_info_valid) begin
      headers.push_back(root_info.header);
    end
  end

  // Register port
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge reg_clk); while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      transfer(1'b0, ADDR_STATUS, 32'h0, status);
      polls++;
    end while ((status[0] || !status[1]) && polls < 100);
    check(!status[0] && status[1], "commit finishes with CONFIG_VALID set");
  endtask

  // Sample beats
  task automatic drive_beat(input bit opens_subframe);
    beat_valid = 1'b1;
    beat_subframe = opens_subframe;
    beat_slot = opens_subframe;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_subframe = 1'b0;
    beat_slot = 1'b0;
  endtask

  // Open a subframe and give it the beat of its occasions
  task automatic subframe();
    drive_beat(1'b1);
    repeat (35) @(negedge clk);
    drive_beat(1'b0);
  endtask

  // Wait past the captures, then until both jobs have released their memories
  task automatic wait_idle();
    int waited;
    repeat (CAPTURE_CYCLES + 10) @(negedge clk);
    waited = 0;
    while (engine_busy && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 20000, "jobs finish");
    repeat (100) @(negedge clk);
  endtask

  // Settings of one commit: both technologies in every subframe, one root,
  // occasions at beat 1
  task automatic shadow(input logic [9:0] frame, input logic [3:0] number, input logic [9:0] root);
    write_register(ADDR_FRAME_NUMBER, 32'(frame) | (32'(number) << 10));
    write_register(ADDR_LTE_ENABLE, 32'd1);
    write_register(ADDR_LTE_SUBFRAMES, 32'h3FF);
    write_register(ADDR_LTE_START, 32'd1);
    write_register(ADDR_LTE_ROOTS, 32'd1);
    write_register(ADDR_LTE_ROOT_BASE, 32'(root) + 32'd300);
    write_register(ADDR_NR_ENABLE, 32'd1);
    write_register(ADDR_NR_SLOTS, 32'h3FF);
    write_register(ADDR_NR_START, 32'd1);
    write_register(ADDR_NR_REPEAT, 32'h0001_0001);
    write_register(ADDR_NR_ROOTS, 32'd1);
    write_register(ADDR_NR_ROOT_BASE, 32'(root));
  endtask

  // Check the headers of one subframe: one for NR, one for LTE
  task automatic expect_subframe(input string name, input logic [9:0] frame, input logic [3:0] number,
                                 input logic [9:0] root);
    logic [9:0] roots [2];
    bit seen [2];
    roots[0] = root + 10'd300;
    roots[1] = root;
    seen = '{1'b0, 1'b0};
    check(headers.size() == 2, $sformatf("%s: %0d headers, expected 2", name, headers.size()));
    foreach (headers[i]) begin
      automatic int t = headers[i].tech;
      seen[t] = 1'b1;
      check(headers[i].frame == frame && headers[i].subframe == number && headers[i].root == roots[t],
            $sformatf("%s: %s header %0d.%0d with root %0d, expected %0d.%0d with root %0d", name,
                      t == 0 ? "LTE" : "NR", headers[i].frame, headers[i].subframe, headers[i].root,
                      frame, number, roots[t]));
    end
    check(seen[0] && seen[1], $sformatf("%s: a header of each technology", name));
    headers.delete();
  endtask

  // Commit a new frame number and root so that the clk side takes it k
  // cycles before the cycle of a subframe beat. The beat's subframe and
  // the next one must each take the settings and number of one commit.
  task automatic commit_at(input int k, input int round);
    logic [9:0] old_frame;
    logic [9:0] new_frame;
    logic [9:0] old_root;
    logic [9:0] new_root;
    bit         taken;
    string      name;

    old_frame = 10'(400 + 2 * round);
    new_frame = 10'(500 + 2 * round);
    old_root = 10'(14 + 2 * round);
    new_root = 10'(15 + 2 * round);
    name = $sformatf("commit_taken_%0d_cycles_before_beat", k);
    test_errors = 0;
    $display("test %s", name);

    // Number subframe 4 of the old frame from a first commit
    shadow(old_frame, 4'd4, old_root);
    write_register(ADDR_CONTROL, 32'd3);
    wait_commit_idle();
    @(negedge clk);
    subframe();
    wait_idle();
    expect_subframe({name, ", first subframe"}, old_frame, 4'd4, old_root);

    // Time the beat from the cycle in which the clk side takes the commit
    shadow(new_frame, 4'd5, new_root);
    fork
      write_register(ADDR_CONTROL, 32'd3);
      begin
        @(negedge clk iff u_regs.clk_take);
        repeat (k) @(negedge clk);
        subframe();
      end
    join
    wait_idle();

    // Up to one cycle after the take, the beat keeps the old commit whole
    taken = k >= 2;
    if (taken) begin
      expect_subframe({name, ", subframe of the beat"}, new_frame, 4'd5, new_root);
    end else begin
      expect_subframe({name, ", subframe of the beat"}, old_frame, 4'd5, old_root);
    end
    @(negedge clk);
    subframe();
    wait_idle();
    if (taken) begin
      expect_subframe({name, ", next subframe"}, new_frame, 4'd6, new_root);
    end else begin
      expect_subframe({name, ", next subframe"}, new_frame, 4'd5, new_root);
    end

    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, test_errors);
    end
  endtask

  initial begin
    repeat (6) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    wait_commit_idle();

    // The clk side takes the commit in cycle T, and the beat comes in
    // cycle T, T + 1 or T + 2
    for (int k = 0; k < 3; k++) begin
      commit_at(k, k);
    end

    if (errors > 0 && failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
