// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;
  localparam real CLK_HALF_PERIOD = 0.452112;
  localparam real REG_CLK_HALF_PERIOD = 5.0;
  localparam int CLK_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RELEASE_EDGES = 3;
  localparam int REG_CYCLES_AFTER = 300;
  localparam logic [31:0] ID = 32'h5052_4143;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic reg_req = 1'b0;
  logic [15:0] reg_addr = '0;
  wire sample_tready;
  wire report_tvalid;
  wire report_tlast;
  wire [63:0] report_tdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  bit clk_out_of_reset;
  bit reg_out_of_reset;
  int clk_checked;
  int reg_checked;
  int clk_unknown;
  int reg_unknown;
  int abort_beats;
  int acks;
  bit id_wrong;

  always #CLK_HALF_PERIOD clk = ~clk;
  always #REG_CLK_HALF_PERIOD reg_clk = ~reg_clk;

  prach u_prach (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .sample_tdata    (256'b0),
    .sample_tvalid   (1'b0),
    .sample_tready   (sample_tready),
    .strobe_subframe (1'b0),
    .strobe_slot     (1'b0),
    .report_tdata    (report_tdata),
    .report_tvalid   (report_tvalid),
    .report_tready   (1'b1),
    .report_tlast    (report_tlast),
    .reg_req         (reg_req),
    .reg_write       (1'b0),
    .reg_addr        (reg_addr),
    .reg_wdata       (32'b0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (12'b0),
    .scan_out        ()
  );

  // Check the clk outputs in the middle of each cycle
  always @(negedge clk) begin
    if (clk_out_of_reset) begin
      clk_checked++;
      if ($isunknown({sample_tready, report_tvalid, report_tlast})) begin
        if (clk_unknown < 5)
          $display("reset: unknown at %0t: sample_tready %b report_tvalid %b report_tlast %b",
                   $realtime, sample_tready, report_tvalid, report_tlast);
        clk_unknown++;
      end else if (report_tvalid && report_tlast && report_tdata == {2'b11, 62'b0}) begin
        abort_beats++;
      end
    end
  end

  // Check reg_ack in the middle of each register cycle
  always @(negedge reg_clk) begin
    if (reg_out_of_reset) begin
      reg_checked++;
      if ($isunknown(reg_ack)) begin
        if (reg_unknown < 5)
          $display("reset: unknown at %0t: reg_ack %b", $realtime, reg_ack);
        reg_unknown++;
      end else if (reg_ack) begin
        acks++;
      end
    end
  end

  // Apply rst_n and mark the end of the clk reset
  initial begin
    repeat (2) @(posedge clk);
    #0.1 rst_n = 1'b0;
    $display("reset: rst_n low for %0d clk cycles", CLK_RESET_CYCLES);
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge clk);
    clk_out_of_reset = 1'b1;
    $display("reset: clk domain out of reset at %0t", $realtime);
  end

  // Apply reg_rst_n, then read ID once
  initial begin
    repeat (2) @(posedge reg_clk);
    #1 reg_rst_n = 1'b0;
    $display("reset: reg_rst_n low for %0d reg_clk cycles", REG_RESET_CYCLES);
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(posedge reg_clk);
    reg_out_of_reset = 1'b1;
    $display("reset: reg_clk domain out of reset at %0t", $realtime);
    repeat (20) @(posedge reg_clk);
    #1 reg_req = 1'b1;
    reg_addr = 16'h0000;
    @(posedge reg_clk iff reg_ack === 1'b1);
    if (reg_rdata !== ID) begin
      $display("reset: ID read %h, not %h", reg_rdata, ID);
      id_wrong = 1'b1;
    end
    #1 reg_req = 1'b0;
    repeat (REG_CYCLES_AFTER) @(posedge reg_clk);

    $display("reset: %0d clk cycles and %0d reg_clk cycles checked, %0d abort beats, %0d acks",
             clk_checked, reg_checked, abort_beats, acks);
    if (clk_unknown || reg_unknown || abort_beats != 1 || acks != 1 || id_wrong) begin
      $display("reset: FAIL %0d clk cycles and %0d reg_clk cycles with an unknown control output",
               clk_unknown, reg_unknown);
      $fatal(1);
    end
    $display("reset: PASS no unknown control output after reset");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #10000;
    $display("reset: FAIL time-out");
    $fatal(1);
  end

endmodule
