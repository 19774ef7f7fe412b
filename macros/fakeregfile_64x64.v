// Simulation model of the fakeregfile_64x64 macro: one read and one write port

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];
  integer bit_index;

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
        if (wmask_in[bit_index])
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
    end
  end

  // Read the old word; a read of the address being written returns the old data
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
