// Root preparation of prach_zc

module prach_zc_root
  import prach_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       root_load,
  output logic       root_accept,
  input  logic [9:0] root_u,
  input  logic       root_size,
  output logic       root_prepared,
  input  logic       activate,
  output logic [9:0] active_inverse,
  output logic [9:0] active_start
);

  typedef enum logic [1:0] {
    EMPTY,
    SEARCH,
    HALVE,
    READY
  } state_t;

  state_t     state;
  logic [9:0] pending_u;
  logic       pending_size;
  logic [9:0] candidate;
  logic [9:0] product;
  logic [1:0] halvings;
  logic [9:0] pending_inverse;
  logic [9:0] pending_start;

  logic [10:0] length;
  logic [10:0] product_sum;
  logic [9:0]  product_next;
  logic        found;
  logic [9:0]  start_seed;
  logic [9:0]  start_half;

  assign root_accept = state == EMPTY;
  assign root_prepared = state == READY;

  // Step the candidate's product u w mod N
  assign length = pending_size == SIZE_256 ? 11'(NR_SEQUENCE_LENGTH) : 11'(LTE_SEQUENCE_LENGTH);
  assign product_sum = {1'b0, product} + {1'b0, pending_u};
  assign product_next = product_sum >= length ? 10'(product_sum - length) : product_sum[9:0];

  // Stop at the inverse, or at N - 1 so that an invalid root cannot hang the unit
  assign found = product == 10'd1 || {1'b0, candidate} == length - 11'd1;

  // Start phase (v - 2) / 8 mod N by three halvings
  assign start_seed = candidate < 10'd2 ? 10'({1'b0, candidate} + length - 11'd2) : candidate - 10'd2;
  assign start_half = pending_start[0] ? 10'(({1'b0, pending_start} + length) >> 1) : pending_start >> 1;

  // Pending root
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= EMPTY;
      halvings <= '0;
    end else begin
      case (state)
        EMPTY: begin
          if (root_load) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (found) begin
            state <= HALVE;
            halvings <= '0;
          end
        end
        HALVE: begin
          halvings <= halvings + 2'd1;
          if (halvings == 2'd2) begin
            state <= READY;
          end
        end
        READY: begin
          if (activate) begin
            state <= EMPTY;
          end
        end
      endcase
    end
  end

  // Search for the inverse root
  always_ff @(posedge clk) begin
    if (state == EMPTY) begin
      pending_u <= root_u;
      pending_size <= root_size;
      candidate <= 10'd1;
      product <= root_u;
    end else if (state == SEARCH) begin
      candidate <= candidate + 10'd1;
      product <= product_next;
    end
  end

  // Keep the inverse and halve the start phase
  always_ff @(posedge clk) begin
    if (state == SEARCH) begin
      pending_inverse <= candidate;
      pending_start <= start_seed;
    end else if (state == HALVE) begin
      pending_start <= start_half;
    end
  end

  // Active root
  always_ff @(posedge clk) begin
    if (state == READY && activate) begin
      active_inverse <= pending_inverse;
      active_start <= pending_start;
    end
  end

endmodule
