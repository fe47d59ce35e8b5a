module write_buffer (
  input  logic         write_clock,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic [5:0]   write_slot,
  input  logic [319:0] write_beat,

  input  logic         read_clock,
  input  logic         read_even,
  input  logic         read_odd,
  input  logic [5:0]   read_slot,
  input  logic         capture_odd,
  output logic [319:0] read_beat
);

  logic [63:0] read_word [10];

  for (genvar k = 0; k < 10; k++) begin : g_macro
    localparam int PAIR = k / 2;

    regfile_64x64 u_regfile (
      .write_clock(write_clock),
      .write_enable((k % 2 == 0) ? write_even : write_odd),
      .write_address(write_slot),
      .write_data({write_beat[160 + 32 * PAIR +: 32], write_beat[32 * PAIR +: 32]}),
      .write_mask({64{1'b1}}),
      .read_clock(read_clock),
      .read_enable((k % 2 == 0) ? read_even : read_odd),
      .read_address(read_slot),
      .read_data(read_word[k])
    );
  end

  // one 64-bit capture register per pair takes the even or the odd macro,
  // so only a two-way select stands between macro and flop
  for (genvar p = 0; p < 5; p++) begin : g_pair
    logic [63:0] capture_q;

    always_ff @(posedge read_clock) begin
      capture_q <= capture_odd ? read_word[2 * p + 1] : read_word[2 * p];
    end

    assign read_beat[32 * p +: 32] = capture_q[31:0];
    assign read_beat[160 + 32 * p +: 32] = capture_q[63:32];
  end

endmodule
