module read_return (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         link_up,

  input  logic [6:0]   lines_complete,
  output logic         line_released,

  output logic         buffer_read_even,
  output logic         buffer_read_odd,
  output logic [5:0]   buffer_read_line,
  output logic         buffer_capture_odd,
  input  logic [319:0] buffer_read_beat,
  output logic [5:0]   tag_read_line,
  input  logic [9:0]   tag_read_data,

  input  logic         mesh_rret_credit,
  output logic         mesh_rret_valid,
  output logic [319:0] mesh_rret_data,
  output logic [9:0]   mesh_rret_tag
);

  // mesh credits
  logic       credit_q;
  logic [7:0] credits_q;
  logic       launch;
  logic [6:0] line_pointer_q;
  logic       beat_q;

  assign launch = link_up & (credits_q != '0) & (lines_complete != line_pointer_q);

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_q <= 1'b0;
      credits_q <= '0;
    end else begin
      credit_q <= mesh_rret_credit & link_up;
      credits_q <= credits_q + {7'd0, credit_q} - {7'd0, launch};
    end
  end

  // beat order: first beat from the even macros, second from the odd ones
  always_ff @(posedge clock) begin
    if (reset) begin
      line_pointer_q <= '0;
      beat_q <= 1'b0;
    end else if (launch) begin
      beat_q <= ~beat_q;
      if (beat_q) begin
        line_pointer_q <= line_pointer_q + 1'b1;
      end
    end
  end

  assign tag_read_line = line_pointer_q[5:0];

  // stage k is seen k cycles after the launch
  logic [3:1] stage_q;
  logic       odd_q;
  logic [9:0] tag_q [1:3];

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_q <= '0;
      odd_q <= '0;
      buffer_read_even <= 1'b0;
      buffer_read_odd <= 1'b0;
      buffer_read_line <= '0;
      buffer_capture_odd <= 1'b0;
      line_released <= 1'b0;
      mesh_rret_valid <= 1'b0;
    end else begin
      stage_q <= {stage_q[2:1], launch};
      odd_q <= beat_q;

      buffer_read_even <= launch & ~beat_q;
      buffer_read_odd <= launch & beat_q;
      if (launch) begin
        buffer_read_line <= line_pointer_q[5:0];
      end
      buffer_capture_odd <= odd_q;

      // the odd macros have been read, so mclk may refill the line
      line_released <= stage_q[1] & odd_q;

      mesh_rret_valid <= stage_q[3];
    end
  end

  always_ff @(posedge clock) begin
    tag_q[1] <= tag_read_data;
    tag_q[2] <= tag_q[1];
    tag_q[3] <= tag_q[2];
  end

  // return beat, loaded only when a beat leaves
  logic beat_clock;

  clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (reset | stage_q[3]),
    .test_enable (scan_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      mesh_rret_data <= '0;
      mesh_rret_tag <= '0;
    end else begin
      mesh_rret_data <= buffer_read_beat;
      mesh_rret_tag <= tag_q[3];
    end
  end

endmodule
