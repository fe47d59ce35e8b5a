module arrival_stage
  import hooghly_pkg::line_address_t;
  import hooghly_pkg::ROW_BITS;
  import hooghly_pkg::TAG_BITS;
  import hooghly_pkg::SLOT_BITS;
  import hooghly_pkg::WRITE_SEQUENCE_BITS;
#(
  parameter int DEPTH = 40,
  parameter int ENTRY_BITS = $clog2(DEPTH)
) (
  input  logic                            clock,
  input  logic                            queue_reset,
  input  logic                            scan_enable,

  // request fifo
  input  logic                            request_valid,
  input  logic                            request_write,
  input  line_address_t                   request_line,
  input  logic [TAG_BITS-1:0]             request_tag,
  input  logic [SLOT_BITS-1:0]            request_slot,
  output logic                            request_pop,

  input  logic [15:0]                     now,

  // bank table and predictor marks
  input  logic [63:0]                     bank_open,
  input  logic [ROW_BITS-1:0]             open_row [64],
  input  logic [63:0]                     keep_open,
  input  logic                            prediction_valid,
  input  logic [5:0]                      prediction_bank,
  input  logic                            prediction_keep,

  // command issued by the last pick
  input  logic                            command_valid,
  input  logic                            command_activate,
  input  logic                            command_precharge,
  input  logic                            command_rank_wide,
  input  logic                            command_read,
  input  logic                            command_write,
  input  logic [5:0]                      command_bank,
  input  logic [ROW_BITS-1:0]             command_row,

  // queue write
  output logic                            arrival_valid,
  output logic                            arrival_write,
  output line_address_t                   arrival_line,
  output logic [5:0]                      arrival_bank,
  output logic [TAG_BITS-1:0]             arrival_tag,
  output logic [SLOT_BITS-1:0]            arrival_slot,
  output logic [WRITE_SEQUENCE_BITS-1:0]  arrival_sequence,
  output logic [15:0]                     arrival_time,
  output logic                            arrival_bank_open,
  output logic                            arrival_row_hit,
  output logic                            arrival_predicted,
  output logic                            arrival_recent_bank,
  output logic                            arrival_recent_activate,
  output logic [7:0]                      write_count,

  // youngest older request to the same line, from the queues' match
  input  logic [DEPTH-1:0]                read_match_last,
  input  logic [DEPTH-1:0]                write_match_last,
  output logic                            arrival_dependency_valid,
  output logic [ENTRY_BITS:0]             arrival_dependency
);

  logic [WRITE_SEQUENCE_BITS-1:0] sequence_next;
  logic [7:0]                     read_count;
  logic                           read_space;
  logic                           read_taken;
  logic                           write_taken;
  logic                           read_freed;
  logic                           write_freed;
  logic                           write_space;
  logic                           same_bank;
  logic                           same_rank;
  logic                           table_open;
  logic                           table_hit;

  // counts include the request in this stage; a freed entry is counted one cycle late
  assign read_space = read_count < 8'(DEPTH);
  assign write_space = write_count < 8'(DEPTH);
  assign request_pop = request_valid & ~queue_reset & (request_write ? write_space : read_space);
  assign read_taken = request_pop & ~request_write;
  assign write_taken = request_pop & request_write;
  assign read_freed = command_valid & command_read;
  assign write_freed = command_valid & command_write;

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      read_count <= '0;
      write_count <= '0;
    end else begin
      read_count <= read_count + {7'd0, read_taken} - {7'd0, read_freed};
      write_count <= write_count + {7'd0, write_taken} - {7'd0, write_freed};
    end
  end

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      arrival_valid <= 1'b0;
      arrival_write <= 1'b0;
      sequence_next <= '0;
    end else begin
      arrival_valid <= request_pop;
      arrival_write <= request_write;
      if (request_pop & request_write) begin
        sequence_next <= sequence_next + 1'b1;
      end
    end
  end

  logic arrival_clock;

  clock_gate u_arrival_gate (
    .clock       (clock),
    .enable      (request_pop),
    .test_enable (scan_enable),
    .gated_clock (arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival_line <= request_line;
    arrival_tag <= request_tag;
    arrival_slot <= request_slot;
    arrival_sequence <= sequence_next;
    arrival_time <= now;
  end

  assign arrival_bank = {arrival_line.rank, arrival_line.bank_group, arrival_line.bank};

  // bank table lookup, bypassed by the command that updates the table at this edge
  assign same_bank = arrival_bank == command_bank;
  assign same_rank = arrival_line.rank == command_bank[5];
  assign table_open = bank_open[arrival_bank];
  assign table_hit = table_open & (open_row[arrival_bank] == arrival_line.row);
  assign arrival_recent_bank = command_valid & (same_bank | (command_rank_wide & same_rank));
  assign arrival_recent_activate = command_valid & command_activate & same_rank;

  always_comb begin
    arrival_bank_open = table_open;
    arrival_row_hit = table_hit;
    arrival_predicted = keep_open[arrival_bank];
    if (command_valid & command_activate & same_bank) begin
      arrival_bank_open = 1'b1;
      arrival_row_hit = command_row == arrival_line.row;
      arrival_predicted = 1'b0;
    end else if (command_valid & ((command_precharge & same_bank) | (command_rank_wide & same_rank))) begin
      arrival_bank_open = 1'b0;
      arrival_row_hit = 1'b0;
      arrival_predicted = 1'b0;
    end else if (prediction_valid & (prediction_bank == arrival_bank)) begin
      arrival_predicted = prediction_keep;
    end
  end

  // at most one entry holds the last-arrival flag of a line
  always_comb begin
    arrival_dependency = '0;
    for (int i = 0; i < DEPTH; i++) begin
      arrival_dependency = arrival_dependency | ({1'b0, ENTRY_BITS'(i)} & {(ENTRY_BITS + 1){read_match_last[i]}});
      arrival_dependency = arrival_dependency | ({1'b1, ENTRY_BITS'(i)} & {(ENTRY_BITS + 1){write_match_last[i]}});
    end
  end

  assign arrival_dependency_valid = |{read_match_last, write_match_last};

endmodule
