module count_crossing #(
  parameter int WIDTH = 7
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             increment,
  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] count
);

  // source counter and its gray copy
  logic [WIDTH-1:0] source_count_q;
  logic [WIDTH-1:0] source_gray_q;
  logic [WIDTH-1:0] source_count_next;

  assign source_count_next = source_count_q + 1'b1;

  always_ff @(posedge source_clock) begin
    if (source_reset) begin
      source_count_q <= '0;
      source_gray_q <= '0;
    end else if (increment) begin
      source_count_q <= source_count_next;
      source_gray_q <= source_count_next ^ (source_count_next >> 1);
    end
  end

  // crossing
  logic [WIDTH-1:0] gray_sync;

  synchronizer #(
    .WIDTH(WIDTH),
    .STAGES(2)
  ) u_count_sync (
    .clock(destination_clock),
    .reset(destination_reset),
    .data_in(source_gray_q),
    .data_out(gray_sync)
  );

  // back to binary
  logic [WIDTH-1:0] binary;

  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge destination_clock) begin
    if (destination_reset) begin
      count <= '0;
    end else begin
      count <= binary;
    end
  end

endmodule
