module request_fifo (
  input  logic                       write_clock,
  input  logic                       write_reset,
  input  logic                       scan_enable,
  input  logic                       push,
  input  logic                       push_write,
  input  hooghly_pkg::line_address_t push_line,
  input  logic [9:0]                 push_tag,
  input  logic [5:0]                 push_slot,

  input  logic                       read_clock,
  input  logic                       read_reset,
  input  logic                       pop,
  output logic                       request_valid,
  output logic                       request_write,
  output hooghly_pkg::line_address_t request_line,
  output logic [9:0]                 request_tag,
  output logic [5:0]                 request_slot
);

  localparam int WIDTH = 1 + hooghly_pkg::LINE_BITS + hooghly_pkg::TAG_BITS + hooghly_pkg::SLOT_BITS;

  logic full;

  // credits bound the requests in flight, so the fifo never fills while the
  // command path pops one a cycle. a push into a full fifo is dropped to keep
  // the pointers consistent, and the assertion flags it
  async_fifo #(
    .WIDTH(WIDTH),
    .ADDRESS_BITS(5)
  ) u_fifo (
    .write_clock(write_clock),
    .write_reset(write_reset),
    .scan_enable(scan_enable),
    .write_valid(push),
    .write_data({push_write, push_line, push_tag, push_slot}),
    .write_full(full),
    .read_clock(read_clock),
    .read_reset(read_reset),
    .read_pop(pop),
    .read_valid(request_valid),
    .read_data({request_write, request_line, request_tag, request_slot})
  );

  always_ff @(posedge write_clock) begin
    if (!write_reset) begin
      assert (!(push && full));
    end
  end

endmodule
