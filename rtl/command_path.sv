module command_path
  import hooghly_pkg::settings_t;
  import hooghly_pkg::line_address_t;
  import hooghly_pkg::ROW_BITS;
  import hooghly_pkg::COLUMN_BITS;
  import hooghly_pkg::TAG_BITS;
  import hooghly_pkg::SLOT_BITS;
  import hooghly_pkg::WRITE_SEQUENCE_BITS;
  import hooghly_pkg::CA_BITS;
#(
  parameter int QUEUE_DEPTH = 40
) (
  input  logic                            clock,
  input  logic                            mclk_reset,
  input  logic                            scan_enable,
  input  logic                            traffic_reset,
  input  settings_t                       settings,
  input  logic                            dfi_init_complete,

  input  logic                            request_valid,
  input  logic                            request_write,
  input  line_address_t                   request_line,
  input  logic [TAG_BITS-1:0]             request_tag,
  input  logic [SLOT_BITS-1:0]            request_slot,
  output logic                            request_pop,

  input  logic [WRITE_SEQUENCE_BITS-1:0]  write_lines_complete,
  input  logic                            read_buffer_ready,
  output logic                            traffic_ready,

  output logic [CA_BITS-1:0]              dfi_address_p0,
  output logic [CA_BITS-1:0]              dfi_address_p1,
  output logic [1:0]                      dfi_cs_n_p0,
  output logic [1:0]                      dfi_cs_n_p1,

  output logic                            write_issue,
  output logic [SLOT_BITS-1:0]            write_issue_slot,
  output logic                            read_issue,
  output logic [TAG_BITS-1:0]             read_issue_tag,
  output logic                            read_entry_freed
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int ENTRY_BITS = $clog2(DEPTH);

  logic                            queue_reset;

  // arrival stage
  logic                            arrival_valid;
  logic                            arrival_write;
  line_address_t                   arrival_line;
  logic [5:0]                      arrival_bank;
  logic [TAG_BITS-1:0]             arrival_tag;
  logic [SLOT_BITS-1:0]            arrival_slot;
  logic [WRITE_SEQUENCE_BITS-1:0]  arrival_sequence;
  logic [15:0]                     arrival_time;
  logic                            arrival_bank_open;
  logic                            arrival_row_hit;
  logic                            arrival_predicted;
  logic                            arrival_recent_bank;
  logic                            arrival_recent_activate;
  logic                            arrival_dependency_valid;
  logic [ENTRY_BITS:0]             arrival_dependency;
  logic [DEPTH-1:0]                read_match_last;
  logic [DEPTH-1:0]                write_match_last;
  logic [ENTRY_BITS-1:0]           write_arrival_entry;
  logic [7:0]                      write_count;

  // issued command
  logic                            command_valid;
  logic                            command_activate;
  logic                            command_precharge;
  logic                            command_precharge_all;
  logic                            command_refresh;
  logic                            command_rank_wide;
  logic                            command_read;
  logic                            command_write;
  logic [5:0]                      command_bank;
  logic [ROW_BITS-1:0]             command_row;
  logic [COLUMN_BITS-1:0]          command_column;
  logic                            granted_valid;
  logic [ENTRY_BITS:0]             granted_entry;
  logic                            previous_column;
  logic                            read_command_valid;
  logic                            read_command_activate;
  logic                            read_command_rank_wide;
  logic                            read_command_column;
  logic [5:0]                      read_command_bank;
  logic                            write_command_valid;
  logic                            write_command_activate;
  logic                            write_command_rank_wide;
  logic                            write_command_column;
  logic [5:0]                      write_command_bank;
  logic [5:0]                      timer_command_bank;

  // queues
  logic                            read_offer;
  logic                            read_offer_column;
  logic                            read_offer_activate;
  logic [5:0]                      read_offer_bank;
  logic                            read_select;
  logic                            read_column_granted;
  logic [ENTRY_BITS-1:0]           read_column_granted_entry;
  logic [ROW_BITS-1:0]             read_picked_row;
  logic [COLUMN_BITS-1:0]          read_picked_column;
  logic [TAG_BITS-1:0]             read_picked_tag;
  logic                            read_aged;
  logic                            read_pending;
  logic                            read_present;
  logic                            read_hits_previous;
  logic                            read_protected_valid;
  logic [5:0]                      read_protected_bank;
  logic [15:0]                     read_protected_time;
  logic                            read_picked_promoted;

  logic                            write_offer;
  logic                            write_offer_column;
  logic                            write_offer_activate;
  logic [5:0]                      write_offer_bank;
  logic                            write_select;
  logic                            write_column_granted;
  logic [ENTRY_BITS-1:0]           write_column_granted_entry;
  logic [ROW_BITS-1:0]             write_picked_row;
  logic [COLUMN_BITS-1:0]          write_picked_column;
  logic [SLOT_BITS-1:0]            write_picked_slot;
  logic                            dependency_pending;
  logic                            write_eligible;
  logic                            write_hits_previous;
  logic                            write_protected_valid;
  logic [5:0]                      write_protected_bank;
  logic [15:0]                     write_protected_time;
  logic                            starve_valid;
  logic                            starve_read;
  logic                            starve_write;

  // bank state
  logic [63:0]                     bank_open;
  logic [ROW_BITS-1:0]             open_row [64];
  logic [63:0]                     read_row_ready;
  logic [63:0]                     write_row_ready;
  logic [63:0]                     read_column_ready;
  logic [63:0]                     write_column_ready;
  logic [63:0]                     precharge_ready;
  logic [1:0]                      rank_open;
  logic [1:0]                      rank_precharge_ready;
  logic [1:0]                      rank_refresh_ready;
  logic [1:0]                      activate_block;
  logic [1:0]                      column_block;
  logic [63:0]                     read_precharge_gate;
  logic [63:0]                     write_precharge_gate;

  // predictor
  logic                            prediction_valid;
  logic [5:0]                      prediction_bank;
  logic                            prediction_keep;
  logic [63:0]                     keep_open;
  logic                            batch_valid;
  logic [ENTRY_BITS-1:0]           batch_entry;
  logic                            batch_keep;
  logic                            mark_valid;
  logic [5:0]                      mark_bank;
  logic [5:0]                      mark_hash;
  logic                            mark_keep;

  // mode and time
  logic                            drain;
  logic                            drain_ended;
  logic [15:0]                     now;
  logic [15:0]                     starve_stamp;
  logic [15:0]                     drain_stamp;

  assign queue_reset = traffic_reset | mclk_reset;
  assign granted_valid = read_column_granted | write_column_granted;
  assign granted_entry = write_column_granted ? {1'b1, write_column_granted_entry} : {1'b0, read_column_granted_entry};

  arrival_stage #(
    .DEPTH (DEPTH)
  ) u_arrival_stage (
    .clock                   (clock),
    .queue_reset             (queue_reset),
    .scan_enable             (scan_enable),
    .request_valid           (request_valid),
    .request_write           (request_write),
    .request_line            (request_line),
    .request_tag             (request_tag),
    .request_slot            (request_slot),
    .request_pop             (request_pop),
    .now                     (now),
    .bank_open               (bank_open),
    .open_row                (open_row),
    .keep_open               (keep_open),
    .prediction_valid        (prediction_valid),
    .prediction_bank         (prediction_bank),
    .prediction_keep         (prediction_keep),
    .command_valid           (command_valid),
    .command_activate        (command_activate),
    .command_precharge       (command_precharge),
    .command_rank_wide       (command_rank_wide),
    .command_read            (command_read),
    .command_write           (command_write),
    .command_bank            (command_bank),
    .command_row             (command_row),
    .arrival_valid           (arrival_valid),
    .arrival_write           (arrival_write),
    .arrival_line            (arrival_line),
    .arrival_bank            (arrival_bank),
    .arrival_tag             (arrival_tag),
    .arrival_slot            (arrival_slot),
    .arrival_sequence        (arrival_sequence),
    .arrival_time            (arrival_time),
    .arrival_bank_open       (arrival_bank_open),
    .arrival_row_hit         (arrival_row_hit),
    .arrival_predicted       (arrival_predicted),
    .arrival_recent_bank     (arrival_recent_bank),
    .arrival_recent_activate (arrival_recent_activate),
    .write_count             (write_count),
    .read_match_last         (read_match_last),
    .write_match_last        (write_match_last),
    .arrival_dependency_valid (arrival_dependency_valid),
    .arrival_dependency      (arrival_dependency)
  );

  read_queue #(
    .DEPTH (DEPTH)
  ) u_read_queue (
    .clock                   (clock),
    .mclk_reset              (mclk_reset),
    .scan_enable             (scan_enable),
    .queue_reset             (queue_reset),
    .arrival_valid           (arrival_valid),
    .arrival_write           (arrival_write),
    .arrival_line            (arrival_line),
    .arrival_tag             (arrival_tag),
    .arrival_time            (arrival_time),
    .arrival_bank_open       (arrival_bank_open),
    .arrival_row_hit         (arrival_row_hit),
    .arrival_predicted       (arrival_predicted),
    .arrival_recent_bank     (arrival_recent_bank),
    .arrival_recent_activate (arrival_recent_activate),
    .arrival_dependency_valid (arrival_dependency_valid),
    .arrival_dependency      (arrival_dependency),
    .match_last              (read_match_last),
    .command_valid           (read_command_valid),
    .command_activate        (read_command_activate),
    .command_precharge       (command_precharge),
    .command_rank_wide       (read_command_rank_wide),
    .command_column          (read_command_column),
    .command_bank            (read_command_bank),
    .command_row             (command_row),
    .granted_valid           (granted_valid),
    .granted_entry           (granted_entry),
    .previous_column         (previous_column),
    .column_vector           (read_column_ready),
    .row_vector              (read_row_ready),
    .drain                   (drain),
    .speculative_enable      (settings.speculative_enable),
    .read_buffer_ready       (read_buffer_ready),
    .starve_stamp            (starve_stamp),
    .starve_valid            (starve_valid),
    .starve_owner            (starve_read),
    .drain_stamp             (drain_stamp),
    .prediction_valid        (prediction_valid),
    .prediction_bank         (prediction_bank),
    .prediction_keep         (prediction_keep),
    .select                  (read_select),
    .offer                   (read_offer),
    .offer_column            (read_offer_column),
    .offer_activate          (read_offer_activate),
    .offer_bank              (read_offer_bank),
    .column_granted          (read_column_granted),
    .column_granted_entry    (read_column_granted_entry),
    .picked_row              (read_picked_row),
    .picked_column           (read_picked_column),
    .picked_tag              (read_picked_tag),
    .picked_promoted         (read_picked_promoted),
    .read_aged               (read_aged),
    .read_pending            (read_pending),
    .read_present            (read_present),
    .hits_previous           (read_hits_previous),
    .protected_valid         (read_protected_valid),
    .protected_bank          (read_protected_bank),
    .protected_time          (read_protected_time)
  );

  write_queue #(
    .DEPTH (DEPTH)
  ) u_write_queue (
    .clock                   (clock),
    .mclk_reset              (mclk_reset),
    .scan_enable             (scan_enable),
    .queue_reset             (queue_reset),
    .arrival_valid           (arrival_valid),
    .arrival_write           (arrival_write),
    .arrival_line            (arrival_line),
    .arrival_slot            (arrival_slot),
    .arrival_sequence        (arrival_sequence),
    .arrival_time            (arrival_time),
    .arrival_bank_open       (arrival_bank_open),
    .arrival_row_hit         (arrival_row_hit),
    .arrival_recent_bank     (arrival_recent_bank),
    .arrival_recent_activate (arrival_recent_activate),
    .arrival_dependency_valid (arrival_dependency_valid),
    .arrival_dependency      (arrival_dependency),
    .match_last              (write_match_last),
    .arrival_entry           (write_arrival_entry),
    .write_lines_complete    (write_lines_complete),
    .command_valid           (write_command_valid),
    .command_activate        (write_command_activate),
    .command_precharge       (command_precharge),
    .command_rank_wide       (write_command_rank_wide),
    .command_column          (write_command_column),
    .command_bank            (write_command_bank),
    .command_row             (command_row),
    .granted_valid           (granted_valid),
    .granted_entry           (granted_entry),
    .previous_column         (previous_column),
    .column_vector           (write_column_ready),
    .row_vector              (write_row_ready),
    .drain                   (drain),
    .starve_stamp            (starve_stamp),
    .starve_valid            (starve_valid),
    .starve_owner            (starve_write),
    .batch_valid             (batch_valid),
    .batch_entry             (batch_entry),
    .batch_keep              (batch_keep),
    .mark_valid              (mark_valid),
    .mark_bank               (mark_bank),
    .mark_hash               (mark_hash),
    .mark_keep               (mark_keep),
    .drain_ended             (drain_ended),
    .select                  (write_select),
    .offer                   (write_offer),
    .offer_column            (write_offer_column),
    .offer_activate          (write_offer_activate),
    .offer_bank              (write_offer_bank),
    .column_granted          (write_column_granted),
    .column_granted_entry    (write_column_granted_entry),
    .picked_row              (write_picked_row),
    .picked_column           (write_picked_column),
    .picked_slot             (write_picked_slot),
    .dependency_pending      (dependency_pending),
    .write_eligible          (write_eligible),
    .hits_previous           (write_hits_previous),
    .protected_valid         (write_protected_valid),
    .protected_bank          (write_protected_bank),
    .protected_time          (write_protected_time)
  );

  bank_state u_bank_state (
    .clock                 (clock),
    .mclk_reset            (mclk_reset),
    .scan_enable           (scan_enable),
    .dfi_init_complete     (dfi_init_complete),
    .settings              (settings),
    .command_valid         (command_valid),
    .command_activate      (command_activate),
    .command_precharge     (command_precharge),
    .command_precharge_all (command_precharge_all),
    .command_refresh       (command_refresh),
    .command_read          (command_read),
    .command_write         (command_write),
    .command_bank          (timer_command_bank),
    .command_row           (command_row),
    .activate_block        (activate_block),
    .column_block          (column_block),
    .read_precharge_gate   (read_precharge_gate),
    .write_precharge_gate  (write_precharge_gate),
    .bank_open             (bank_open),
    .open_row              (open_row),
    .read_row_ready        (read_row_ready),
    .write_row_ready       (write_row_ready),
    .read_column_ready     (read_column_ready),
    .write_column_ready    (write_column_ready),
    .precharge_ready       (precharge_ready),
    .rank_open             (rank_open),
    .rank_precharge_ready  (rank_precharge_ready),
    .rank_refresh_ready    (rank_refresh_ready)
  );

  // lookups only for writes taken into the write queue
  row_predictor #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_row_predictor (
    .clock               (clock),
    .mclk_reset          (mclk_reset),
    .scan_enable         (scan_enable),
    .keep_open_threshold (settings.keep_open_threshold),
    .command_valid       (command_valid),
    .command_activate    (command_activate),
    .command_precharge   (command_precharge),
    .command_rank_wide   (command_rank_wide),
    .command_read        (command_read),
    .command_write       (command_write),
    .command_bank        (command_bank),
    .command_row         (command_row),
    .lookup_request      (arrival_valid & arrival_write),
    .lookup_bank         (arrival_bank),
    .lookup_row          (arrival_line.row),
    .lookup_entry        (write_arrival_entry),
    .prediction_valid    (prediction_valid),
    .prediction_bank     (prediction_bank),
    .prediction_keep     (prediction_keep),
    .keep_open           (keep_open),
    .batch_valid         (batch_valid),
    .batch_entry         (batch_entry),
    .batch_keep          (batch_keep),
    .mark_valid          (mark_valid),
    .mark_bank           (mark_bank),
    .mark_hash           (mark_hash),
    .mark_keep           (mark_keep)
  );

  scheduler u_scheduler (
    .clock                 (clock),
    .mclk_reset            (mclk_reset),
    .queue_reset           (queue_reset),
    .settings              (settings),
    .dfi_init_complete     (dfi_init_complete),
    .traffic_ready         (traffic_ready),
    .read_offer            (read_offer),
    .read_offer_column     (read_offer_column),
    .read_offer_activate   (read_offer_activate),
    .read_offer_bank       (read_offer_bank),
    .write_offer           (write_offer),
    .write_offer_column    (write_offer_column),
    .write_offer_activate  (write_offer_activate),
    .write_offer_bank      (write_offer_bank),
    .read_select           (read_select),
    .write_select          (write_select),
    .read_picked_row       (read_picked_row),
    .read_picked_column    (read_picked_column),
    .read_picked_promoted  (read_picked_promoted),
    .write_picked_row      (write_picked_row),
    .write_picked_column   (write_picked_column),
    .command_valid         (command_valid),
    .command_activate      (command_activate),
    .command_precharge     (command_precharge),
    .command_precharge_all (command_precharge_all),
    .command_refresh       (command_refresh),
    .command_rank_wide     (command_rank_wide),
    .command_read          (command_read),
    .command_write         (command_write),
    .command_bank          (command_bank),
    .command_row           (command_row),
    .command_column        (command_column),
    .previous_column       (previous_column),
    .read_command_valid    (read_command_valid),
    .read_command_activate (read_command_activate),
    .read_command_rank_wide (read_command_rank_wide),
    .read_command_column   (read_command_column),
    .read_command_bank     (read_command_bank),
    .write_command_valid   (write_command_valid),
    .write_command_activate (write_command_activate),
    .write_command_rank_wide (write_command_rank_wide),
    .write_command_column  (write_command_column),
    .write_command_bank    (write_command_bank),
    .timer_command_bank    (timer_command_bank),
    .write_count           (write_count),
    .dependency_pending    (dependency_pending),
    .write_eligible        (write_eligible),
    .read_aged             (read_aged),
    .read_pending          (read_pending),
    .read_present          (read_present),
    .read_hits_previous    (read_hits_previous),
    .write_hits_previous   (write_hits_previous),
    .read_protected_valid  (read_protected_valid),
    .read_protected_bank   (read_protected_bank),
    .read_protected_time   (read_protected_time),
    .write_protected_valid (write_protected_valid),
    .write_protected_bank  (write_protected_bank),
    .write_protected_time  (write_protected_time),
    .starve_valid          (starve_valid),
    .starve_read           (starve_read),
    .starve_write          (starve_write),
    .arrival_valid         (arrival_valid),
    .arrival_write         (arrival_write),
    .arrival_bank          (arrival_bank),
    .arrival_row_hit       (arrival_row_hit),
    .bank_open             (bank_open),
    .precharge_ready       (precharge_ready),
    .rank_open             (rank_open),
    .rank_precharge_ready  (rank_precharge_ready),
    .rank_refresh_ready    (rank_refresh_ready),
    .activate_block        (activate_block),
    .column_block          (column_block),
    .read_precharge_gate   (read_precharge_gate),
    .write_precharge_gate  (write_precharge_gate),
    .prediction_valid      (prediction_valid),
    .prediction_bank       (prediction_bank),
    .prediction_keep       (prediction_keep),
    .drain                 (drain),
    .drain_ended           (drain_ended),
    .now                   (now),
    .starve_stamp          (starve_stamp),
    .drain_stamp           (drain_stamp)
  );

  dfi_command u_dfi_command (
    .clock                 (clock),
    .mclk_reset            (mclk_reset),
    .command_valid         (command_valid),
    .command_activate      (command_activate),
    .command_precharge     (command_precharge),
    .command_precharge_all (command_precharge_all),
    .command_refresh       (command_refresh),
    .command_read          (command_read),
    .command_write         (command_write),
    .command_bank          (command_bank),
    .command_row           (command_row),
    .command_column        (command_column),
    .command_tag           (read_picked_tag),
    .command_slot          (write_picked_slot),
    .dfi_address_p0        (dfi_address_p0),
    .dfi_address_p1        (dfi_address_p1),
    .dfi_cs_n_p0           (dfi_cs_n_p0),
    .dfi_cs_n_p1           (dfi_cs_n_p1),
    .write_issue           (write_issue),
    .write_issue_slot      (write_issue_slot),
    .read_issue            (read_issue),
    .read_issue_tag        (read_issue_tag),
    .read_entry_freed      (read_entry_freed)
  );

endmodule
