// Sample beat ingress

module prach_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_ready,
  input  logic [255:0] sample_tdata,
  input  logic         sample_tvalid,
  output logic         sample_tready,
  input  logic         strobe_subframe,
  input  logic         strobe_slot,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_subframe,
  output logic         beat_slot
);

  logic taken;
  logic subframe_pending;
  logic slot_pending;

  // Ready follows the synchronized reset, which is a register output, so it
  // falls and rises only after a clock edge.
  assign sample_tready = port_ready;
  assign taken = sample_tvalid & sample_tready;

  // Hold each strobe until the next beat is taken
  always_ff @(posedge clk) begin
    if (reset) begin
      subframe_pending <= 1'b0;
      slot_pending <= 1'b0;
    end else begin
      subframe_pending <= (subframe_pending | strobe_subframe) & ~taken;
      slot_pending <= (slot_pending | strobe_slot) & ~taken;
    end
  end

  // Register the beat and its marks
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_subframe <= 1'b0;
      beat_slot <= 1'b0;
    end else begin
      beat_valid <= taken;
      beat_subframe <= taken & (subframe_pending | strobe_subframe);
      beat_slot <= taken & (slot_pending | strobe_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      beat_data <= sample_tdata;
    end
  end

endmodule
