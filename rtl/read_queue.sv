module read_queue
  import hooghly_pkg::line_address_t;
  import hooghly_pkg::ROW_BITS;
  import hooghly_pkg::COLUMN_BITS;
  import hooghly_pkg::TAG_BITS;
#(
  parameter int DEPTH = 40,
  parameter int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                    clock,
  input  logic                    mclk_reset,
  input  logic                    queue_reset,
  input  logic                    scan_enable,

  // arrival stage
  input  logic                    arrival_valid,
  input  logic                    arrival_write,
  input  line_address_t           arrival_line,
  input  logic [TAG_BITS-1:0]     arrival_tag,
  input  logic [15:0]             arrival_time,
  input  logic                    arrival_bank_open,
  input  logic                    arrival_row_hit,
  input  logic                    arrival_predicted,
  input  logic                    arrival_recent_bank,
  input  logic                    arrival_recent_activate,
  input  logic                    arrival_dependency_valid,
  input  logic [ENTRY_BITS:0]     arrival_dependency,
  output logic [DEPTH-1:0]        match_last,

  // command issued by the last pick
  input  logic                    command_valid,
  input  logic                    command_activate,
  input  logic                    command_precharge,
  input  logic                    command_rank_wide,
  input  logic                    command_column,
  input  logic [5:0]              command_bank,
  input  logic [15:0]             command_row,
  input  logic                    granted_valid,
  input  logic [ENTRY_BITS:0]     granted_entry,
  input  logic                    previous_column,

  // readiness
  input  logic [63:0]             column_vector,
  input  logic [63:0]             row_vector,
  input  logic                    drain,
  input  logic                    speculative_enable,
  input  logic                    read_buffer_ready,
  input  logic [15:0]             starve_stamp,
  input  logic                    starve_valid,
  input  logic                    starve_owner,
  input  logic [15:0]             drain_stamp,
  input  logic                    prediction_valid,
  input  logic [5:0]              prediction_bank,
  input  logic                    prediction_keep,

  // pick
  input  logic                    select,
  output logic                    offer,
  output logic                    offer_column,
  output logic                    offer_activate,
  output logic [5:0]              offer_bank,
  output logic                    column_granted,
  output logic [ENTRY_BITS-1:0]   column_granted_entry,
  output logic [ROW_BITS-1:0]     picked_row,
  output logic [COLUMN_BITS-1:0]  picked_column,
  output logic [TAG_BITS-1:0]     picked_tag,
  output logic                    picked_promoted,

  // status
  output logic                    read_aged,
  output logic                    read_pending,
  output logic                    read_present,
  output logic                    hits_previous,
  output logic                    protected_valid,
  output logic [5:0]              protected_bank,
  output logic [15:0]             protected_time
);

  logic [DEPTH-1:0]    write_entry;
  logic [DEPTH-1:0]    entry_valid;
  logic [5:0]          entry_bank [DEPTH];
  // read entries leave by the picked tag and have no batch, so tags and rows are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_BITS-1:0] entry_tag [DEPTH];
  logic [ROW_BITS-1:0] entry_row [DEPTH];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]         entry_time [DEPTH];
  logic [DEPTH-1:0]    dependent_on_read;
  logic [DEPTH-1:0]    dependent_on_write;
  logic [DEPTH-1:0]    predicted;
  logic [DEPTH-1:0]    aged;
  logic [DEPTH-1:0]    promoted;
  logic [DEPTH-1:0]    column_eligible;
  logic [DEPTH-1:0]    row_eligible;
  logic [DEPTH-1:0]    protected_eligible;

  queue_core #(
    .DEPTH        (DEPTH),
    .PAYLOAD_BITS (TAG_BITS),
    .MARK_LINE    (1'b1)
  ) u_core (
    .clock                   (clock),
    .mclk_reset              (mclk_reset),
    .queue_reset             (queue_reset),
    .scan_enable             (scan_enable),
    .arrival_valid           (arrival_valid),
    .arrival_here            (~arrival_write),
    .arrival_line            (arrival_line),
    .arrival_payload         (arrival_tag),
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
    .column_allowed          (read_buffer_ready),
    .column_eligible         (column_eligible),
    .row_eligible            (row_eligible),
    .starve_stamp            (starve_stamp),
    .protect_mask            ({DEPTH{read_buffer_ready}}),
    .starve_valid            (starve_valid),
    .starve_owner            (starve_owner),
    .batch_next              ('0),
    .select                  (select),
    .offer                   (offer),
    .offer_column            (offer_column),
    .offer_activate          (offer_activate),
    .offer_bank              (offer_bank),
    .column_granted          (column_granted),
    .column_granted_entry    (column_granted_entry),
    .picked_row              (picked_row),
    .picked_column           (picked_column),
    .picked_payload          (picked_tag),
    .picked_waited_on        (picked_promoted),
    .entry_valid             (entry_valid),
    .entry_bank              (entry_bank),
    .entry_row               (entry_row),
    .entry_payload           (entry_tag),
    .entry_time              (entry_time),
    .dependent_on_read       (dependent_on_read),
    .dependent_on_write      (dependent_on_write),
    .entry_waited_on         (promoted),
    .hits_previous           (hits_previous),
    .protected_valid         (protected_valid),
    .protected_bank          (protected_bank),
    .protected_time          (protected_time),
    .protected_eligible      (protected_eligible)
  );

  // predictor marks and age flags per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic same_bank;
    logic same_rank;
    logic closed;

    assign same_bank = entry_bank[i] == command_bank;
    assign same_rank = entry_bank[i][5] == command_bank[5];
    assign closed = command_valid & ((command_activate | command_precharge) & same_bank | command_rank_wide & same_rank);

    always_ff @(posedge clock) begin
      if (write_entry[i]) begin
        predicted[i] <= arrival_predicted;
        aged[i] <= 1'b0;
      end else begin
        if (closed) begin
          predicted[i] <= 1'b0;
        end else if (prediction_valid & (entry_bank[i] == prediction_bank)) begin
          predicted[i] <= prediction_keep;
        end
        if (entry_valid[i] & (entry_time[i] == drain_stamp)) begin
          aged[i] <= 1'b1;
        end
      end
    end
  end

  // a drain admits only reads with a later write to their line (promoted), speculative row
  // hits and the starved entry
  assign column_eligible = {DEPTH{~drain}} | promoted | (predicted & {DEPTH{speculative_enable}}) | protected_eligible;
  assign row_eligible = {DEPTH{~drain}} | promoted | protected_eligible;

  // the drain rules count no read while the read buffer has no room, since none can issue
  always_ff @(posedge clock) begin
    if (queue_reset) begin
      read_aged <= 1'b0;
      read_pending <= 1'b0;
      read_present <= 1'b0;
    end else begin
      read_present <= (|entry_valid) & read_buffer_ready;
      read_aged <= (|(entry_valid & aged & ~dependent_on_write)) & read_buffer_ready;
      read_pending <= (|(entry_valid & ~dependent_on_read & ~dependent_on_write)) & read_buffer_ready;
    end
  end

endmodule
