module age_matrix #(
  parameter int DEPTH = 40,
  parameter int SELECTS = 3
) (
  input  logic              clock,
  input  logic [DEPTH-1:0]  write_entry,
  input  logic [SELECTS-1:0][DEPTH-1:0]   candidate,
  input  logic [SELECTS-1:0][DEPTH-1:0]   blocker,
  output logic [SELECTS-1:0][DEPTH-1:0]   oldest
);

  // one flop per pair (a < b), set while entry a is older than entry b; a written entry
  // becomes the youngest, so a grant never has to touch the matrix
  logic [DEPTH-1:0] older [DEPTH];

  for (genvar a = 0; a < DEPTH; a++) begin : g_row
    for (genvar b = 0; b < DEPTH; b++) begin : g_column
      if (a < b) begin : g_pair
        logic order_q;
        always_ff @(posedge clock) begin
          if (write_entry[a]) begin
            order_q <= 1'b0;
          end else if (write_entry[b]) begin
            order_q <= 1'b1;
          end
        end
        assign older[b][a] = order_q;
        assign older[a][b] = ~order_q;
      end else if (a == b) begin : g_self
        assign older[a][b] = 1'b0;
      end
    end
  end

  // oldest candidate: no blocker is older than it
  for (genvar s = 0; s < SELECTS; s++) begin : g_select
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      assign oldest[s][i] = candidate[s][i] & ~|(blocker[s] & older[i]);
    end
  end

endmodule
