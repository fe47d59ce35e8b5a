module slot_release_fifo (
  input  logic       write_clock,
  input  logic       write_reset,
  input  logic       scan_enable,
  input  logic       push,
  input  logic [5:0] push_slot,

  input  logic       read_clock,
  input  logic       read_reset,
  input  logic       pop,
  output logic       slot_valid,
  output logic [5:0] slot
);

  logic full;

  // one release per burst at most every four mclk cycles, taken the cycle
  // it shows in fclk, so four entries leave room for the pointer latency
  async_fifo #(
    .WIDTH(hooghly_pkg::SLOT_BITS),
    .ADDRESS_BITS(2)
  ) u_fifo (
    .write_clock(write_clock),
    .write_reset(write_reset),
    .scan_enable(scan_enable),
    .write_valid(push),
    .write_data(push_slot),
    .write_full(full),
    .read_clock(read_clock),
    .read_reset(read_reset),
    .read_pop(pop),
    .read_valid(slot_valid),
    .read_data(slot)
  );

  always_ff @(posedge write_clock) begin
    if (!write_reset) begin
      assert (!(push && full));
    end
  end

endmodule
