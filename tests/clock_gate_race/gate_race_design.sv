module gate_race_design (
  input  logic       clock,
  input  logic       test_enable,
  input  logic       load_a,
  input  logic       load_b,
  input  logic [7:0] data,
  output logic [7:0] root_launch,
  output logic [7:0] gated_a,
  output logic [7:0] gated_b,
  output logic [7:0] root_capture
);

  logic load_a_q;
  logic load_b_q;
  logic gate_a_out;
  logic clock_a;
  logic clock_b;

  // enables
  always_ff @(posedge clock) begin
    load_a_q <= load_a;
    load_b_q <= load_b;
  end

  // gates
  clock_gate u_gate_a (
    .clock       (clock),
    .enable      (load_a_q),
    .test_enable (test_enable),
    .gated_clock (gate_a_out)
  );

  clock_gate u_gate_b (
    .clock       (clock),
    .enable      (load_b_q),
    .test_enable (test_enable),
    .gated_clock (clock_b)
  );

`ifdef GATE_RACE_DELAYED_CLOCK
  // Racing variant for the demonstration only. The nonblocking copy moves the
  // edge of clock_a behind the update of root_launch, so gated_a takes the
  // value launched at the same edge.
  always @(gate_a_out) clock_a <= gate_a_out;
`else
  assign clock_a = gate_a_out;
`endif

  // root to gated
  always_ff @(posedge clock) root_launch <= data;
  always_ff @(posedge clock_a) gated_a <= root_launch;

  // gated to root
  always_ff @(posedge clock) root_capture <= gated_a;

  // gated to gated through the second gate
  always_ff @(posedge clock_b) gated_b <= gated_a;

endmodule
