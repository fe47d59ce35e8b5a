module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  logic [63:0] memory [64];

  logic [63:0] read_word;
  logic [63:0] read_collision;
  realtime     read_output_time;

  logic [63:0] write_collision;
  realtime     write_collision_time;

  // the ports run on unrelated clocks, so a read and a write of one word can
  // fall in one time step in either order. each port stamps its last access
  // with blocking assignments, so the other port sees it in that time step
  // whichever block runs first
  realtime     read_time;
  logic [5:0]  read_address_seen;
  realtime     write_time;
  logic [5:0]  write_address_seen;
  logic [63:0] write_mask_seen;

  initial begin
    read_time = -1.0;
    write_time = -1.0;
    read_output_time = -1.0;
    write_collision_time = -2.0;
    read_address_seen = '0;
    write_address_seen = '0;
    write_mask_seen = '0;
    read_collision = '0;
    write_collision = '0;
  end

  // read port
  /* verilator lint_off BLKSEQ */
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address_seen = raddr_in;
      read_word <= memory[raddr_in];
      read_output_time <= $realtime;
      if (write_time == $realtime && write_address_seen == raddr_in) begin
        read_collision <= write_mask_seen;
      end else begin
        read_collision <= '0;
      end
    end
  end

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in) begin
      write_time = $realtime;
      write_address_seen = waddr_in;
      write_mask_seen = wmask_in;
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (read_time == $realtime && read_address_seen == waddr_in) begin
        write_collision <= wmask_in;
        write_collision_time <= $realtime;
      end
    end
  end
  /* verilator lint_on BLKSEQ */

  // written bits read in the same time step come out unknown
  logic [63:0] collision;
  assign collision = read_collision | ((write_collision_time == read_output_time) ? write_collision : '0);
  assign rdata_out = read_word ^ (collision & {64{1'bx}});

endmodule
