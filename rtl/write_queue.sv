module write_queue
  import hooghly_pkg::line_address_t;
  import hooghly_pkg::ROW_BITS;
  import hooghly_pkg::COLUMN_BITS;
  import hooghly_pkg::SLOT_BITS;
  import hooghly_pkg::WRITE_SEQUENCE_BITS;
#(
  parameter int DEPTH = 40,
  parameter int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                            clock,
  input  logic                            mclk_reset,
  input  logic                            queue_reset,
  input  logic                            scan_enable,

  // arrival stage
  input  logic                            arrival_valid,
  input  logic                            arrival_write,
  input  line_address_t                   arrival_line,
  input  logic [SLOT_BITS-1:0]            arrival_slot,
  input  logic [WRITE_SEQUENCE_BITS-1:0]  arrival_sequence,
  input  logic [15:0]                     arrival_time,
  input  logic                            arrival_bank_open,
  input  logic                            arrival_row_hit,
  input  logic                            arrival_recent_bank,
  input  logic                            arrival_recent_activate,
  input  logic                            arrival_dependency_valid,
  input  logic [ENTRY_BITS:0]             arrival_dependency,
  output logic [DEPTH-1:0]                match_last,
  output logic [ENTRY_BITS-1:0]           arrival_entry,

  // write data complete in the write buffer
  input  logic [WRITE_SEQUENCE_BITS-1:0]  write_lines_complete,

  // command issued by the last pick
  input  logic                            command_valid,
  input  logic                            command_activate,
  input  logic                            command_precharge,
  input  logic                            command_rank_wide,
  input  logic                            command_column,
  input  logic [5:0]                      command_bank,
  input  logic [15:0]                     command_row,
  input  logic                            granted_valid,
  input  logic [ENTRY_BITS:0]             granted_entry,
  input  logic                            previous_column,

  // readiness
  input  logic [63:0]                     column_vector,
  input  logic [63:0]                     row_vector,
  input  logic                            drain,
  input  logic [15:0]                     starve_stamp,
  input  logic                            starve_valid,
  input  logic                            starve_owner,

  // batch marks from the row predictor and the drain
  input  logic                            batch_valid,
  input  logic [ENTRY_BITS-1:0]           batch_entry,
  input  logic                            batch_keep,
  input  logic                            mark_valid,
  input  logic [5:0]                      mark_bank,
  input  logic [5:0]                      mark_hash,
  input  logic                            mark_keep,
  input  logic                            drain_ended,

  // pick
  input  logic                            select,
  output logic                            offer,
  output logic                            offer_column,
  output logic                            offer_activate,
  output logic [5:0]                      offer_bank,
  output logic                            column_granted,
  output logic [ENTRY_BITS-1:0]           column_granted_entry,
  output logic [ROW_BITS-1:0]             picked_row,
  output logic [COLUMN_BITS-1:0]          picked_column,
  output logic [SLOT_BITS-1:0]            picked_slot,

  // status
  output logic                            dependency_pending,
  output logic                            write_eligible,
  output logic                            hits_previous,
  output logic                            protected_valid,
  output logic [5:0]                      protected_bank,
  output logic [15:0]                     protected_time
);

  localparam int PAYLOAD_BITS = WRITE_SEQUENCE_BITS + SLOT_BITS;

  logic [DEPTH-1:0]                   write_entry;
  logic [DEPTH-1:0]                   entry_valid;
  logic [PAYLOAD_BITS-1:0]            entry_payload [DEPTH];
  logic [DEPTH-1:0]                   dependent_on_read;
  logic [DEPTH-1:0]                   dependent_on_write;
  logic [DEPTH-1:0]                   data_ready;
  logic [DEPTH-1:0]                   data_passed;
  logic [DEPTH-1:0]                   eligible;
  logic [PAYLOAD_BITS-1:0]            picked_payload;
  logic [WRITE_SEQUENCE_BITS-1:0]     complete;
  logic [DEPTH-1:0]                   waiting_reads;
  logic [DEPTH-1:0]                   protected_eligible;
  logic [5:0]                         entry_bank [DEPTH];
  logic [ROW_BITS-1:0]                entry_row [DEPTH];
  logic [DEPTH-1:0]                   batch_mark;
  logic [DEPTH-1:0]                   passed;
  logic [DEPTH-1:0]                   batch_next;

  // write entries have no age rule of their own, so arrival time stays unread here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                        entry_time [DEPTH];
  logic [WRITE_SEQUENCE_BITS-1:0]     picked_sequence;
  logic                               picked_waited_on;
  /* verilator lint_on UNUSEDSIGNAL */

  queue_core #(
    .DEPTH        (DEPTH),
    .PAYLOAD_BITS (PAYLOAD_BITS),
    .BATCH_FIRST  (1'b1)
  ) u_core (
    .clock                   (clock),
    .mclk_reset              (mclk_reset),
    .queue_reset             (queue_reset),
    .scan_enable             (scan_enable),
    .arrival_valid           (arrival_valid),
    .arrival_here            (arrival_write),
    .arrival_line            (arrival_line),
    .arrival_payload         ({arrival_sequence, arrival_slot}),
    .arrival_time            (arrival_time),
    .arrival_bank_open       (arrival_bank_open),
    .arrival_row_hit         (arrival_row_hit),
    .arrival_recent_bank     (arrival_recent_bank),
    .arrival_recent_activate (arrival_recent_activate),
    .arrival_dependency_valid (arrival_dependency_valid),
    .arrival_dependency      (arrival_dependency),
    .match_last              (match_last),
    .write_entry             (write_entry),
    .command_valid           (command_valid),
    .command_activate        (command_activate),
    .command_precharge       (command_precharge),
    .command_rank_wide       (command_rank_wide),
    .command_column          (command_column),
    .command_bank            (command_bank),
    .command_row             (command_row),
    .granted_valid           (granted_valid),
    .granted_entry           (granted_entry),
    .previous_column         (previous_column),
    .column_vector           (column_vector),
    .row_vector              (row_vector),
    .column_allowed          (1'b1),
    .column_eligible         (eligible),
    .row_eligible            (eligible),
    .starve_stamp            (starve_stamp),
    .protect_mask            (data_ready),
    .starve_valid            (starve_valid),
    .starve_owner            (starve_owner),
    .batch_next              (batch_next),
    .select                  (select),
    .offer                   (offer),
    .offer_column            (offer_column),
    .offer_activate          (offer_activate),
    .offer_bank              (offer_bank),
    .column_granted          (column_granted),
    .column_granted_entry    (column_granted_entry),
    .picked_row              (picked_row),
    .picked_column           (picked_column),
    .picked_payload          (picked_payload),
    .picked_waited_on        (picked_waited_on),
    .entry_valid             (entry_valid),
    .entry_bank              (entry_bank),
    .entry_row               (entry_row),
    .entry_payload           (entry_payload),
    .entry_time              (entry_time),
    .dependent_on_read       (dependent_on_read),
    .dependent_on_write      (dependent_on_write),
    .entry_waited_on         (waiting_reads),
    .hits_previous           (hits_previous),
    .protected_valid         (protected_valid),
    .protected_bank          (protected_bank),
    .protected_time          (protected_time),
    .protected_eligible      (protected_eligible)
  );

  assign picked_sequence = picked_payload[PAYLOAD_BITS-1:SLOT_BITS];
  assign picked_slot = picked_payload[SLOT_BITS-1:0];

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      complete <= '0;
    end else begin
      complete <= write_lines_complete;
    end
  end

  // line complete once the count has passed the entry's sequence number (half range, mod 128)
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WRITE_SEQUENCE_BITS-1:0] distance;

    assign distance = complete - entry_payload[i][PAYLOAD_BITS-1:SLOT_BITS] - 1'b1;
    assign data_passed[i] = ~distance[WRITE_SEQUENCE_BITS-1];

    always_ff @(posedge clock) begin
      if (write_entry[i]) begin
        data_ready[i] <= 1'b0;
      end else if (entry_valid[i] & data_passed[i]) begin
        data_ready[i] <= 1'b1;
      end
    end
  end

  // entry taken by the arrival, for its lookup
  always_comb begin
    arrival_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      arrival_entry = arrival_entry | (ENTRY_BITS'(i) & {ENTRY_BITS{write_entry[i]}});
    end
  end

  // batch marks
  // a counter read after a command reaches every queued write to its bank and row hash, and
  // wins over the entry's own lookup in the same cycle; the predictor cancels a lookup whose
  // entry is written again, so a result never lands on a reused entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_batch
    logic [5:0] row_hash;
    logic       mark_here;
    logic       lookup_here;

    assign row_hash = entry_row[i][5:0] ^ entry_row[i][11:6] ^ {2'b00, entry_row[i][15:12]};
    assign mark_here = mark_valid & (entry_bank[i] == mark_bank) & (row_hash == mark_hash);
    assign lookup_here = batch_valid & (batch_entry == ENTRY_BITS'(i));

    always_ff @(posedge clock) begin
      if (queue_reset | write_entry[i]) begin
        batch_mark[i] <= 1'b0;
        passed[i] <= 1'b0;
      end else begin
        if (mark_here) begin
          batch_mark[i] <= mark_keep;
        end else if (lookup_here) begin
          batch_mark[i] <= batch_keep;
        end
        if (drain_ended) begin
          passed[i] <= 1'b1;
        end
      end
    end

    // next batch class without the line flag, which the core adds
    assign batch_next[i] = (mark_here ? mark_keep : (lookup_here ? batch_keep : batch_mark[i]))
                         | passed[i] | drain_ended;
  end

  // outside a drain only the starved entry may issue
  assign eligible = ({DEPTH{drain}} | protected_eligible) & data_ready;

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      dependency_pending <= 1'b0;
      write_eligible <= 1'b0;
    end else begin
      dependency_pending <= |(waiting_reads & entry_valid & data_ready);
      write_eligible <= |(entry_valid & data_ready & ~dependent_on_read & ~dependent_on_write);
    end
  end

endmodule
