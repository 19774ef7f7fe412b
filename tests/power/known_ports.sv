// Known report data at the ports

module prach_known_ports (
  input logic        clk,
  input logic        report_tvalid,
  input logic [63:0] report_tdata,
  input logic        report_tlast
);

  localparam int SHOWN = 5;

  longint unsigned beats;
  longint unsigned unknown_beats;

  initial begin
    beats = 0;
    unknown_beats = 0;
  end

  always @(posedge clk) begin
    if ($sampled(report_tvalid) === 1'b1) begin
      beats++;
    end
  end

  // Report the first few failures in full and count the rest
  a_report_known: assert property (@(posedge clk) report_tvalid |-> !$isunknown({report_tlast, report_tdata}))
    else begin
      unknown_beats++;
      if (unknown_beats <= SHOWN) begin
        $error("known data: FAIL report_tdata %h report_tlast %b unknown while report_tvalid is high",
               $sampled(report_tdata), $sampled(report_tlast));
      end
    end

  final begin
    $display("known data: ports %0d valid report cycles, %0d with unknown data", beats, unknown_beats);
  end

endmodule

bind prach prach_known_ports u_known_ports (
  .clk           (clk),
  .report_tvalid (report_tvalid),
  .report_tdata  (report_tdata),
  .report_tlast  (report_tlast)
);
