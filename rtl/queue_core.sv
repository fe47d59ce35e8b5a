module queue_core
  import hooghly_pkg::line_address_t;
  import hooghly_pkg::ROW_BITS;
  import hooghly_pkg::COLUMN_BITS;
#(
  parameter int DEPTH = 40,
  parameter int PAYLOAD_BITS = 10,
  parameter int ENTRY_BITS = $clog2(DEPTH),
  parameter int DEPENDENCY_BITS = ENTRY_BITS + 1,
  parameter bit MARK_LINE = 1'b0,
  parameter bit BATCH_FIRST = 1'b0
) (
  input  logic                        clock,
  input  logic                        mclk_reset,
  input  logic                        queue_reset,
  input  logic                        scan_enable,

  // arrival stage
  input  logic                        arrival_valid,
  input  logic                        arrival_here,
  input  line_address_t               arrival_line,
  input  logic [PAYLOAD_BITS-1:0]     arrival_payload,
  input  logic [15:0]                 arrival_time,
  input  logic                        arrival_bank_open,
  input  logic                        arrival_row_hit,
  input  logic                        arrival_recent_bank,
  input  logic                        arrival_recent_activate,
  input  logic                        arrival_dependency_valid,
  input  logic [DEPENDENCY_BITS-1:0]  arrival_dependency,
  output logic [DEPTH-1:0]            match_last,
  output logic [DEPTH-1:0]            write_entry,

  // command issued by the last pick
  input  logic                        command_valid,
  input  logic                        command_activate,
  input  logic                        command_precharge,
  input  logic                        command_rank_wide,
  input  logic                        command_column,
  input  logic [5:0]                  command_bank,
  input  logic [15:0]                 command_row,
  input  logic                        granted_valid,
  input  logic [DEPENDENCY_BITS-1:0]  granted_entry,
  input  logic                        previous_column,

  // readiness
  input  logic [63:0]                 column_vector,
  input  logic [63:0]                 row_vector,
  input  logic                        column_allowed,
  input  logic [DEPTH-1:0]            column_eligible,
  input  logic [DEPTH-1:0]            row_eligible,
  input  logic [15:0]                 starve_stamp,
  input  logic [DEPTH-1:0]            protect_mask,
  input  logic                        starve_valid,
  input  logic                        starve_owner,
  // unread without BATCH_FIRST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DEPTH-1:0]            batch_next,
  /* verilator lint_on UNUSEDSIGNAL */

  // pick
  input  logic                        select,
  output logic                        offer,
  output logic                        offer_column,
  output logic                        offer_activate,
  output logic [5:0]                  offer_bank,

  // entry picked in the last cycle
  output logic                        column_granted,
  output logic [ENTRY_BITS-1:0]       column_granted_entry,
  output logic [ROW_BITS-1:0]         picked_row,
  output logic [COLUMN_BITS-1:0]      picked_column,
  output logic [PAYLOAD_BITS-1:0]     picked_payload,
  output logic                        picked_waited_on,

  // entry state
  output logic [DEPTH-1:0]            entry_valid,
  output logic [5:0]                  entry_bank [DEPTH],
  output logic [ROW_BITS-1:0]         entry_row [DEPTH],
  output logic [PAYLOAD_BITS-1:0]     entry_payload [DEPTH],
  output logic [15:0]                 entry_time [DEPTH],
  output logic [DEPTH-1:0]            dependent_on_read,
  output logic [DEPTH-1:0]            dependent_on_write,
  output logic [DEPTH-1:0]            entry_waited_on,
  output logic                        hits_previous,
  output logic                        protected_valid,
  output logic [5:0]                  protected_bank,
  output logic [15:0]                 protected_time,
  output logic [DEPTH-1:0]            protected_eligible
);

  logic [DEPTH-1:0]         valid;
  logic [DEPTH-1:0]         last;
  logic [DEPTH-1:0]         bank_open;
  logic [DEPTH-1:0]         row_hit;
  logic [DEPTH-1:0]         starved;
  logic [DEPTH-1:0]         waited;
  logic [DEPTH-1:0]         recent_bank;
  logic [DEPTH-1:0]         recent_activate;
  logic [DEPTH-1:0]         dependency_valid;
  logic [DEPTH-1:0][DEPENDENCY_BITS-1:0] dependency;
  line_address_t [DEPTH-1:0] line;
  logic [PAYLOAD_BITS-1:0]  payload [DEPTH];
  logic [15:0]              arrived [DEPTH];

  // copy of the entry bank for the pick loop, kept apart from the readiness muxes so that
  // the loop does not carry their load
  logic [DEPTH-1:0][5:0]    pick_bank;
  logic [DEPTH-1:0]         bank_column_ready;
  logic [DEPTH-1:0]         bank_row_ready;
  logic [5:0]               arrival_bank;
  logic                     arrival_column_ready;
  logic                     arrival_row_ready;

  logic [DEPTH-1:0]         column_ready;
  logic [DEPTH-1:0]         row_ready;
  logic [DEPTH-1:0]         row_is_activate;
  logic                     column_waiting;
  logic [DEPTH-1:0]         picked;
  logic                     picked_was_column;
  logic [DEPTH-1:0]         protected_entry;

  logic [DEPTH-1:0]         same_bank;
  logic [DEPTH-1:0]         same_rank;
  logic [DEPTH-1:0]         live_bank;
  logic [DEPTH-1:0]         live_activate;
  logic [DEPTH-1:0]         line_match;
  logic [DEPTH-1:0]         dependency_cleared;
  logic [DEPTH-1:0]         starve_block;
  logic [DEPTH-1:0]         free_slot;
  logic [DEPTH-1:0]         column_ready_next;
  logic [DEPTH-1:0]         activate_ready_next;
  logic [DEPTH-1:0]         precharge_ready_next;
  logic                     window_column;
  logic                     prefer_column;

  logic [1:0][DEPTH-1:0]    select_candidate;
  logic [1:0][DEPTH-1:0]    select_blocker;
  logic [1:0][DEPTH-1:0]    select_oldest;
  logic [DEPTH-1:0]         oldest;
  logic [DEPTH-1:0]         starved_oldest;
  logic [5:0]               starved_bank;
  logic [15:0]              starved_time;
  logic [DEPTH-1:0]         protected_delayed;
  logic [DEPTH-1:0]         owned_entry;
  logic [DEPTH-1:0]         batch;
  logic [DEPTH-1:0]         plain;

  // per-entry compares
  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign entry_bank[i] = {line[i].rank, line[i].bank_group, line[i].bank};
    assign entry_row[i] = line[i].row;
    assign same_bank[i] = pick_bank[i] == command_bank;
    assign same_rank[i] = pick_bank[i][5] == command_bank[5];
    assign live_bank[i] = command_valid & (same_bank[i] | (command_rank_wide & same_rank[i]));
    assign live_activate[i] = command_valid & command_activate & same_rank[i];
    assign line_match[i] = valid[i] & (line[i] == arrival_line);
    assign dependency_cleared[i] = granted_valid & (dependency[i] == granted_entry);
    assign dependent_on_read[i] = dependency_valid[i] & ~dependency[i][DEPENDENCY_BITS-1];
    assign dependent_on_write[i] = dependency_valid[i] & dependency[i][DEPENDENCY_BITS-1];
  end

  assign match_last = line_match & last;

  // free slot for the arrival
  lowest_one #(
    .WIDTH (DEPTH)
  ) u_free_slot (
    .request (~valid),
    .grant   (free_slot)
  );

  assign write_entry = free_slot & {DEPTH{arrival_valid & arrival_here}};

  // readiness for the next pick
  // the last two commands are not yet in the bank timers, so every entry that conflicts
  // with them is masked here; the pick masks the command of its own previous cycle
  assign window_column = command_column | previous_column;

  // bank readiness per entry, registered from the bank state's vectors; an entry written at
  // this edge takes the value of its arrival bank
  assign arrival_bank = {arrival_line.rank, arrival_line.bank_group, arrival_line.bank};
  assign arrival_column_ready = column_vector[arrival_bank];
  assign arrival_row_ready = row_vector[arrival_bank];

  for (genvar i = 0; i < DEPTH; i++) begin : g_bank_ready
    always_ff @(posedge clock) begin
      if (write_entry[i]) begin
        bank_column_ready[i] <= arrival_column_ready;
        bank_row_ready[i] <= arrival_row_ready;
      end else begin
        bank_column_ready[i] <= column_vector[entry_bank[i]];
        bank_row_ready[i] <= row_vector[entry_bank[i]];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      column_ready_next[i] = valid[i] & row_hit[i] & bank_column_ready[i] & ~dependency_valid[i]
                           & column_eligible[i] & ~live_bank[i] & ~recent_bank[i] & ~window_column
                           & ~starve_block[i];
      activate_ready_next[i] = valid[i] & ~bank_open[i] & bank_row_ready[i] & ~dependency_valid[i]
                             & row_eligible[i] & ~live_bank[i] & ~recent_bank[i]
                             & ~live_activate[i] & ~recent_activate[i] & ~starve_block[i];
      precharge_ready_next[i] = valid[i] & bank_open[i] & ~row_hit[i] & bank_row_ready[i]
                              & ~dependency_valid[i] & row_eligible[i] & ~live_bank[i] & ~recent_bank[i]
                              & ~starve_block[i];
    end
  end

  // column_allowed is taken here, a cycle ahead of the pick, so that prefer_column comes
  // straight from flops
  always_ff @(posedge clock) begin
    if (queue_reset) begin
      column_ready <= '0;
      row_ready <= '0;
      column_waiting <= 1'b0;
    end else begin
      column_ready <= column_ready_next;
      row_ready <= activate_ready_next | precharge_ready_next;
      column_waiting <= (|column_ready_next) & column_allowed;
    end
    row_is_activate <= activate_ready_next;
  end

  // pick
  // the queue offers one entry per cycle: its oldest ready column command when it has one,
  // else its oldest ready row command; the live mask for the previous command only gates the
  // candidate, so an older entry masked this cycle can hold back younger ones for a cycle
  assign prefer_column = column_waiting & ~command_column;
  assign select_candidate[0] = prefer_column ? (column_ready & ~live_bank)
                                             : (row_ready & ~live_bank & ~(row_is_activate & live_activate));
  assign select_blocker[0] = (prefer_column ? column_ready : row_ready) & ~picked;
  assign select_candidate[1] = valid & starved;
  assign select_blocker[1] = valid & starved;

  // batch class: marked by the queue, or a later request to the line has arrived
  if (BATCH_FIRST) begin : g_batch
    logic [DEPTH-1:0] batch_class;

    assign batch_class = ~write_entry & (batch_next | ~last | ({DEPTH{arrival_valid}} & line_match));

    always_ff @(posedge clock) begin
      if (queue_reset) begin
        batch <= '0;
        plain <= '1;
      end else begin
        batch <= batch_class;
        plain <= ~batch_class;
      end
    end
  end else begin : g_no_batch
    assign batch = '0;
    assign plain = '1;
  end

  age_matrix #(
    .DEPTH   (DEPTH),
    .SELECTS (2),
    .CLASSED (BATCH_FIRST)
  ) u_age_matrix (
    .clock       (clock),
    .write_entry (write_entry),
    .entry_class (batch),
    .entry_plain (plain),
    .candidate   (select_candidate),
    .blocker     (select_blocker),
    .oldest      (select_oldest)
  );

  assign oldest = select_oldest[0];
  assign starved_oldest = select_oldest[1];

  assign offer = |oldest;
  assign offer_column = prefer_column;
  assign offer_activate = ~prefer_column & |(oldest & row_is_activate);

  always_comb begin
    offer_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      offer_bank = offer_bank | (pick_bank[i] & {6{oldest[i]}});
    end
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      picked <= '0;
      picked_was_column <= 1'b0;
    end else begin
      picked <= oldest & {DEPTH{select}};
      picked_was_column <= select & prefer_column;
    end
  end

  assign column_granted = picked_was_column;
  assign picked_waited_on = |(picked & waited);

  always_comb begin
    column_granted_entry = '0;
    picked_row = '0;
    picked_column = '0;
    picked_payload = '0;
    for (int i = 0; i < DEPTH; i++) begin
      column_granted_entry = column_granted_entry | (ENTRY_BITS'(i) & {ENTRY_BITS{picked[i]}});
      picked_row = picked_row | (line[i].row & {ROW_BITS{picked[i]}});
      picked_column = picked_column | (line[i].column & {COLUMN_BITS{picked[i]}});
      picked_payload = picked_payload | (payload[i] & {PAYLOAD_BITS{picked[i]}});
    end
  end

  // valid bits take the grant at the pick edge
  always_ff @(posedge clock) begin
    if (queue_reset) begin
      valid <= '0;
    end else begin
      valid <= write_entry | (valid & ~(oldest & {DEPTH{select & prefer_column}}));
    end
  end

  // entry contents
  // a dependency is cleared by the registered column grant, one edge after the pick, and a
  // match recorded against an entry picked in the arrival cycle is cleared the same way
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    // fields loaded only at the queue write share one gate; the flags below
    // also change between writes and stay on the free clock
    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (write_entry[i]),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line[i] <= arrival_line;
      pick_bank[i] <= arrival_bank;
      payload[i] <= arrival_payload;
      arrived[i] <= arrival_time;
      dependency[i] <= arrival_dependency;
    end

    always_ff @(posedge clock) begin
      if (write_entry[i]) begin
        dependency_valid[i] <= arrival_dependency_valid;
        bank_open[i] <= arrival_bank_open;
        row_hit[i] <= arrival_row_hit;
        recent_bank[i] <= arrival_recent_bank;
        recent_activate[i] <= arrival_recent_activate;
        last[i] <= 1'b1;
        starved[i] <= 1'b0;
        waited[i] <= 1'b0;
      end else begin
        dependency_valid[i] <= dependency_valid[i] & ~dependency_cleared[i];
        recent_bank[i] <= live_bank[i];
        recent_activate[i] <= live_activate[i];
        if (command_valid & command_activate & same_bank[i]) begin
          bank_open[i] <= 1'b1;
          row_hit[i] <= line[i].row == command_row;
        end else if (command_valid & ((command_precharge & same_bank[i]) | (command_rank_wide & same_rank[i]))) begin
          bank_open[i] <= 1'b0;
          row_hit[i] <= 1'b0;
        end
        if (arrival_valid & line_match[i]) begin
          last[i] <= 1'b0;
        end
        // a later request of the other kind marks the last entry of its line, or with MARK_LINE
        // every entry of the line, since it cannot issue before any of them
        if (arrival_valid & ~arrival_here & (MARK_LINE ? line_match[i] : match_last[i])) begin
          waited[i] <= 1'b1;
        end
        if (valid[i] & (arrived[i] == starve_stamp)) begin
          starved[i] <= 1'b1;
        end
      end
    end
  end

  // starvation
  // each queue offers its oldest starved entry once the entry's dependency is clear, and the
  // scheduler keeps the one that arrived first; that entry then holds every command of every
  // other entry of both queues, at every bank, and may issue in either mode
  always_comb begin
    starved_bank = '0;
    starved_time = '0;
    for (int i = 0; i < DEPTH; i++) begin
      starved_bank = starved_bank | (entry_bank[i] & {6{starved_oldest[i]}});
      starved_time = starved_time | (arrived[i] & {16{starved_oldest[i]}});
    end
  end

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      protected_entry <= '0;
      protected_valid <= 1'b0;
      protected_bank <= '0;
      protected_time <= '0;
    end else begin
      protected_entry <= starved_oldest;
      protected_valid <= |(starved_oldest & ~dependency_valid & protect_mask);
      protected_bank <= starved_bank;
      protected_time <= starved_time;
    end
  end

  // the entry vector is delayed to line up with the scheduler's choice, and a slot written
  // meanwhile drops out, so that a new entry never inherits the exemption
  always_ff @(posedge clock) begin
    if (queue_reset) begin
      protected_delayed <= '0;
      owned_entry <= '0;
    end else begin
      protected_delayed <= protected_entry & ~write_entry;
      owned_entry <= protected_delayed & ~write_entry;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_starve
    always_ff @(posedge clock) begin
      if (queue_reset) begin
        starve_block[i] <= 1'b0;
      end else if (write_entry[i]) begin
        starve_block[i] <= starve_valid;
      end else begin
        starve_block[i] <= starve_valid & ~(starve_owner & owned_entry[i]);
      end
    end
  end

  assign protected_eligible = owned_entry & {DEPTH{starve_owner}};

  assign hits_previous = |(valid & row_hit & recent_bank);

  assign entry_valid = valid;
  assign entry_payload = payload;
  assign entry_time = arrived;
  assign entry_waited_on = valid & waited;

endmodule
