module synchronizer #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clock) begin
    for (int i = STAGES - 1; i > 0; i--) begin
      stage_q[i] <= reset ? '0 : stage_q[i-1];
    end
    stage_q[0] <= reset ? '0 : data_in;
  end

  assign data_out = stage_q[STAGES-1];

endmodule
