module clock_controller (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic capture,
  output logic clock_out
);

  logic test_mode_sync;
  logic scan_enable_sync;
  logic capture_sync;
  logic test_clock_seen;
  logic capture_previous_q;
  logic [1:0] burst_q;
  logic functional_enable_q;
  logic functional_enable_previous_q;
  logic test_enable_q;
  logic [1:0] test_enable_previous_q;
  logic functional_mode;
  logic shift_mode;
  logic capture_mode;
  logic functional_off;
  logic test_off;
  logic capture_rise;
  logic burst_start;
  logic functional_gated_clock;
  logic test_gated_clock;

  // mode and capture inputs
  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_test_mode_sync (
    .clock(functional_clock),
    .reset(1'b0),
    .data_in(test_mode),
    .data_out(test_mode_sync)
  );

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_scan_enable_sync (
    .clock(functional_clock),
    .reset(1'b0),
    .data_in(scan_enable),
    .data_out(scan_enable_sync)
  );

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_capture_sync (
    .clock(functional_clock),
    .reset(1'b0),
    .data_in(capture),
    .data_out(capture_sync)
  );

  // The test gate's own output is sampled so that the functional gate opens
  // only after the last tclk pulse has ended, even if tclk was left running.
  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_test_clock_sync (
    .clock(functional_clock),
    .reset(1'b0),
    .data_in(test_gated_clock),
    .data_out(test_clock_seen)
  );

  assign functional_mode = ~test_mode_sync;
  assign shift_mode = test_mode_sync & scan_enable_sync;
  assign capture_mode = test_mode_sync & ~scan_enable_sync;

  // interlock
  // The test enable must have been low for three cycles, so that the sample
  // of the test gate output was taken after the enable fell.
  assign functional_off = ~functional_enable_q & ~functional_enable_previous_q;
  assign test_off = ~test_enable_q & ~test_enable_previous_q[0] & ~test_enable_previous_q[1] & ~test_clock_seen;

  // launch and capture pair
  assign capture_rise = capture_sync & ~capture_previous_q;
  assign burst_start = capture_mode & capture_rise & test_off & ~burst_q[0] & ~burst_q[1];

  // no reset: every flop is a function of the synchronized inputs within a
  // few cycles, so the controller leaves any power-up state by itself
  always_ff @(posedge functional_clock) begin
    capture_previous_q <= capture_sync;
    burst_q <= {burst_q[0], burst_start};
    functional_enable_q <= (functional_mode & test_off) | burst_start | burst_q[0];
    functional_enable_previous_q <= functional_enable_q;
    test_enable_q <= shift_mode & functional_off;
    test_enable_previous_q <= {test_enable_previous_q[0], test_enable_q};
  end

  // gates and root
  clock_gate u_functional_gate (
    .clock(functional_clock),
    .enable(functional_enable_q),
    .test_enable(1'b0),
    .gated_clock(functional_gated_clock)
  );

  clock_gate u_test_gate (
    .clock(test_clock),
    .enable(test_enable_q),
    .test_enable(1'b0),
    .gated_clock(test_gated_clock)
  );

  clock_or u_combine (
    .clock_a(functional_gated_clock),
    .clock_b(test_gated_clock),
    .clock_out(clock_out)
  );

endmodule
