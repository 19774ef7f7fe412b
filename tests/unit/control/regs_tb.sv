// Register file unit testbench

`timescale 1ps/1ps

module regs_tb;
  import prach_pkg::*;

  localparam int CLK_HALF = 452;
  localparam int REG_HALF = 5000;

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
  logic        timing_valid = 1'b0;
  logic        engine_busy = 1'b0;
  logic [15:0] count = '0;

  int checks = 0;
  int errors = 0;
  int test_errors = 0;
  int load_pulses = 0;
  logic [9:0] load_frame;
  logic [3:0] load_subframe;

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

  prach_regs dut (
    .reg_clk       (reg_clk),
    .reg_reset     (reg_reset),
    .reg_port_ready (reg_port_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .cfg           (cfg),
    .frame_load    (frame_load),
    .timing_valid  (timing_valid),
    .engine_busy   (engine_busy),
    .lte_overruns  (count),
    .nr_overruns   (count),
    .lte_occasions (count),
    .nr_occasions  (count),
    .reports       (count)
  );

  // Status counters step together, so a torn status word shows as unequal fields
  always @(posedge clk) begin
    count <= count + 16'd1;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      test_errors++;
      $display("  mismatch: %s", what);
    end
  endtask

  // Monitors
  always @(posedge clk) begin
    if (frame_load.load) begin
      load_pulses++;
      load_frame = frame_load.frame;
      load_subframe = frame_load.subframe;
    end
  end

  always @(negedge reg_clk) begin
    if (reg_reset && reg_ack) begin
      errors++;
      $display("  mismatch: reg_ack high in reset at %0t", $time);
    end
  end

  always @(posedge reg_clk) begin
    if (dut.status_valid && !reg_reset) begin
      if (dut.status_held.lte_overruns != dut.status_held.reports
          || dut.status_held.nr_occasions != dut.status_held.reports) begin
        errors++;
        $display("  mismatch: torn status word at %0t", $time);
      end
    end
  end

  // A word must be stable for a clk period before the side that takes it
  // samples it, and the committed set must not move while its request is up
  realtime status_changed = 0;
  realtime status_sampled = 0;
  logic status_stage_last = 1'b0;
  logic [$bits(dut.clk_status_word)-1:0] status_last;
  logic [$bits(dut.committed)-1:0] committed_last;
  logic request_last = 1'b0;

  always @(posedge clk) begin
    #1;
    if (dut.clk_status_word != status_last) begin
      status_changed = $realtime;
    end
    status_last = dut.clk_status_word;
  end

  always @(posedge reg_clk) begin
    if (dut.u_status_request_sync.stage1 && !status_stage_last) begin
      status_sampled = $realtime;
    end
    status_stage_last = dut.u_status_request_sync.stage1;
    if (!reg_reset && dut.status_request_sync && !dut.status_ack) begin
      if (status_changed + 2 * CLK_HALF > status_sampled) begin
        errors++;
        $display("  mismatch: status word changed after its request was sampled at %0t", $time);
      end
    end
    if (!reg_reset && request_last && dut.commit_request && dut.committed != committed_last) begin
      errors++;
      $display("  mismatch: committed set changed under its request at %0t", $time);
    end
    committed_last = dut.committed;
    request_last = dut.commit_request;
  end

  // Register port
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int wait_cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    wait_cycles = 0;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 8);
    check(reg_ack && wait_cycles <= 4, $sformatf("acknowledge within 4 cycles at 0x%h", address));
    read_data = reg_rdata;
    @(negedge reg_clk);
    check(!reg_ack, "acknowledge lasts one cycle");
    reg_req = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    check(data == value, $sformatf("read 0x%h: 0x%h, expected 0x%h", address, data, value));
  endtask

  task automatic wait_commit_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
    end while ((status[0] || !status[1]) && polls < 100);
    check(!status[0] && status[1], "commit finishes with CONFIG_VALID set");
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
  endtask

  // Register list: address, writable mask, reset value
  typedef struct {
    logic [15:0] address;
    logic [31:0] mask;
    logic [31:0] value;
  } register_t;

  register_t registers [$];

  task automatic build_register_list();
    registers = {};
    registers.push_back('{ADDR_FRAME_NUMBER, 32'h0000_3FFF, 32'h0});
    registers.push_back('{ADDR_LTE_ENABLE, 32'h1, 32'h0});
    registers.push_back('{ADDR_LTE_NCO_STEP, 32'hFFFF_FFFF, 32'h0});
    registers.push_back('{ADDR_LTE_RATIO, 32'hFFFF_FFFF, 32'h4000_0000});
    registers.push_back('{ADDR_LTE_SUBFRAMES, 32'h0001_03FF, 32'h0});
    registers.push_back('{ADDR_LTE_START, 32'h0000_FFFF, 32'h0});
    registers.push_back('{ADDR_LTE_ROOTS, 32'h1F, 32'h0});
    registers.push_back('{ADDR_LTE_WINDOW, 32'h7F03_FFFF, 32'h0});
    registers.push_back('{ADDR_LTE_THRESHOLD, 32'h0000_FFFF, 32'h0});
    for (int r = 0; r < 16; r++) begin
      registers.push_back('{ADDR_LTE_ROOT_BASE + 16'(4 * r), 32'h3FF, 32'h0});
    end
    registers.push_back('{ADDR_NR_ENABLE, 32'h1, 32'h0});
    registers.push_back('{ADDR_NR_NCO_STEP, 32'hFFFF_FFFF, 32'h0});
    registers.push_back('{ADDR_NR_RATIO, 32'hFFFF_FFFF, 32'h4000_0000});
    registers.push_back('{ADDR_NR_SLOTS, 32'h3FF, 32'h0});
    registers.push_back('{ADDR_NR_START, 32'h0000_FFFF, 32'h0});
    registers.push_back('{ADDR_NR_REPEAT, 32'h0007_000F, 32'h0});
    registers.push_back('{ADDR_NR_PERIOD, 32'h0000_FFFF, 32'h0});
    registers.push_back('{ADDR_NR_ROOTS, 32'hF, 32'h0});
    registers.push_back('{ADDR_NR_WINDOW, 32'h7F03_FFFF, 32'h0});
    registers.push_back('{ADDR_NR_THRESHOLD, 32'h0000_FFFF, 32'h0});
    for (int r = 0; r < 8; r++) begin
      registers.push_back('{ADDR_NR_ROOT_BASE + 16'(4 * r), 32'hFF, 32'h0});
    end
  endtask

  // Fill every register from one seed so that a torn configuration is seen
  logic [31:0] expected [$];

  task automatic program_all(input int seed);
    logic [31:0] value;
    expected = {};
    for (int i = 0; i < registers.size(); i++) begin
      value = 32'(seed * 32'h9E37_79B9 + i * 32'h85EB_CA6B);
      value = value ^ (value >> 13);
      write_register(registers[i].address, value);
      expected.push_back(value & registers[i].mask);
    end
  endtask

  function automatic logic [31:0] config_field(input int i);
    logic [15:0] address;
    address = registers[i].address;
    if (address == ADDR_FRAME_NUMBER) return 32'(frame_load.frame) | (32'(frame_load.subframe) << 10);
    if (address == ADDR_LTE_ENABLE) return 32'(cfg.lte.enable);
    if (address == ADDR_LTE_NCO_STEP) return cfg.lte.nco_step;
    if (address == ADDR_LTE_RATIO) return cfg.lte.ratio;
    if (address == ADDR_LTE_SUBFRAMES) return 32'(cfg.lte.subframes) | (32'(cfg.lte.even_frames) << 16);
    if (address == ADDR_LTE_START) return 32'(cfg.lte.start);
    if (address == ADDR_LTE_ROOTS) return 32'(cfg.lte.root_count);
    if (address == ADDR_LTE_WINDOW) return 32'(cfg.lte.window) | (32'(cfg.lte.shifts) << 24);
    if (address == ADDR_LTE_THRESHOLD) return 32'(cfg.lte.threshold);
    if (address >= ADDR_LTE_ROOT_BASE && address < ADDR_LTE_ROOT_BASE + 16'h40) begin
      return 32'(cfg.lte.roots[(address - ADDR_LTE_ROOT_BASE) / 4]);
    end
    if (address == ADDR_NR_ENABLE) return 32'(cfg.nr.enable);
    if (address == ADDR_NR_NCO_STEP) return cfg.nr.nco_step;
    if (address == ADDR_NR_RATIO) return cfg.nr.ratio;
    if (address == ADDR_NR_SLOTS) return 32'(cfg.nr.subframes);
    if (address == ADDR_NR_START) return 32'(cfg.nr.start);
    if (address == ADDR_NR_REPEAT) return 32'(cfg.nr.repetitions) | (32'(cfg.nr.occasions) << 16);
    if (address == ADDR_NR_PERIOD) return 32'(cfg.nr.period);
    if (address == ADDR_NR_ROOTS) return 32'(cfg.nr.root_count);
    if (address == ADDR_NR_WINDOW) return 32'(cfg.nr.window) | (32'(cfg.nr.shifts) << 24);
    if (address == ADDR_NR_THRESHOLD) return 32'(cfg.nr.threshold);
    return 32'(cfg.nr.roots[(address - ADDR_NR_ROOT_BASE) / 4]);
  endfunction

  function automatic int config_matches(input logic [31:0] values [$]);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < registers.size(); i++) begin
      if (config_field(i) != values[i]) begin
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  task automatic begin_test(input string name);
    test_errors = 0;
    $display("test %s", name);
  endtask

  int passed = 0;
  int failed = 0;

  task automatic end_test(input string name);
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d mismatches)", name, test_errors);
    end
  endtask

  logic [31:0] read_value;
  logic [31:0] previous [$];
  logic [31:0] defaults [$];
  int mismatches;
  int pulses_before;

  initial begin
    build_register_list();
    reset_both();

    begin_test("reset_values");
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h0);
    expect_register(16'h0300, 32'h0);
    expect_register(16'h0260, 32'h0);
    expect_register(ADDR_ID + 16'h2, ID_VALUE);
    for (int i = 0; i < registers.size(); i++) begin
      expect_register(registers[i].address, registers[i].value);
      defaults.push_back(registers[i].value);
    end
    end_test("reset_values");

    begin_test("replay_after_both_resets");
    wait_commit_idle();
    check(config_matches(defaults) == 0, "reset values replayed to clk");
    check(load_pulses == 0, "no frame load from a replay");
    end_test("replay_after_both_resets");

    begin_test("write_read_masks");
    program_all(1);
    for (int i = 0; i < registers.size(); i++) begin
      expect_register(registers[i].address, expected[i]);
    end
    write_register(16'h0300, 32'hFFFF_FFFF);
    write_register(16'h0260, 32'hFFFF_FFFF);
    write_register(ADDR_ID, 32'h0);
    expect_register(16'h0300, 32'h0);
    expect_register(16'h0260, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    end_test("write_read_masks");

    begin_test("commit");
    check(config_matches(defaults) == 0, "shadow writes stay out of clk");
    write_register(ADDR_CONTROL, 32'h1);
    wait_commit_idle();
    check(config_matches(expected) == 0, "committed set reaches clk");
    check(load_pulses == 0, "commit without FRAME_LOAD gives no load");
    end_test("commit");

    begin_test("frame_load");
    write_register(ADDR_FRAME_NUMBER, 32'h0000_1D55);
    write_register(ADDR_CONTROL, 32'h3);
    wait_commit_idle();
    check(load_pulses == 1, "one load pulse");
    check(load_frame == 10'h155 && load_subframe == 4'h7, "loaded number");
    write_register(ADDR_CONTROL, 32'h2);
    repeat (20) @(posedge reg_clk);
    check(load_pulses == 1, "FRAME_LOAD without COMMIT does nothing");
    end_test("frame_load");

    begin_test("commit_while_busy");
    program_all(2);
    previous = expected;
    write_register(ADDR_CONTROL, 32'h1);
    read_register(ADDR_STATUS, read_value);
    check(read_value[0], "COMMIT_BUSY right after a commit");
    wait_commit_idle();
    rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    program_all(3);
    read_register(ADDR_STATUS, read_value);
    check(read_value[0], "COMMIT_BUSY while the clk domain is in reset");
    write_register(ADDR_CONTROL, 32'h3);
    rst_n = 1'b1;
    wait_commit_idle();
    check(config_matches(previous) == 0, "a commit while busy is ignored and the replay brings the committed set");
    write_register(ADDR_CONTROL, 32'h1);
    wait_commit_idle();
    check(config_matches(expected) == 0, "the later commit reaches clk");
    end_test("commit_while_busy");

    begin_test("status_crossing");
    timing_valid = 1'b1;
    engine_busy = 1'b1;
    repeat (70) @(posedge reg_clk);
    read_register(ADDR_STATUS, read_value);
    check(read_value[3:1] == 3'b111, "status bits cross");
    read_register(ADDR_REPORTS, read_value);
    check(read_value[15:0] != 16'h0, "counters cross");
    timing_valid = 1'b0;
    engine_busy = 1'b0;
    repeat (70) @(posedge reg_clk);
    read_register(ADDR_STATUS, read_value);
    check(read_value[3:1] == 3'b001, "status bits follow");
    end_test("status_crossing");

    // clk reset at every phase of a commit with a frame load
    begin_test("clk_reset_each_phase");
    for (int offset = 0; offset < 72; offset++) begin
      program_all(10 + offset);
      pulses_before = load_pulses;
      write_register(ADDR_CONTROL, 32'h3);
      repeat (offset) @(posedge clk);
      rst_n = 1'b0;
      repeat (16) @(posedge clk);
      rst_n = 1'b1;
      repeat (4) @(posedge clk);
      pulses_before = load_pulses;
      wait_commit_idle();
      check(config_matches(expected) == 0, $sformatf("committed set after clk reset, offset %0d", offset));
      check(load_pulses == pulses_before, $sformatf("no load after clk reset, offset %0d", offset));
    end
    end_test("clk_reset_each_phase");

    // reg reset at every phase of a commit
    begin_test("reg_reset_each_phase");
    for (int offset = 0; offset < 40; offset++) begin
      program_all(100 + offset);
      write_register(ADDR_CONTROL, 32'h1);
      wait_commit_idle();
      previous = expected;
      program_all(200 + offset);
      write_register(ADDR_CONTROL, 32'h1);
      #(offset * 731);
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      reg_rst_n = 1'b1;
      repeat (4) @(posedge reg_clk);
      mismatches = config_matches(previous) == 0 || config_matches(expected) == 0 ? 0 : 1;
      check(mismatches == 0, $sformatf("clk keeps a whole set, offset %0d", offset));
      read_register(ADDR_LTE_RATIO, read_value);
      check(read_value == 32'h4000_0000, "shadow back to reset value");
      repeat (10) @(posedge reg_clk);
      mismatches = config_matches(previous) == 0 || config_matches(expected) == 0 ? 0 : 1;
      check(mismatches == 0, $sformatf("no replay after reg reset, offset %0d", offset));
    end
    end_test("reg_reset_each_phase");

    begin_test("status_after_reg_reset");
    timing_valid = 1'b1;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    @(posedge reg_clk);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_REPORTS;
    @(negedge reg_clk);
    check(reg_ack, "transfer in the first cycle after reset");
    check(reg_rdata == 32'h0 || !dut.status_valid, "status reads 0 before a snapshot");
    @(negedge reg_clk);
    reg_req = 1'b0;
    repeat (70) @(posedge reg_clk);
    read_register(ADDR_STATUS, read_value);
    check(read_value[2], "snapshot arrives after reg reset");
    timing_valid = 1'b0;
    end_test("status_after_reg_reset");

    begin_test("write_cut_by_reset");
    write_register(ADDR_LTE_START, 32'h1234);
    for (int offset = 0; offset < 4; offset++) begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_LTE_START;
      reg_wdata = 32'h5678;
      repeat (offset) @(posedge reg_clk);
      reg_rst_n = 1'b0;
      repeat (5) @(posedge reg_clk);
      reg_req = 1'b0;
      reg_rst_n = 1'b1;
      repeat (3) @(posedge reg_clk);
      expect_register(ADDR_LTE_START, 32'h0);
      write_register(ADDR_LTE_START, 32'h1234);
    end
    end_test("write_cut_by_reset");

    begin_test("both_resets_each_phase");
    for (int offset = 0; offset < 24; offset++) begin
      program_all(300 + offset);
      write_register(ADDR_CONTROL, 32'h3);
      #(offset * 977);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      repeat (4) @(posedge reg_clk);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      pulses_before = load_pulses;
      repeat (3) @(posedge reg_clk);
      wait_commit_idle();
      check(config_matches(defaults) == 0, $sformatf("reset values after both resets, offset %0d", offset));
      check(load_pulses == pulses_before, "no load after both resets");
    end
    end_test("both_resets_each_phase");

    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", passed, failed + (errors > 0 && failed == 0 ? 1 : 0));
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
