module request_ingress #(
  parameter int QUEUE_DEPTH = 40
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_enable,
  input  logic                       traffic_ready,
  output logic                       link_up,

  input  logic                       mesh_req_valid,
  input  logic                       mesh_req_write,
  input  logic [27:0]                mesh_req_line,
  input  logic [9:0]                 mesh_req_tag,
  output logic                       mesh_req_rd_credit,
  output logic                       mesh_req_wr_credit,

  input  logic                       mesh_wdata_valid,
  input  logic [319:0]               mesh_wdata_data,
  output logic                       mesh_wdata_credit,

  output logic                       request_push,
  output logic                       request_write,
  output hooghly_pkg::line_address_t request_line,
  output logic [9:0]                 request_tag,
  output logic [5:0]                 request_slot,

  input  logic [6:0]                 read_entries_freed,

  input  logic                       release_valid,
  input  logic [5:0]                 release_slot,
  output logic                       release_pop,

  output logic                       buffer_write_even,
  output logic                       buffer_write_odd,
  output logic [5:0]                 buffer_write_slot,
  output logic [319:0]               buffer_write_beat,
  output logic                       line_complete
);

  // link state
  logic traffic_ready_sync;

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_traffic_ready_sync (
    .clock(clock),
    .reset(reset),
    .data_in(traffic_ready),
    .data_out(traffic_ready_sync)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      link_up <= 1'b0;
    end else begin
      link_up <= traffic_ready_sync;
    end
  end

  // request input register
  logic        request_valid_q;
  logic        request_write_q;
  logic [27:0] request_line_q;
  logic [9:0]  request_tag_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= mesh_req_valid & link_up;
    end
  end

  always_ff @(posedge clock) begin
    request_write_q <= mesh_req_write;
    request_line_q <= mesh_req_line;
    request_tag_q <= mesh_req_tag;
  end

  // slot free list
  logic [63:0][5:0] free_slot_q;
  logic [6:0] free_read_pointer_q;
  logic [6:0] free_write_pointer_q;
  logic [5:0] free_slot;
  logic       allocate;

  assign free_slot = free_slot_q[free_read_pointer_q[5:0]];
  assign allocate = request_valid_q & request_write_q;
  assign release_pop = release_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_read_pointer_q <= '0;
      free_write_pointer_q <= 7'd64;
    end else begin
      if (allocate) begin
        free_read_pointer_q <= free_read_pointer_q + 1'b1;
      end
      if (release_valid) begin
        free_write_pointer_q <= free_write_pointer_q + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_free
    logic free_clock;

    clock_gate u_free_gate (
      .clock       (clock),
      .enable      (reset | (release_valid & (free_write_pointer_q[5:0] == 6'(i)))),
      .test_enable (scan_enable),
      .gated_clock (free_clock)
    );

    always_ff @(posedge free_clock) begin
      if (reset) begin
        free_slot_q[i] <= 6'(i);
      end else begin
        free_slot_q[i] <= release_slot;
      end
    end
  end

  // fifo entry. the struct holds column in its top bits, so fields go by name
  assign request_push = request_valid_q;
  assign request_write = request_write_q;
  assign request_line = '{
    column: request_line_q[5:0],
    bank_group: request_line_q[8:6],
    bank: request_line_q[10:9],
    rank: request_line_q[11],
    row: request_line_q[27:12]
  };
  assign request_tag = request_tag_q;
  assign request_slot = free_slot;

  // slots awaiting data, in request order
  logic [63:0][5:0] awaiting_slot_q;
  logic [6:0] awaiting_read_pointer_q;
  logic [6:0] awaiting_write_pointer_q;
  logic       awaiting_any;
  logic       beat_q;
  logic       accept_beat;
  logic       line_done;
  logic [6:0] awaiting_write_next;
  logic       awaiting_kept;
  logic       awaiting_left;

  // a write allocated in this cycle already awaits data, before its flag rises
  assign accept_beat = mesh_wdata_valid & link_up & (awaiting_any | allocate);
  assign line_done = accept_beat & beat_q;

  // the pointer compare is registered, and a second beat only picks one of two results
  // made ahead, which keeps the compare off the path from mesh_wdata_valid
  assign awaiting_write_next = awaiting_write_pointer_q + {6'd0, allocate};
  assign awaiting_kept = awaiting_write_next != awaiting_read_pointer_q;
  assign awaiting_left = awaiting_write_next != awaiting_read_pointer_q + 7'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      awaiting_any <= 1'b0;
    end else begin
      awaiting_any <= line_done ? awaiting_left : awaiting_kept;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      awaiting_read_pointer_q <= '0;
      awaiting_write_pointer_q <= '0;
      beat_q <= 1'b0;
    end else begin
      if (allocate) begin
        awaiting_write_pointer_q <= awaiting_write_pointer_q + 1'b1;
      end
      if (accept_beat) begin
        beat_q <= ~beat_q;
        if (beat_q) begin
          awaiting_read_pointer_q <= awaiting_read_pointer_q + 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < 64; i++) begin : g_awaiting
    logic awaiting_clock;

    clock_gate u_awaiting_gate (
      .clock       (clock),
      .enable      (allocate & (awaiting_write_pointer_q[5:0] == 6'(i))),
      .test_enable (scan_enable),
      .gated_clock (awaiting_clock)
    );

    always_ff @(posedge awaiting_clock) begin
      awaiting_slot_q[i] <= free_slot;
    end
  end

  // write buffer port: the beat register drives the macros directly
  always_ff @(posedge clock) begin
    if (reset) begin
      buffer_write_even <= 1'b0;
      buffer_write_odd <= 1'b0;
      buffer_write_slot <= '0;
      line_complete <= 1'b0;
    end else begin
      buffer_write_even <= accept_beat & ~beat_q;
      buffer_write_odd <= accept_beat & beat_q;
      if (accept_beat) begin
        buffer_write_slot <= awaiting_any ? awaiting_slot_q[awaiting_read_pointer_q[5:0]] : free_slot;
      end
      line_complete <= accept_beat & beat_q;
    end
  end

  // loaded every cycle, so the valid input does not fan out to 320 enables
  always_ff @(posedge clock) begin
    buffer_write_beat <= mesh_wdata_data;
  end

  // read credits: initial ones, then one per freed read entry
  logic [6:0] read_credits_q;
  logic [6:0] read_freed_seen_q;
  logic       read_freed_new;
  logic       read_credit_send;

  assign read_freed_new = read_freed_seen_q != read_entries_freed;
  assign read_credit_send = link_up & (read_credits_q != '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      read_credits_q <= 7'(QUEUE_DEPTH);
      read_freed_seen_q <= '0;
      mesh_req_rd_credit <= 1'b0;
    end else begin
      read_credits_q <= read_credits_q + {6'd0, read_freed_new} - {6'd0, read_credit_send};
      if (read_freed_new) begin
        read_freed_seen_q <= read_freed_seen_q + 1'b1;
      end
      mesh_req_rd_credit <= read_credit_send;
    end
  end

  // write credits: initial ones, then one per returned slot
  logic [6:0] write_credits_q;
  logic       write_credit_send;

  assign write_credit_send = link_up & (write_credits_q != '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_credits_q <= 7'(QUEUE_DEPTH);
      mesh_req_wr_credit <= 1'b0;
    end else begin
      write_credits_q <= write_credits_q + {6'd0, release_valid} - {6'd0, write_credit_send};
      mesh_req_wr_credit <= write_credit_send;
    end
  end

  // write data credits: two per accepted write request
  logic [6:0] data_credits_q;
  logic       data_credit_send;

  assign data_credit_send = link_up & (data_credits_q != '0);

  always_ff @(posedge clock) begin
    if (reset) begin
      data_credits_q <= '0;
      mesh_wdata_credit <= 1'b0;
    end else begin
      data_credits_q <= data_credits_q + {5'd0, allocate, 1'b0} - {6'd0, data_credit_send};
      mesh_wdata_credit <= data_credit_send;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(allocate && free_read_pointer_q == free_write_pointer_q));
      assert (awaiting_any == (awaiting_read_pointer_q != awaiting_write_pointer_q));
    end
  end

endmodule
