// Transform engine unit testbench

`timescale 1ns / 1ps

module transform_tb;

  import prach_pkg::*;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_size = 1'b0;
  logic [7:0]  in_tag = '0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_first;
  logic        out_size;
  pass_tag_t   out_tag;
  logic [9:0]  out_index;
  logic [31:0] out_data;

  always #0.452 clk = !clk;

  prach_transform dut (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (1'b0),
    .transform_in_valid  (in_valid),
    .transform_in_first  (in_first),
    .transform_in_size   (in_size),
    .transform_in_tag    (pass_tag_t'(in_tag)),
    .transform_in_data   (in_data),
    .transform_out_valid (out_valid),
    .transform_out_first (out_first),
    .transform_out_size  (out_size),
    .transform_out_tag   (out_tag),
    .transform_out_index (out_index),
    .transform_out_data  (out_data)
  );

  string  folder;
  integer stimulus;
  integer expected;
  integer cycle = 0;
  integer points = 0;
  integer errors = 0;
  integer frames = 0;
  integer starts [$];
  integer start_sizes [$];
  logic   done = 1'b0;

  // Drive one stimulus line a cycle, then idle until the pipeline drains
  initial begin
    integer fields;
    integer line_reset;
    integer line_valid;
    integer line_first;
    integer line_size;
    integer line_tag;
    integer line_data;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("TRANSFORM FAIL no +vectors=FOLDER");
      $finish;
    end
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    expected = $fopen({folder, "/expected.txt"}, "r");
    if (stimulus == 0 || expected == 0) begin
      $display("TRANSFORM FAIL cannot open the vectors in %s", folder);
      $finish;
    end

    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h\n", line_reset, line_valid, line_first,
                       line_size, line_tag, line_data);
      if (fields != 6) begin
        break;
      end
      @(negedge clk);
      reset <= line_reset[0];
      in_valid <= line_valid[0];
      in_first <= line_first[0];
      in_size <= line_size[0];
      in_tag <= line_tag[7:0];
      in_data <= line_data[31:0];
      if (line_reset[0]) begin
        starts.delete();
        start_sizes.delete();
      end else if (line_valid[0] && line_first[0]) begin
        starts.push_back(cycle);
        start_sizes.push_back(line_size);
      end
    end

    @(negedge clk);
    reset <= 1'b0;
    in_valid <= 1'b0;
    in_first <= 1'b0;
    repeat (1200) @(negedge clk);
    done = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare every output point with the next expected line
  always @(negedge clk) begin
    integer fields;
    integer want_first;
    integer want_size;
    integer want_tag;
    integer want_index;
    integer want_data;

    if (out_first) begin
      if (starts.size() > 0) begin
        $display("latency %0d %0d", start_sizes[0] != 0 ? 256 : 1024, cycle - starts[0]);
        void'(starts.pop_front());
        void'(start_sizes.pop_front());
      end
      frames = frames + 1;
    end
    if (out_valid) begin
      fields = $fscanf(expected, "%h %h %h %h %h\n", want_first, want_size, want_tag, want_index,
                       want_data);
      if (fields != 5) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("cycle %0d: output point %0d was not expected", cycle, points);
        end
      end else if (out_first !== want_first[0] || out_size !== want_size[0]
                   || out_tag !== want_tag[7:0] || out_index !== want_index[9:0]
                   || out_data !== want_data[31:0]) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("cycle %0d: point %0d got %b %b %02x %03x %08x, want %b %b %02x %03x %08x",
                   cycle, points, out_first, out_size, out_tag, out_index, out_data,
                   want_first[0], want_size[0], want_tag[7:0], want_index[9:0], want_data[31:0]);
        end
      end
      points = points + 1;
    end else if (out_first) begin
      errors = errors + 1;
      $display("cycle %0d: first mark without a valid point", cycle);
    end
  end

  // Report once the pipeline has drained
  initial begin
    integer fields;
    integer rest [5];

    wait (done);
    fields = $fscanf(expected, "%h %h %h %h %h\n", rest[0], rest[1], rest[2], rest[3], rest[4]);
    if (fields == 5) begin
      errors = errors + 1;
      $display("expected points are missing after point %0d", points);
    end
    $display("%0d frames, %0d points, %0d errors", frames, points, errors);
    if (errors == 0) begin
      $display("TRANSFORM PASS");
    end else begin
      $display("TRANSFORM FAIL");
    end
    $finish;
  end

endmodule
