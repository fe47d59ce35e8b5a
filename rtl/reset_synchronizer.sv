module reset_synchronizer #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  logic [STAGES-1:0] stage_q;

  // assertion is synchronous too: a reset that reached only part of a
  // register could leave a command on the DFI that nobody issued
  always_ff @(posedge clock) begin
    for (int i = STAGES - 1; i > 0; i--) begin
      stage_q[i] <= stage_q[i-1];
    end
    stage_q[0] <= ~reset_n_in;
  end

  // scan bypass
  assign reset = test_mode ? ~reset_n_in : stage_q[STAGES-1];

endmodule
