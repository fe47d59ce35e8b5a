module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             scan_enable,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clock,
  input  logic             read_reset,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] memory;

  logic [ADDRESS_BITS:0] write_pointer_q;
  logic [ADDRESS_BITS:0] write_gray_q;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] read_gray_sync;
  logic                  write_accept;

  logic [ADDRESS_BITS:0] read_pointer_q;
  logic [ADDRESS_BITS:0] read_gray_q;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic [ADDRESS_BITS:0] write_gray_sync;
  logic                  read_empty;
  logic                  read_load;

  // write side
  assign write_pointer_next = write_pointer_q + 1'b1;
  assign write_full = write_gray_q == {~read_gray_sync[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_sync[ADDRESS_BITS-2:0]};
  assign write_accept = write_valid & ~write_full;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write_accept) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clock;

    clock_gate u_word_gate (
      .clock       (write_clock),
      .enable      (write_accept & (write_pointer_q[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))),
      .test_enable (scan_enable),
      .gated_clock (word_clock)
    );

    always_ff @(posedge word_clock) begin
      memory[i] <= write_data;
    end
  end

  synchronizer #(
    .WIDTH(ADDRESS_BITS + 1),
    .STAGES(2)
  ) u_read_pointer_sync (
    .clock(write_clock),
    .reset(write_reset),
    .data_in(read_gray_q),
    .data_out(read_gray_sync)
  );

  // read side, head held in an output register
  assign read_pointer_next = read_pointer_q + 1'b1;
  assign read_empty = read_gray_q == write_gray_sync;
  assign read_load = ~read_empty & (~read_valid | read_pop);

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      if (read_load) begin
        read_pointer_q <= read_pointer_next;
        read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
        read_data <= memory[read_pointer_q[ADDRESS_BITS-1:0]];
        read_valid <= 1'b1;
      end else if (read_pop) begin
        read_valid <= 1'b0;
      end
    end
  end

  synchronizer #(
    .WIDTH(ADDRESS_BITS + 1),
    .STAGES(2)
  ) u_write_pointer_sync (
    .clock(read_clock),
    .reset(read_reset),
    .data_in(write_gray_q),
    .data_out(write_gray_sync)
  );

endmodule
