// Memory access counters

module prach_access_monitor #(
  parameter string CELL = ""
) (
  input logic clk,
  input logic read_enable,
  input logic write_enable
);

  longint unsigned accessed;
  longint unsigned reads;
  longint unsigned writes;
  longint unsigned unknown;
  string           instance_name;
  int              cut;

  initial begin
    accessed = 0;
    reads = 0;
    writes = 0;
    unknown = 0;
  end

  // Count the enables that the macro sees at each edge
  always @(posedge clk) begin
    if ($isunknown({$sampled(read_enable), $sampled(write_enable)})) begin
      unknown++;
    end
    if ($sampled(read_enable) === 1'b1 || $sampled(write_enable) === 1'b1) begin
      accessed++;
    end
    if ($sampled(read_enable) === 1'b1) begin
      reads++;
    end
    if ($sampled(write_enable) === 1'b1) begin
      writes++;
    end
  end

  // Name the macro, not this counter inside it
  final begin
    instance_name = $sformatf("%m");
    cut = instance_name.len() - 1;
    while (cut > 0 && instance_name[cut] != ".") begin
      cut--;
    end
    instance_name = instance_name.substr(0, cut - 1);
    $display("access: %s %s accessed %0d reads %0d writes %0d unknown %0d",
             instance_name, CELL, accessed, reads, writes, unknown);
  end

endmodule

module prach_cycle_counter (
  input logic clk
);

  longint unsigned cycles;

  initial begin
    cycles = 0;
  end

  always @(posedge clk) begin
    cycles++;
  end

  final begin
    $display("access: clk cycles %0d", cycles);
  end

endmodule

// Single-port macros read on every access, writes included, so a read is
// counted only where the access does not write.
bind fakeram_256x128 prach_access_monitor #(
  .CELL ("fakeram_256x128")
) u_access_monitor (
  .clk          (clk),
  .read_enable  (ce_in & !we_in),
  .write_enable (ce_in & we_in)
);

bind fakeram_256x64 prach_access_monitor #(
  .CELL ("fakeram_256x64")
) u_access_monitor (
  .clk          (clk),
  .read_enable  (ce_in & !we_in),
  .write_enable (ce_in & we_in)
);

bind fakeram7_128x64 prach_access_monitor #(
  .CELL ("fakeram7_128x64")
) u_access_monitor (
  .clk          (clk),
  .read_enable  (ce_in & !we_in),
  .write_enable (ce_in & we_in)
);

// The wrapper drives both ports of the register file from one clock
bind fakeregfile_64x64 prach_access_monitor #(
  .CELL ("fakeregfile_64x64")
) u_access_monitor (
  .clk          (rclk),
  .read_enable  (ren_in),
  .write_enable (wen_in)
);

bind prach prach_cycle_counter u_cycle_counter (
  .clk (clk)
);
