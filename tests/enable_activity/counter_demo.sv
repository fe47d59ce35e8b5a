`timescale 1ns/1ps

// a register loaded every fourth edge, counted once with its own enable and
// once with an enable that misses half of its loads; the second must report
// its misses
module counter_demo;

  logic       clock = 1'b0;
  logic [3:0] count = '0;
  logic [7:0] value = '0;
  logic       load;
  logic       half;

  always #0.5 clock = ~clock;

  assign load = count[1:0] == 2'd3;
  assign half = load & count[2];

  always_ff @(posedge clock) begin
    count <= count + 1'b1;
    if (load) value <= value + 8'd1;
  end

  enable_counter #(.GROUP("right"), .BITS(8)) u_right (.clock(clock), .reset(1'b0), .enable(load), .value(value));
  enable_counter #(.GROUP("wrong"), .BITS(8)) u_wrong (.clock(clock), .reset(1'b0), .enable(half), .value(value));

  initial #64.2 $finish;

endmodule
