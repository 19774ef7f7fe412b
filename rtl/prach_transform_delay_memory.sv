// Transform delay line in a memory macro

module prach_transform_delay_memory #(
  parameter int DELAY = 512
) (
  input  logic        clk,
  input  logic        memory_clk,
  input  logic        memory_enable,
  input  logic        reset,
  input  logic [31:0] in_data,
  output logic [31:0] out_data
);

  localparam int WORDS = DELAY / 2;
  localparam int ADDRESS_BITS = $clog2(WORDS);

  // The macro stays on the free clock and takes the enable of the
  // registers' gate, so that it is accessed only on the edges that the
  // registers take. Its read data is unknown after an edge without an
  // access, which only happens while the pipeline is empty.

  // Alternate write and read cycles over a ring of words
  logic                    write_cycle;
  logic [ADDRESS_BITS-1:0] pointer;
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_cycle <= 1'b0;
      pointer <= '0;
    end else begin
      write_cycle <= !write_cycle;
      if (write_cycle) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  // A word written at pointer P is read when the pointer has reached P + WORDS - 2,
  // which with the pack and unpack registers makes the delay exactly DELAY points.
  assign read_address = pointer + ADDRESS_BITS'(2);

  // Pack two points into a word, the older in the low half
  logic [31:0] newer;
  logic [31:0] older;
  logic [63:0] write_word;
  logic [63:0] read_word;

  always_ff @(posedge clk) begin
    newer <= in_data;
    older <= newer;
  end

  assign write_word = {newer, older};

  if (DELAY == 512) begin : g_512
    prach_sram_256x64 u_sram (
      .clk        (memory_clk),
      .enable     (memory_enable),
      .write      (write_cycle),
      .address    (write_cycle ? pointer : read_address),
      .write_data (write_word),
      .read_data  (read_word)
    );
  end else if (DELAY == 256) begin : g_256
    prach_sram_128x64 u_sram (
      .clk        (memory_clk),
      .enable     (memory_enable),
      .write      (write_cycle),
      .address    (write_cycle ? pointer : read_address),
      .write_data (write_word),
      .read_data  (read_word)
    );
  end else begin : g_128
    prach_sram_64x64 u_sram (
      .clk           (memory_clk),
      .read_enable   (memory_enable & !write_cycle),
      .read_address  (read_address),
      .read_data     (read_word),
      .write_enable  (memory_enable & write_cycle),
      .write_address (pointer),
      .write_data    (write_word)
    );
  end

  // Register the read word, then unpack it over two cycles
  logic [63:0] held_word;

  always_ff @(posedge clk) begin
    if (write_cycle) begin
      held_word <= read_word;
    end
    out_data <= write_cycle ? held_word[63:32] : held_word[31:0];
  end

endmodule
