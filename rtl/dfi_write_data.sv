module dfi_write_data (
  input  logic         clock,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         traffic_ready,
  input  logic [7:0]   t_wrdata_en,

  input  logic         write_issue,
  input  logic [5:0]   write_issue_slot,

  output logic         buffer_read_even,
  output logic         buffer_read_odd,
  output logic [5:0]   buffer_read_slot,
  output logic         buffer_capture_odd,
  input  logic [319:0] buffer_read_beat,

  output logic         dfi_wrdata_en,
  output logic [159:0] dfi_wrdata,

  output logic         release_push,
  output logic [5:0]   release_slot
);

  // reads start four cycles ahead of the enable, for the address register,
  // the macro, the capture register and the dfi register
  logic due;

  issue_delay #(
    .LEAD(4),
    .DEPTH_BITS(4)
  ) u_issue_delay (
    .clock(clock),
    .reset(reset),
    .scan_enable(scan_enable),
    .delay(t_wrdata_en),
    .issue(write_issue),
    .due(due)
  );

  // slots in issue order
  logic [15:0][5:0] slot_q;
  logic [3:0] slot_write_pointer_q;
  logic [3:0] slot_read_pointer_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_write_pointer_q <= '0;
      slot_read_pointer_q <= '0;
    end else begin
      if (write_issue) begin
        slot_write_pointer_q <= slot_write_pointer_q + 1'b1;
      end
      if (due) begin
        slot_read_pointer_q <= slot_read_pointer_q + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic slot_clock;

    clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (write_issue & (slot_write_pointer_q == 4'(i))),
      .test_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_q[i] <= write_issue_slot;
    end
  end

  // burst sequence: stage k is seen k cycles after due
  logic [6:1] stage_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_q <= '0;
      buffer_read_even <= 1'b0;
      buffer_read_odd <= 1'b0;
      buffer_read_slot <= '0;
      buffer_capture_odd <= 1'b0;
      dfi_wrdata_en <= 1'b0;
      release_push <= 1'b0;
      release_slot <= '0;
    end else begin
      stage_q <= {stage_q[5:1], due};

      // even macros hold slices 0 and 1, odd macros 2 and 3
      buffer_read_even <= due;
      buffer_read_odd <= stage_q[2];
      if (due) begin
        buffer_read_slot <= slot_q[slot_read_pointer_q];
      end
      buffer_capture_odd <= stage_q[3] | stage_q[4];

      dfi_wrdata_en <= |stage_q[6:3];

      // a burst left over from before a traffic reset ends in the guard, while
      // traffic_ready is low, and its slot is dropped because the reset has
      // refilled the free list
      release_push <= stage_q[4] & traffic_ready;
      if (stage_q[4]) begin
        release_slot <= buffer_read_slot;
      end
    end
  end

  // the beat register loads only in the four beats of a burst
  logic beat_clock;

  clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (reset | (|stage_q[6:3])),
    .test_enable (scan_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      dfi_wrdata <= '0;
    end else if (stage_q[3] | stage_q[5]) begin
      dfi_wrdata <= buffer_read_beat[159:0];
    end else begin
      dfi_wrdata <= buffer_read_beat[319:160];
    end
  end

endmodule
