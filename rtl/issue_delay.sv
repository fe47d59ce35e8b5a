module issue_delay #(
  parameter int LEAD = 1,
  parameter int DEPTH_BITS = 4
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       scan_enable,
  input  logic [7:0] delay,
  input  logic       issue,
  output logic       due
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  // each issue keeps the count at which its pulse must leave, LEAD cycles
  // ahead of the programmed delay. the delays are equal, so the pulses
  // leave in issue order and a fifo holds them. stamp_q holds
  // time_q + delay - LEAD - 1, added a cycle early to keep the adder off the
  // fifo write
  logic [7:0]          time_q;
  logic [7:0]          stamp_q;
  logic [DEPTH-1:0][7:0] due_time_q;
  logic [DEPTH_BITS:0] write_pointer_q;
  logic [DEPTH_BITS:0] read_pointer_q;
  logic                empty;
  logic                full;
  logic                fire;

  assign empty = write_pointer_q == read_pointer_q;
  assign full = write_pointer_q == {~read_pointer_q[DEPTH_BITS], read_pointer_q[DEPTH_BITS-1:0]};
  assign fire = ~empty & (due_time_q[read_pointer_q[DEPTH_BITS-1:0]] == time_q);

  always_ff @(posedge clock) begin
    if (reset) begin
      time_q <= '0;
      stamp_q <= '0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      due <= 1'b0;
    end else begin
      time_q <= time_q + 1'b1;
      stamp_q <= time_q + delay - 8'(LEAD);
      if (issue) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (fire) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      due <= fire;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_stamp
    logic stamp_clock;

    clock_gate u_stamp_gate (
      .clock       (clock),
      .enable      (issue & (write_pointer_q[DEPTH_BITS-1:0] == DEPTH_BITS'(i))),
      .test_enable (scan_enable),
      .gated_clock (stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
      due_time_q[i] <= stamp_q;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(issue && full));
    end
  end

endmodule
