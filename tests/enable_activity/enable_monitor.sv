// Bound into the RTL modules that hold load-enabled registers. Each counter
// samples its enable at the rising edge of the registers' own clock, so a
// count is the number of edges at which the registers load. The value port
// carries one register of the group: a change of it after an edge with the
// enable low is counted as a miss, which shows an enable written wrong here.

`timescale 1ns/1ps

module enable_counter #(
  parameter string GROUP = "",
  parameter int MEMBERS = 1,
  parameter int BITS = 1
) (
  input logic                    clock,
  input logic                    reset,
  input logic [MEMBERS-1:0]      enable,
  input logic [MEMBERS*BITS-1:0] value
);

  longint cycles = 0;
  longint resets = 0;
  longint missed = 0;
  longint loads [MEMBERS];
  logic [MEMBERS*BITS-1:0] previous_value;
  logic [MEMBERS-1:0] previous_open;
  bit primed = 0;

  initial begin
    for (int i = 0; i < MEMBERS; i++) loads[i] = 0;
  end

  always @(posedge clock) begin
    cycles++;
    if (reset !== 1'b0) resets++;
    for (int i = 0; i < MEMBERS; i++) begin
      if (enable[i] === 1'b1) loads[i]++;
      if (primed && previous_open[i] !== 1'b1 && value[i*BITS +: BITS] !== previous_value[i*BITS +: BITS]) begin
        missed++;
      end
    end
    previous_value = value;
    for (int i = 0; i < MEMBERS; i++) previous_open[i] = (enable[i] !== 1'b0) || (reset !== 1'b0);
    primed = 1;
  end

  final begin
    string line;
    line = $sformatf("ENABLE_COUNT %m %s %0d %0d %0d %0d", GROUP, MEMBERS, cycles, resets, missed);
    for (int i = 0; i < MEMBERS; i++) line = {line, $sformatf(" %0d", loads[i])};
    $display("%s", line);
  end

endmodule

// one-hot decode of an index, used for the per-word enables of the arrays
function automatic logic [63:0] word_select(input logic load, input logic [5:0] index);
  return 64'(load) << index;
endfunction

module queue_core_monitor
  import hooghly_pkg::line_address_t;
#(
  parameter int DEPTH = 24
) (
  input logic                       clock,
  input logic                       queue_reset,
  input logic [DEPTH-1:0]           write_entry,
  input logic [DEPTH-1:0]           valid,
  input logic                       arrival_valid,
  input logic                       arrival_here,
  input logic [DEPTH-1:0]           line_match,
  input logic [DEPTH-1:0]           match_last,
  input logic                       command_valid,
  input logic                       command_activate,
  input logic                       command_precharge,
  input logic                       command_rank_wide,
  input logic [DEPTH-1:0]           same_bank,
  input logic [DEPTH-1:0]           same_rank,
  input logic [15:0]                starve_stamp,
  input logic [15:0]                arrived [DEPTH],
  input line_address_t              line [DEPTH],
  input logic [DEPTH-1:0]           bank_open,
  input logic [DEPTH-1:0]           last,
  input logic [DEPTH-1:0]           waited,
  input logic [DEPTH-1:0]           starved
);

  logic [DEPTH*$bits(line_address_t)-1:0] line_value;
  logic [DEPTH-1:0] bank_enable;
  logic [DEPTH-1:0] last_enable;
  logic [DEPTH-1:0] waited_enable;
  logic [DEPTH-1:0] starved_enable;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign line_value[i*$bits(line_address_t) +: $bits(line_address_t)] = line[i];
    assign starved_enable[i] = write_entry[i] | (valid[i] & (arrived[i] == starve_stamp));
  end

  assign bank_enable = write_entry | ({DEPTH{command_valid & (command_activate | command_precharge)}} & same_bank)
                     | ({DEPTH{command_valid & command_rank_wide}} & same_rank);
  assign last_enable = write_entry | ({DEPTH{arrival_valid}} & line_match);
  assign waited_enable = write_entry | ({DEPTH{arrival_valid & ~arrival_here}} & match_last);

  enable_counter #(.GROUP("entry"), .MEMBERS(DEPTH), .BITS($bits(line_address_t))) u_entry (
    .clock(clock), .reset(1'b0), .enable(write_entry), .value(line_value));
  enable_counter #(.GROUP("bank_open_row_hit"), .MEMBERS(DEPTH)) u_bank_open (
    .clock(clock), .reset(1'b0), .enable(bank_enable), .value(bank_open));
  enable_counter #(.GROUP("last"), .MEMBERS(DEPTH)) u_last (
    .clock(clock), .reset(1'b0), .enable(last_enable), .value(last));
  enable_counter #(.GROUP("waited"), .MEMBERS(DEPTH)) u_waited (
    .clock(clock), .reset(1'b0), .enable(waited_enable), .value(waited));
  enable_counter #(.GROUP("starved"), .MEMBERS(DEPTH)) u_starved (
    .clock(clock), .reset(1'b0), .enable(starved_enable), .value(starved));

endmodule

module age_matrix_monitor #(
  parameter int DEPTH = 24
) (
  input logic             clock,
  input logic [DEPTH-1:0] write_entry,
  input logic [DEPTH-1:0] older [DEPTH]
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  logic [PAIRS-1:0] pair_enable;
  logic [PAIRS-1:0] pair_value;

  // pairs in the order of the RTL's generate loops, a outer, b inner
  for (genvar a = 0; a < DEPTH; a++) begin : g_row
    for (genvar b = a + 1; b < DEPTH; b++) begin : g_column
      localparam int PAIR = a * DEPTH - a * (a + 1) / 2 + (b - a - 1);
      assign pair_enable[PAIR] = write_entry[a] | write_entry[b];
      assign pair_value[PAIR] = older[b][a];
    end
  end

  enable_counter #(.GROUP("order"), .MEMBERS(PAIRS)) u_order (
    .clock(clock), .reset(1'b0), .enable(pair_enable), .value(pair_value));

endmodule

module read_queue_monitor #(
  parameter int DEPTH = 24
) (
  input logic             clock,
  input logic [DEPTH-1:0] write_entry,
  input logic [DEPTH-1:0] entry_valid,
  input logic [5:0]       entry_bank [DEPTH],
  input logic [15:0]      entry_time [DEPTH],
  input logic             command_valid,
  input logic             command_activate,
  input logic             command_precharge,
  input logic             command_rank_wide,
  input logic [5:0]       command_bank,
  input logic             prediction_valid,
  input logic [5:0]       prediction_bank,
  input logic [15:0]      drain_stamp,
  input logic [DEPTH-1:0] predicted,
  input logic [DEPTH-1:0] aged
);

  logic [DEPTH-1:0] predicted_enable;
  logic [DEPTH-1:0] aged_enable;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic closed;
    assign closed = command_valid & (((command_activate | command_precharge) & (entry_bank[i] == command_bank))
                                     | (command_rank_wide & (entry_bank[i][5] == command_bank[5])));
    assign predicted_enable[i] = write_entry[i] | closed | (prediction_valid & (entry_bank[i] == prediction_bank));
    assign aged_enable[i] = write_entry[i] | (entry_valid[i] & (entry_time[i] == drain_stamp));
  end

  enable_counter #(.GROUP("predicted"), .MEMBERS(DEPTH)) u_predicted (
    .clock(clock), .reset(1'b0), .enable(predicted_enable), .value(predicted));
  enable_counter #(.GROUP("aged"), .MEMBERS(DEPTH)) u_aged (
    .clock(clock), .reset(1'b0), .enable(aged_enable), .value(aged));

endmodule

module write_queue_monitor #(
  parameter int DEPTH = 24
) (
  input logic             clock,
  input logic [DEPTH-1:0] write_entry,
  input logic [DEPTH-1:0] entry_valid,
  input logic [DEPTH-1:0] data_passed,
  input logic [DEPTH-1:0] data_ready
);

  enable_counter #(.GROUP("data_ready"), .MEMBERS(DEPTH)) u_data_ready (
    .clock(clock), .reset(1'b0), .enable(write_entry | (entry_valid & data_passed)), .value(data_ready));

endmodule

module bank_state_monitor
  import hooghly_pkg::ROW_BITS;
(
  input logic                clock,
  input logic                mclk_reset,
  input logic                command_valid,
  input logic                command_activate,
  input logic                command_precharge,
  input logic                command_precharge_all,
  input logic                command_refresh,
  input logic                command_read,
  input logic                command_write,
  input logic [5:0]          command_bank,
  input logic [ROW_BITS-1:0] open_row [64],
  input logic [63:0]         bank_open,
  input logic [15:0]         refresh_timer [2],
  input logic [1:0]          window_pointer [2]
);

  logic        bank_command;
  logic [63:0] rank_selected;
  logic [1:0]  this_rank;
  logic [1:0]  refresh_enable;
  logic [64*ROW_BITS-1:0] open_row_value;

  assign bank_command = command_valid & (command_activate | command_precharge | command_read | command_write);
  assign this_rank = command_bank[5] ? 2'b10 : 2'b01;
  assign rank_selected = {{32{this_rank[1]}}, {32{this_rank[0]}}} & {64{command_valid & (command_precharge_all | command_refresh)}};

  for (genvar b = 0; b < 64; b++) begin : g_bank
    assign open_row_value[b*ROW_BITS +: ROW_BITS] = open_row[b];
  end

  for (genvar r = 0; r < 2; r++) begin : g_rank
    assign refresh_enable[r] = (command_valid & command_refresh & this_rank[r]) | (refresh_timer[r] != 16'd0);
  end

  enable_counter #(.GROUP("open_row"), .MEMBERS(64), .BITS(ROW_BITS)) u_open_row (
    .clock(clock), .reset(1'b0), .enable(word_select(bank_command & command_activate, command_bank)),
    .value(open_row_value));
  enable_counter #(.GROUP("bank_open"), .MEMBERS(64)) u_bank_open (
    .clock(clock), .reset(mclk_reset),
    .enable(word_select(bank_command & (command_activate | command_precharge), command_bank) | rank_selected),
    .value(bank_open));
  enable_counter #(.GROUP("refresh_timer"), .MEMBERS(2), .BITS(16)) u_refresh_timer (
    .clock(clock), .reset(mclk_reset), .enable(refresh_enable), .value({refresh_timer[1], refresh_timer[0]}));
  enable_counter #(.GROUP("window_pointer"), .MEMBERS(2), .BITS(2)) u_window_pointer (
    .clock(clock), .reset(mclk_reset), .enable(this_rank & {2{command_valid & command_activate}}),
    .value({window_pointer[1], window_pointer[0]}));

endmodule

module row_predictor_monitor (
  input logic        clock,
  input logic        mclk_reset,
  input logic        command_valid,
  input logic        command_activate,
  input logic        command_precharge,
  input logic        command_rank_wide,
  input logic        command_read,
  input logic        command_write,
  input logic [5:0]  command_bank,
  input logic        prediction_valid,
  input logic [5:0]  prediction_bank,
  input logic        clearing,
  input logic [5:0]  row_hash [64],
  input logic [63:0] active,
  input logic [63:0] accessed,
  input logic [63:0] keep_open,
  input logic [8:0]  clear_count
);

  logic [63:0] selected;
  logic [63:0] rank_selected;
  logic [63:0] closing;
  logic [64*6-1:0] row_hash_value;

  for (genvar b = 0; b < 64; b++) begin : g_bank
    assign row_hash_value[b*6 +: 6] = row_hash[b];
  end

  assign selected = word_select(command_valid, command_bank);
  assign rank_selected = command_bank[5] ? {{32{command_valid & command_rank_wide}}, 32'd0}
                                         : {32'd0, {32{command_valid & command_rank_wide}}};
  assign closing = (selected & {64{command_precharge}}) | rank_selected;

  enable_counter #(.GROUP("row_hash"), .MEMBERS(64), .BITS(6)) u_row_hash (
    .clock(clock), .reset(1'b0), .enable(selected & {64{command_activate}}), .value(row_hash_value));
  enable_counter #(.GROUP("active"), .MEMBERS(64)) u_active (
    .clock(clock), .reset(mclk_reset), .enable((selected & {64{command_activate}}) | closing), .value(active));
  enable_counter #(.GROUP("accessed_reused"), .MEMBERS(64)) u_accessed (
    .clock(clock), .reset(mclk_reset),
    .enable((selected & {64{command_activate}}) | (selected & {64{command_read | command_write}} & ~closing)),
    .value(accessed));
  enable_counter #(.GROUP("keep_open"), .MEMBERS(64)) u_keep_open (
    .clock(clock), .reset(mclk_reset),
    .enable((selected & {64{command_activate | command_precharge}}) | rank_selected
            | word_select(prediction_valid, prediction_bank)),
    .value(keep_open));
  enable_counter #(.GROUP("clear_count"), .BITS(9)) u_clear_count (
    .clock(clock), .reset(mclk_reset), .enable(clearing), .value(clear_count));

endmodule

module scheduler_monitor (
  input logic        clock,
  input logic        mclk_reset,
  input logic        queue_reset,
  input logic        command_valid,
  input logic        command_activate,
  input logic        command_precharge,
  input logic        command_precharge_all,
  input logic        command_refresh,
  input logic        command_rank_wide,
  input logic        command_read,
  input logic        command_write,
  input logic [5:0]  command_bank,
  input logic        previous_valid,
  input logic        previous_rank_wide,
  input logic [5:0]  previous_bank,
  input logic        arrival_valid,
  input logic        arrival_write,
  input logic        arrival_row_hit,
  input logic [5:0]  arrival_bank,
  input logic        prediction_valid,
  input logic [5:0]  prediction_bank,
  input logic        prediction_keep,
  input logic [63:0] bank_open,
  input logic [63:0] row_fresh,
  input logic [63:0] fresh_write,
  input logic [63:0] read_row_wanted,
  input logic [63:0] write_row_wanted,
  input logic [63:0] close_pending,
  input logic        init_complete,
  input logic [15:0] refresh_interval [2],
  input logic [2:0]  refresh_owed [2],
  input logic [1:0]  initial_precharge,
  input logic        guard_done,
  input logic [8:0]  guard_count,
  input logic        drain,
  input logic        drain_hold,
  input logic        drain_idle,
  input logic [7:0]  drain_count,
  input logic        drain_start,
  input logic        drain_end,
  input logic        drain_restart,
  input logic        drain_watermark,
  input logic        dependency_pending,
  input logic        read_pending
);

  logic [63:0] in_rank;
  logic [63:0] opened;
  logic [63:0] ended;
  logic [63:0] arrival_here;
  logic [63:0] previous_here;
  logic [63:0] previous_rank_here;
  logic [63:0] cancelled;
  logic [63:0] decided;
  logic [1:0]  rank;
  logic [1:0]  refreshed;
  logic [1:0]  interval_end;
  logic [1:0]  owed_enable;

  assign in_rank = command_bank[5] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign opened = word_select(command_valid & command_activate, command_bank);
  assign ended = word_select(command_valid & (command_read | command_write | command_precharge), command_bank)
               | (in_rank & {64{command_valid & command_rank_wide}});
  assign arrival_here = word_select(arrival_valid & arrival_row_hit, arrival_bank);
  assign previous_here = word_select(previous_valid & ~previous_rank_wide, previous_bank);
  assign previous_rank_here = (previous_bank[5] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
                            & {64{previous_valid & previous_rank_wide}};
  assign cancelled = word_select(command_valid & (command_activate | command_precharge), command_bank)
                   | (in_rank & {64{command_valid & command_rank_wide}}) | arrival_here;
  assign decided = word_select(prediction_valid & ~prediction_keep, prediction_bank)
                 & ~read_row_wanted & ~write_row_wanted & bank_open & ~row_fresh;

  assign rank = command_bank[5] ? 2'b10 : 2'b01;
  for (genvar r = 0; r < 2; r++) begin : g_rank
    assign refreshed[r] = command_valid & command_refresh & rank[r];
    assign interval_end[r] = refresh_interval[r] == 16'd0;
    assign owed_enable[r] = (init_complete & interval_end[r] & ~refreshed[r] & (refresh_owed[r] != 3'd7))
                          | (refreshed[r] & ~(init_complete & interval_end[r]));
  end

  enable_counter #(.GROUP("fresh_write_promoted"), .MEMBERS(64)) u_fresh (
    .clock(clock), .reset(queue_reset), .enable(opened), .value(fresh_write));
  enable_counter #(.GROUP("row_fresh"), .MEMBERS(64)) u_row_fresh (
    .clock(clock), .reset(queue_reset), .enable(opened | ended), .value(row_fresh));
  enable_counter #(.GROUP("read_row_wanted"), .MEMBERS(64)) u_read_wanted (
    .clock(clock), .reset(queue_reset), .enable((arrival_here & {64{~arrival_write}}) | previous_here | previous_rank_here),
    .value(read_row_wanted));
  enable_counter #(.GROUP("write_row_wanted"), .MEMBERS(64)) u_write_wanted (
    .clock(clock), .reset(queue_reset), .enable((arrival_here & {64{arrival_write}}) | previous_here | previous_rank_here),
    .value(write_row_wanted));
  enable_counter #(.GROUP("close_pending"), .MEMBERS(64)) u_close (
    .clock(clock), .reset(mclk_reset), .enable(cancelled | decided), .value(close_pending));
  enable_counter #(.GROUP("refresh_interval"), .BITS(32)) u_interval (
    .clock(clock), .reset(mclk_reset), .enable(init_complete), .value({refresh_interval[1], refresh_interval[0]}));
  enable_counter #(.GROUP("refresh_owed"), .MEMBERS(2), .BITS(3)) u_owed (
    .clock(clock), .reset(mclk_reset), .enable(owed_enable), .value({refresh_owed[1], refresh_owed[0]}));
  enable_counter #(.GROUP("initial_precharge"), .MEMBERS(2)) u_initial (
    .clock(clock), .reset(mclk_reset), .enable(rank & {2{command_valid & command_precharge_all}}),
    .value(initial_precharge));
  enable_counter #(.GROUP("guard_count"), .BITS(9)) u_guard (
    .clock(clock), .reset(queue_reset), .enable(~guard_done), .value(guard_count));
  enable_counter #(.GROUP("drain"), .BITS(1)) u_drain (
    .clock(clock), .reset(queue_reset), .enable(drain ? (drain_end & ~drain_restart) : drain_start), .value(drain));
  enable_counter #(.GROUP("drain_hold"), .BITS(1)) u_drain_hold (
    .clock(clock), .reset(queue_reset), .enable(drain ? drain_end : ((command_valid & command_read) | ~read_pending)),
    .value(drain_hold));
  enable_counter #(.GROUP("drain_idle"), .BITS(1)) u_drain_idle (
    .clock(clock), .reset(queue_reset),
    .enable(drain ? ((drain_end & drain_restart) | (~drain_end & drain_idle & (dependency_pending | drain_watermark)))
                  : drain_start),
    .value(drain_idle));
  enable_counter #(.GROUP("drain_count"), .BITS(8)) u_drain_count (
    .clock(clock), .reset(queue_reset),
    .enable(drain ? ((drain_end & drain_restart) | (command_valid & command_write & (drain_count != 8'hff)))
                  : drain_start),
    .value(drain_count));

endmodule

module apb_registers_monitor
  import hooghly_pkg::settings_t;
(
  input logic      mclk,
  input logic      mclk_reset,
  input logic      apply_load,
  input settings_t settings,
  input logic      pclk,
  input logic      pclk_reset,
  input logic      register_write,
  input settings_t programmed_q
);

  enable_counter #(.GROUP("settings"), .BITS($bits(settings_t))) u_settings (
    .clock(mclk), .reset(mclk_reset), .enable(apply_load), .value(settings));
  enable_counter #(.GROUP("programmed"), .BITS($bits(settings_t))) u_programmed (
    .clock(pclk), .reset(pclk_reset), .enable(register_write), .value(programmed_q));

endmodule

module arrival_stage_monitor
  import hooghly_pkg::line_address_t;
(
  input logic          clock,
  input logic          queue_reset,
  input logic          request_pop,
  input logic          request_write,
  input line_address_t arrival_line,
  input logic [6:0]    sequence_next
);

  enable_counter #(.GROUP("arrival"), .BITS($bits(line_address_t))) u_arrival (
    .clock(clock), .reset(1'b0), .enable(request_pop), .value(arrival_line));
  enable_counter #(.GROUP("sequence_next"), .BITS(7)) u_sequence (
    .clock(clock), .reset(queue_reset), .enable(request_pop & request_write), .value(sequence_next));

endmodule

module async_fifo_monitor #(
  parameter int WIDTH = 8,
  parameter int ADDRESS_BITS = 3
) (
  input logic                    write_clock,
  input logic                    write_reset,
  input logic                    write_accept,
  input logic [ADDRESS_BITS:0]   write_pointer_q,
  input logic [WIDTH-1:0]        memory [1 << ADDRESS_BITS],
  input logic                    read_clock,
  input logic                    read_reset,
  input logic                    read_load,
  input logic                    read_pop,
  input logic [ADDRESS_BITS:0]   read_pointer_q,
  input logic [WIDTH-1:0]        read_data,
  input logic                    read_valid
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [DEPTH*WIDTH-1:0] memory_value;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign memory_value[i*WIDTH +: WIDTH] = memory[i];
  end

  enable_counter #(.GROUP("memory"), .MEMBERS(DEPTH), .BITS(WIDTH)) u_memory (
    .clock(write_clock), .reset(1'b0),
    .enable(DEPTH'(word_select(write_accept, 6'(write_pointer_q[ADDRESS_BITS-1:0])))), .value(memory_value));
  enable_counter #(.GROUP("write_pointer"), .BITS(ADDRESS_BITS + 1)) u_write_pointer (
    .clock(write_clock), .reset(write_reset), .enable(write_accept), .value(write_pointer_q));
  enable_counter #(.GROUP("read_data"), .BITS(WIDTH)) u_read_data (
    .clock(read_clock), .reset(read_reset), .enable(read_load), .value(read_data));
  enable_counter #(.GROUP("read_pointer"), .BITS(ADDRESS_BITS + 1)) u_read_pointer (
    .clock(read_clock), .reset(read_reset), .enable(read_load), .value(read_pointer_q));
  enable_counter #(.GROUP("read_valid")) u_read_valid (
    .clock(read_clock), .reset(read_reset), .enable(read_load | read_pop), .value(read_valid));

endmodule

module count_crossing_monitor #(
  parameter int WIDTH = 7
) (
  input logic             source_clock,
  input logic             source_reset,
  input logic             increment,
  input logic [WIDTH-1:0] source_count_q
);

  enable_counter #(.GROUP("source_count"), .BITS(WIDTH)) u_count (
    .clock(source_clock), .reset(source_reset), .enable(increment), .value(source_count_q));

endmodule

module issue_delay_monitor #(
  parameter int DEPTH_BITS = 4
) (
  input logic                clock,
  input logic                reset,
  input logic                issue,
  input logic                fire,
  input logic [DEPTH_BITS:0] write_pointer_q,
  input logic [DEPTH_BITS:0] read_pointer_q,
  input logic [7:0]          due_time_q [1 << DEPTH_BITS]
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [DEPTH*8-1:0] due_time_value;

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    assign due_time_value[i*8 +: 8] = due_time_q[i];
  end

  enable_counter #(.GROUP("due_time"), .MEMBERS(DEPTH), .BITS(8)) u_due_time (
    .clock(clock), .reset(1'b0), .enable(DEPTH'(word_select(issue, 6'(write_pointer_q[DEPTH_BITS-1:0])))),
    .value(due_time_value));
  enable_counter #(.GROUP("write_pointer"), .BITS(DEPTH_BITS + 1)) u_write_pointer (
    .clock(clock), .reset(reset), .enable(issue), .value(write_pointer_q));
  enable_counter #(.GROUP("read_pointer"), .BITS(DEPTH_BITS + 1)) u_read_pointer (
    .clock(clock), .reset(reset), .enable(fire), .value(read_pointer_q));

endmodule

module read_buffer_monitor (
  input logic       write_clock,
  input logic       tag_write,
  input logic [5:0] tag_write_line,
  input logic [9:0] tag_q [64]
);

  logic [64*10-1:0] tag_value;

  for (genvar i = 0; i < 64; i++) begin : g_line
    assign tag_value[i*10 +: 10] = tag_q[i];
  end

  enable_counter #(.GROUP("tag"), .MEMBERS(64), .BITS(10)) u_tag (
    .clock(write_clock), .reset(1'b0), .enable(word_select(tag_write, tag_write_line)), .value(tag_value));

endmodule

module dfi_read_data_monitor (
  input logic         clock,
  input logic         traffic_reset,
  input logic         read_issue,
  input logic         claim,
  input logic [1:0]   slice_q,
  input logic [6:0]   reserve_pointer_q,
  input logic [6:0]   capture_pointer_q,
  input logic         dfi_rddata_valid,
  input logic [159:0] buffer_write_slice
);

  enable_counter #(.GROUP("reserve_pointer"), .BITS(7)) u_reserve (
    .clock(clock), .reset(traffic_reset), .enable(read_issue), .value(reserve_pointer_q));
  enable_counter #(.GROUP("capture_pointer"), .BITS(7)) u_capture (
    .clock(clock), .reset(traffic_reset), .enable(claim & (slice_q == 2'd3)), .value(capture_pointer_q));
  enable_counter #(.GROUP("slice"), .BITS(2)) u_slice (
    .clock(clock), .reset(traffic_reset), .enable(claim), .value(slice_q));

  // loaded every cycle from the DFI, so the count is of the cycles that carry data
  enable_counter #(.GROUP("read_slice_staging"), .BITS(160)) u_staging (
    .clock(clock), .reset(1'b0), .enable(1'b1), .value(buffer_write_slice));
  enable_counter #(.GROUP("read_slice_valid")) u_staging_valid (
    .clock(clock), .reset(1'b0), .enable(dfi_rddata_valid), .value(1'b0));

endmodule

module dfi_write_data_monitor (
  input logic         clock,
  input logic         reset,
  input logic         write_issue,
  input logic         due,
  input logic [6:1]   stage_q,
  input logic [3:0]   slot_write_pointer_q,
  input logic [3:0]   slot_read_pointer_q,
  input logic [5:0]   slot_q [16],
  input logic [159:0] dfi_wrdata,
  input logic [5:0]   release_slot,
  input logic [5:0]   buffer_read_slot
);

  logic [16*6-1:0] slot_value;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    assign slot_value[i*6 +: 6] = slot_q[i];
  end

  enable_counter #(.GROUP("slot"), .MEMBERS(16), .BITS(6)) u_slot (
    .clock(clock), .reset(1'b0), .enable(16'(word_select(write_issue, 6'(slot_write_pointer_q)))), .value(slot_value));
  enable_counter #(.GROUP("slot_write_pointer"), .BITS(4)) u_slot_write (
    .clock(clock), .reset(reset), .enable(write_issue), .value(slot_write_pointer_q));
  enable_counter #(.GROUP("slot_read"), .BITS(10)) u_slot_read (
    .clock(clock), .reset(reset), .enable(due), .value({slot_read_pointer_q, buffer_read_slot}));
  enable_counter #(.GROUP("wrdata"), .BITS(160)) u_wrdata (
    .clock(clock), .reset(reset), .enable(|stage_q[6:3]), .value(dfi_wrdata));
  enable_counter #(.GROUP("release_slot"), .BITS(6)) u_release_slot (
    .clock(clock), .reset(reset), .enable(stage_q[4]), .value(release_slot));

endmodule

module read_return_monitor (
  input logic         clock,
  input logic         reset,
  input logic         launch,
  input logic         beat_q,
  input logic [3:1]   stage_q,
  input logic [6:0]   line_pointer_q,
  input logic [5:0]   buffer_read_line,
  input logic [319:0] mesh_rret_data
);

  enable_counter #(.GROUP("rret"), .BITS(320)) u_rret (
    .clock(clock), .reset(reset), .enable(stage_q[3]), .value(mesh_rret_data));
  enable_counter #(.GROUP("line_pointer"), .BITS(7)) u_line_pointer (
    .clock(clock), .reset(reset), .enable(launch & beat_q), .value(line_pointer_q));
  enable_counter #(.GROUP("beat_read_line"), .BITS(7)) u_beat (
    .clock(clock), .reset(reset), .enable(launch), .value({beat_q, buffer_read_line}));

endmodule

module request_ingress_monitor (
  input logic         clock,
  input logic         reset,
  input logic         allocate,
  input logic         release_valid,
  input logic         accept_beat,
  input logic         beat_q,
  input logic         read_freed_new,
  input logic         mesh_wdata_valid,
  input logic [6:0]   free_write_pointer_q,
  input logic [6:0]   free_read_pointer_q,
  input logic [6:0]   awaiting_write_pointer_q,
  input logic [6:0]   awaiting_read_pointer_q,
  input logic [6:0]   read_freed_seen_q,
  input logic [5:0]   buffer_write_slot,
  input logic [5:0]   free_slot_q [64],
  input logic [5:0]   awaiting_slot_q [64],
  input logic [319:0] buffer_write_beat
);

  logic [64*6-1:0] free_value;
  logic [64*6-1:0] awaiting_value;

  for (genvar i = 0; i < 64; i++) begin : g_slot
    assign free_value[i*6 +: 6] = free_slot_q[i];
    assign awaiting_value[i*6 +: 6] = awaiting_slot_q[i];
  end

  enable_counter #(.GROUP("free_slot"), .MEMBERS(64), .BITS(6)) u_free (
    .clock(clock), .reset(reset), .enable(word_select(release_valid, free_write_pointer_q[5:0])), .value(free_value));
  enable_counter #(.GROUP("awaiting_slot"), .MEMBERS(64), .BITS(6)) u_awaiting (
    .clock(clock), .reset(1'b0), .enable(word_select(allocate, awaiting_write_pointer_q[5:0])),
    .value(awaiting_value));
  enable_counter #(.GROUP("free_write_pointer"), .BITS(7)) u_free_write (
    .clock(clock), .reset(reset), .enable(release_valid), .value(free_write_pointer_q));
  enable_counter #(.GROUP("allocate_pointers"), .BITS(14)) u_allocate (
    .clock(clock), .reset(reset), .enable(allocate), .value({awaiting_write_pointer_q, free_read_pointer_q}));
  enable_counter #(.GROUP("awaiting_read_pointer"), .BITS(7)) u_awaiting_read (
    .clock(clock), .reset(reset), .enable(accept_beat & beat_q), .value(awaiting_read_pointer_q));
  enable_counter #(.GROUP("beat_write_slot"), .BITS(7)) u_beat (
    .clock(clock), .reset(reset), .enable(accept_beat), .value({beat_q, buffer_write_slot}));
  enable_counter #(.GROUP("read_freed_seen"), .BITS(7)) u_freed (
    .clock(clock), .reset(reset), .enable(read_freed_new), .value(read_freed_seen_q));

  // loaded every cycle from the mesh, so the count is of the cycles that carry a beat
  enable_counter #(.GROUP("write_beat_staging"), .BITS(320)) u_staging (
    .clock(clock), .reset(1'b0), .enable(1'b1), .value(buffer_write_beat));
  enable_counter #(.GROUP("write_beat_valid")) u_staging_valid (
    .clock(clock), .reset(1'b0), .enable(mesh_wdata_valid), .value(1'b0));

endmodule

bind queue_core queue_core_monitor #(.DEPTH(DEPTH)) u_enable_monitor (
  .clock(clock), .queue_reset(queue_reset), .write_entry(write_entry), .valid(valid), .arrival_valid(arrival_valid),
  .arrival_here(arrival_here), .line_match(line_match), .match_last(match_last), .command_valid(command_valid),
  .command_activate(command_activate), .command_precharge(command_precharge), .command_rank_wide(command_rank_wide),
  .same_bank(same_bank), .same_rank(same_rank), .starve_stamp(starve_stamp), .arrived(arrived), .line(line),
  .bank_open(bank_open), .last(last), .waited(waited), .starved(starved));

bind age_matrix age_matrix_monitor #(.DEPTH(DEPTH)) u_enable_monitor (
  .clock(clock), .write_entry(write_entry), .older(older));

bind read_queue read_queue_monitor #(.DEPTH(DEPTH)) u_enable_monitor (
  .clock(clock), .write_entry(write_entry), .entry_valid(entry_valid), .entry_bank(entry_bank),
  .entry_time(entry_time), .command_valid(command_valid), .command_activate(command_activate),
  .command_precharge(command_precharge), .command_rank_wide(command_rank_wide), .command_bank(command_bank),
  .prediction_valid(prediction_valid), .prediction_bank(prediction_bank), .drain_stamp(drain_stamp),
  .predicted(predicted), .aged(aged));

bind write_queue write_queue_monitor #(.DEPTH(DEPTH)) u_enable_monitor (
  .clock(clock), .write_entry(write_entry), .entry_valid(entry_valid), .data_passed(data_passed),
  .data_ready(data_ready));

bind bank_state bank_state_monitor u_enable_monitor (
  .clock(clock), .mclk_reset(mclk_reset), .command_valid(command_valid), .command_activate(command_activate),
  .command_precharge(command_precharge), .command_precharge_all(command_precharge_all),
  .command_refresh(command_refresh), .command_read(command_read), .command_write(command_write),
  .command_bank(command_bank), .open_row(open_row), .bank_open(bank_open), .refresh_timer(refresh_timer),
  .window_pointer(window_pointer));

bind row_predictor row_predictor_monitor u_enable_monitor (
  .clock(clock), .mclk_reset(mclk_reset), .command_valid(command_valid), .command_activate(command_activate),
  .command_precharge(command_precharge), .command_rank_wide(command_rank_wide), .command_read(command_read),
  .command_write(command_write), .command_bank(command_bank), .prediction_valid(prediction_valid),
  .prediction_bank(prediction_bank), .clearing(clearing), .row_hash(row_hash), .active(active),
  .accessed(accessed), .keep_open(keep_open), .clear_count(clear_count));

bind scheduler scheduler_monitor u_enable_monitor (
  .clock(clock), .mclk_reset(mclk_reset), .queue_reset(queue_reset), .command_valid(command_valid),
  .command_activate(command_activate), .command_precharge(command_precharge),
  .command_precharge_all(command_precharge_all), .command_refresh(command_refresh),
  .command_rank_wide(command_rank_wide), .command_read(command_read), .command_write(command_write),
  .command_bank(command_bank), .previous_valid(previous_valid), .previous_rank_wide(previous_rank_wide),
  .previous_bank(previous_bank), .arrival_valid(arrival_valid), .arrival_write(arrival_write),
  .arrival_row_hit(arrival_row_hit), .arrival_bank(arrival_bank), .prediction_valid(prediction_valid),
  .prediction_bank(prediction_bank), .prediction_keep(prediction_keep), .bank_open(bank_open),
  .row_fresh(row_fresh), .fresh_write(fresh_write), .read_row_wanted(read_row_wanted),
  .write_row_wanted(write_row_wanted), .close_pending(close_pending), .init_complete(init_complete),
  .refresh_interval(refresh_interval), .refresh_owed(refresh_owed), .initial_precharge(initial_precharge),
  .guard_done(guard_done), .guard_count(guard_count), .drain(drain), .drain_hold(drain_hold),
  .drain_idle(drain_idle), .drain_count(drain_count), .drain_start(drain_start), .drain_end(drain_end),
  .drain_restart(drain_restart), .drain_watermark(drain_watermark), .dependency_pending(dependency_pending),
  .read_pending(read_pending));

bind apb_registers apb_registers_monitor u_enable_monitor (
  .mclk(mclk), .mclk_reset(mclk_reset), .apply_load(apply_load), .settings(settings), .pclk(pclk),
  .pclk_reset(pclk_reset), .register_write(register_write), .programmed_q(programmed_q));

bind arrival_stage arrival_stage_monitor u_enable_monitor (
  .clock(clock), .queue_reset(queue_reset), .request_pop(request_pop), .request_write(request_write),
  .arrival_line(arrival_line), .sequence_next(sequence_next));

bind async_fifo async_fifo_monitor #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) u_enable_monitor (
  .write_clock(write_clock), .write_reset(write_reset), .write_accept(write_accept),
  .write_pointer_q(write_pointer_q), .memory(memory), .read_clock(read_clock), .read_reset(read_reset),
  .read_load(read_load), .read_pop(read_pop), .read_pointer_q(read_pointer_q), .read_data(read_data),
  .read_valid(read_valid));

bind count_crossing count_crossing_monitor #(.WIDTH(WIDTH)) u_enable_monitor (
  .source_clock(source_clock), .source_reset(source_reset), .increment(increment),
  .source_count_q(source_count_q));

bind issue_delay issue_delay_monitor #(.DEPTH_BITS(DEPTH_BITS)) u_enable_monitor (
  .clock(clock), .reset(reset), .issue(issue), .fire(fire), .write_pointer_q(write_pointer_q),
  .read_pointer_q(read_pointer_q), .due_time_q(due_time_q));

bind read_buffer read_buffer_monitor u_enable_monitor (
  .write_clock(write_clock), .tag_write(tag_write), .tag_write_line(tag_write_line), .tag_q(tag_q));

bind dfi_read_data dfi_read_data_monitor u_enable_monitor (
  .clock(clock), .traffic_reset(traffic_reset), .read_issue(read_issue), .claim(claim), .slice_q(slice_q),
  .reserve_pointer_q(reserve_pointer_q), .capture_pointer_q(capture_pointer_q),
  .dfi_rddata_valid(dfi_rddata_valid), .buffer_write_slice(buffer_write_slice));

bind dfi_write_data dfi_write_data_monitor u_enable_monitor (
  .clock(clock), .reset(reset), .write_issue(write_issue), .due(due), .stage_q(stage_q),
  .slot_write_pointer_q(slot_write_pointer_q), .slot_read_pointer_q(slot_read_pointer_q), .slot_q(slot_q),
  .dfi_wrdata(dfi_wrdata), .release_slot(release_slot), .buffer_read_slot(buffer_read_slot));

bind read_return read_return_monitor u_enable_monitor (
  .clock(clock), .reset(reset), .launch(launch), .beat_q(beat_q), .stage_q(stage_q),
  .line_pointer_q(line_pointer_q), .buffer_read_line(buffer_read_line), .mesh_rret_data(mesh_rret_data));

bind request_ingress request_ingress_monitor u_enable_monitor (
  .clock(clock), .reset(reset), .allocate(allocate), .release_valid(release_valid), .accept_beat(accept_beat),
  .beat_q(beat_q), .read_freed_new(read_freed_new), .mesh_wdata_valid(mesh_wdata_valid),
  .free_write_pointer_q(free_write_pointer_q), .free_read_pointer_q(free_read_pointer_q),
  .awaiting_write_pointer_q(awaiting_write_pointer_q), .awaiting_read_pointer_q(awaiting_read_pointer_q),
  .read_freed_seen_q(read_freed_seen_q), .buffer_write_slot(buffer_write_slot), .free_slot_q(free_slot_q),
  .awaiting_slot_q(awaiting_slot_q), .buffer_write_beat(buffer_write_beat));
