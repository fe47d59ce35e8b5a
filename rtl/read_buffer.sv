module read_buffer (
  input  logic         write_clock,
  input  logic         scan_enable,
  input  logic         write_even,
  input  logic         write_odd,
  input  logic         write_low,
  input  logic         write_high,
  input  logic [5:0]   write_line,
  input  logic [159:0] write_slice,

  input  logic         tag_write,
  input  logic [5:0]   tag_write_line,
  input  logic [9:0]   tag_write_data,

  input  logic         read_clock,
  input  logic         read_even,
  input  logic         read_odd,
  input  logic [5:0]   read_line,
  input  logic         capture_odd,
  output logic [319:0] read_beat,

  input  logic [5:0]   tag_read_line,
  output logic [9:0]   tag_read_data
);

  logic [63:0] read_word [10];

  // a slice goes to one half of five macros, picked by the mask
  for (genvar k = 0; k < 10; k++) begin : g_macro
    localparam int PAIR = k / 2;

    regfile_64x64 u_regfile (
      .write_clock(write_clock),
      .write_enable((k % 2 == 0) ? write_even : write_odd),
      .write_address(write_line),
      .write_data({2{write_slice[32 * PAIR +: 32]}}),
      .write_mask({{32{write_high}}, {32{write_low}}}),
      .read_clock(read_clock),
      .read_enable((k % 2 == 0) ? read_even : read_odd),
      .read_address(read_line),
      .read_data(read_word[k])
    );
  end

  for (genvar p = 0; p < 5; p++) begin : g_pair
    logic [63:0] capture_q;

    always_ff @(posedge read_clock) begin
      capture_q <= capture_odd ? read_word[2 * p + 1] : read_word[2 * p];
    end

    assign read_beat[32 * p +: 32] = capture_q[31:0];
    assign read_beat[160 + 32 * p +: 32] = capture_q[63:32];
  end

  // tags are written at reservation and read in the read clock only after
  // the completed-line count has crossed, so they are stable when read
  logic [63:0][9:0] tag_q;

  for (genvar l = 0; l < 64; l++) begin : g_tag
    logic tag_clock;

    clock_gate u_tag_gate (
      .clock       (write_clock),
      .enable      (tag_write & (tag_write_line == 6'(l))),
      .test_enable (scan_enable),
      .gated_clock (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag_q[l] <= tag_write_data;
    end
  end

  assign tag_read_data = tag_q[tag_read_line];

endmodule
