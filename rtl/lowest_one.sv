module lowest_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0]  request,
  output logic [WIDTH-1:0]  grant
);

  logic [WIDTH-1:0] below;

  assign below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign below[i] = below[i-1] | request[i-1];
  end

  assign grant = request & ~below;

endmodule
