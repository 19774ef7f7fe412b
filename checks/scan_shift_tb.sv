// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 12;
  localparam int LEAD = 16;
  localparam int CHECKED = 160;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int marker [CHAINS];
  logic previous [CHAINS];

  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD reg_clk = ~reg_clk;

  prach u_prach (
    .clk             (clk),
    .rst_n           (1'b1),
    .reg_clk         (reg_clk),
    .reg_rst_n       (1'b1),
    .sample_tdata    (256'b0),
    .sample_tvalid   (1'b0),
    .sample_tready   (),
    .strobe_subframe (1'b0),
    .strobe_slot     (1'b0),
    .report_tdata    (),
    .report_tvalid   (),
    .report_tready   (1'b1),
    .report_tlast    (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (16'b0),
    .reg_wdata       (32'b0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Form the input bit of a cycle: 16 zeros, a marker, 15 zeros, then 0011 repeated
  function automatic logic pattern(int cycle);
    if (cycle < 2 * LEAD)
      return cycle == LEAD;
    return ((cycle - 2 * LEAD) >> 1) & 1;
  endfunction

  initial begin
    int cycles;
    int failures;

    // Read the traced chains
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("scan shift: FAIL no traced length for chain %0d", chain);
        $fatal(1);
      end
      inverted[chain] = value != 0;
      marker[chain] = -1;
      if (length[chain] + CHECKED > cycles)
        cycles = length[chain] + CHECKED;
    end
    $display("scan shift: shifting %0d cycles at 100 MHz", cycles);

    // Shift, sampling each output before the next input bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        out = scan_out[chain];
        if (marker[chain] < 0 && cycle > 0 && !$isunknown({out, previous[chain]}) && out != previous[chain])
          marker[chain] = cycle - LEAD;
        previous[chain] = out;
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(out))
            unknown[chain]++;
          else if (out != (pattern(cycle - length[chain]) ^ inverted[chain]))
            errors[chain]++;
        end
        scan_in[chain] = pattern(cycle);
      end
      if (cycle % 1000 == 0)
        $display("scan shift: cycle %0d", cycle);
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || unknown[chain] || marker[chain] != length[chain])
        failures++;
      $display("scan shift: chain %0d traced %0d, marker %s, %0d bits checked, %0d wrong, %0d unknown",
               chain, length[chain], marker[chain] < 0 ? "never seen" : $sformatf("after %0d cycles", marker[chain]),
               checked[chain], errors[chain], unknown[chain]);
    end
    if (failures) begin
      $display("scan shift: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan shift: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
