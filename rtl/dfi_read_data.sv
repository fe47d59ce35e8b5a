module dfi_read_data (
  input  logic         clock,
  input  logic         mclk_reset,
  input  logic         scan_enable,
  input  logic         traffic_reset,
  input  logic         traffic_ready,
  input  logic [7:0]   t_rddata_en,

  input  logic         read_issue,
  input  logic [9:0]   read_issue_tag,

  output logic         dfi_rddata_en,
  input  logic         dfi_rddata_valid,
  input  logic [159:0] dfi_rddata,

  output logic         buffer_write_even,
  output logic         buffer_write_odd,
  output logic         buffer_write_low,
  output logic         buffer_write_high,
  output logic [5:0]   buffer_write_line,
  output logic [159:0] buffer_write_slice,

  output logic         tag_write,
  output logic [5:0]   tag_write_line,
  output logic [9:0]   tag_write_data,

  output logic         line_complete,
  input  logic [6:0]   lines_released,
  output logic         read_buffer_ready
);

  // read enable, cleared only by the mclk reset
  logic       due;
  logic [3:1] enable_stage_q;

  issue_delay #(
    .LEAD(1),
    .DEPTH_BITS(4)
  ) u_issue_delay (
    .clock(clock),
    .reset(mclk_reset),
    .scan_enable(scan_enable),
    .delay(t_rddata_en),
    .issue(read_issue),
    .due(due)
  );

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      enable_stage_q <= '0;
      dfi_rddata_en <= 1'b0;
    end else begin
      enable_stage_q <= {enable_stage_q[2:1], due};
      dfi_rddata_en <= due | (|enable_stage_q);
    end
  end

  // line reservation
  logic [6:0] reserve_pointer_q;

  assign tag_write = read_issue;
  assign tag_write_line = reserve_pointer_q[5:0];
  assign tag_write_data = read_issue_tag;

  // capture into the oldest reserved line
  logic [6:0] capture_pointer_q;
  logic [1:0] slice_q;
  logic       claim;

  assign claim = dfi_rddata_valid & traffic_ready & (capture_pointer_q != reserve_pointer_q);

  always_ff @(posedge clock) begin
    if (traffic_reset) begin
      reserve_pointer_q <= '0;
      capture_pointer_q <= '0;
      slice_q <= '0;
      buffer_write_even <= 1'b0;
      buffer_write_odd <= 1'b0;
      buffer_write_low <= 1'b0;
      buffer_write_high <= 1'b0;
      buffer_write_line <= '0;
      line_complete <= 1'b0;
    end else begin
      if (read_issue) begin
        reserve_pointer_q <= reserve_pointer_q + 1'b1;
      end

      buffer_write_even <= claim & ~slice_q[1];
      buffer_write_odd <= claim & slice_q[1];
      buffer_write_low <= ~slice_q[0];
      buffer_write_high <= slice_q[0];
      buffer_write_line <= capture_pointer_q[5:0];
      line_complete <= claim & (slice_q == 2'd3);

      if (claim) begin
        slice_q <= slice_q + 1'b1;
        if (slice_q == 2'd3) begin
          capture_pointer_q <= capture_pointer_q + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    buffer_write_slice <= dfi_rddata;
  end

  // free lines, counting reservations and lines released in fclk
  // the RD on the outputs is counted before the pointer takes it, so that the flag seen by
  // the next possible read pick, four cycles after this one, already holds it
  logic [6:0] lines_used;

  assign lines_used = reserve_pointer_q + {6'd0, read_issue} - lines_released;

  always_ff @(posedge clock) begin
    if (traffic_reset) begin
      read_buffer_ready <= 1'b0;
    end else begin
      read_buffer_ready <= lines_used <= 7'd60;
    end
  end

endmodule
