module age_matrix #(
  parameter int DEPTH = 40,
  parameter int SELECTS = 3,
  parameter bit CLASSED = 1'b0
) (
  input  logic              clock,
  input  logic [DEPTH-1:0]  write_entry,
  // unread without CLASSED
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DEPTH-1:0]  entry_class,
  input  logic [DEPTH-1:0]  entry_plain,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SELECTS-1:0][DEPTH-1:0]   candidate,
  input  logic [SELECTS-1:0][DEPTH-1:0]   blocker,
  output logic [SELECTS-1:0][DEPTH-1:0]   oldest
);

  // one flop per pair (a < b), set while entry a is older than entry b; a written entry
  // becomes the youngest, so a grant never has to touch the matrix
  logic [DEPTH-1:0] older [DEPTH];
  logic [DEPTH-1:0] ahead [DEPTH];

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

        // a classed entry goes first, else age decides; the class comes in both polarities, each
        // from its own flop, so that neither carries an inverter or the load of both pair sides
        if (CLASSED) begin : g_class
          logic first;
          assign first = (entry_class[a] & entry_plain[b]) | (order_q & (entry_class[a] | entry_plain[b]));
          assign ahead[b][a] = first;
          assign ahead[a][b] = ~first;
        end else begin : g_age
          assign ahead[b][a] = order_q;
          assign ahead[a][b] = ~order_q;
        end
      end else if (a == b) begin : g_self
        assign older[a][b] = 1'b0;
        assign ahead[a][b] = 1'b0;
      end
    end
  end

  // oldest candidate: no blocker is ahead of it
  // only select 0 takes the class; its order comes from flops alone, beside the ready logic
  for (genvar s = 0; s < SELECTS; s++) begin : g_select
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      if (s == 0) begin : g_classed
        assign oldest[s][i] = candidate[s][i] & ~|(blocker[s] & ahead[i]);
      end else begin : g_arrival
        assign oldest[s][i] = candidate[s][i] & ~|(blocker[s] & older[i]);
      end
    end
  end

endmodule
