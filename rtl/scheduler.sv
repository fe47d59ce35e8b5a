module scheduler
  import hooghly_pkg::settings_t;
  import hooghly_pkg::SETTINGS_RESET;
  import hooghly_pkg::ROW_BITS;
  import hooghly_pkg::COLUMN_BITS;
  import hooghly_pkg::GUARD_CYCLES;
(
  input  logic                    clock,
  input  logic                    mclk_reset,
  input  logic                    queue_reset,
  // the settings bundle also carries fields used by other units
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t               settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    dfi_init_complete,
  output logic                    traffic_ready,

  // oldest ready entry offered by each queue
  input  logic                    read_offer,
  input  logic                    read_offer_column,
  input  logic                    read_offer_activate,
  input  logic [5:0]              read_offer_bank,
  input  logic                    write_offer,
  input  logic                    write_offer_column,
  input  logic                    write_offer_activate,
  input  logic [5:0]              write_offer_bank,
  output logic                    read_select,
  output logic                    write_select,

  // entries picked in the last cycle
  input  logic [ROW_BITS-1:0]     read_picked_row,
  input  logic [COLUMN_BITS-1:0]  read_picked_column,
  input  logic                    read_picked_promoted,
  input  logic [ROW_BITS-1:0]     write_picked_row,
  input  logic [COLUMN_BITS-1:0]  write_picked_column,

  // issued command, one cycle after the pick
  output logic                    command_valid,
  output logic                    command_activate,
  output logic                    command_precharge,
  output logic                    command_precharge_all,
  output logic                    command_refresh,
  output logic                    command_rank_wide,
  output logic                    command_read,
  output logic                    command_write,
  output logic [5:0]              command_bank,
  output logic [ROW_BITS-1:0]     command_row,
  output logic [COLUMN_BITS-1:0]  command_column,
  output logic                    previous_column,

  // copies of the issued command for the pick loop of each queue and for the bank timers
  output logic                    read_command_valid,
  output logic                    read_command_activate,
  output logic                    read_command_rank_wide,
  output logic                    read_command_column,
  output logic [5:0]              read_command_bank,
  output logic                    write_command_valid,
  output logic                    write_command_activate,
  output logic                    write_command_rank_wide,
  output logic                    write_command_column,
  output logic [5:0]              write_command_bank,
  output logic [5:0]              timer_command_bank,

  // queue status
  input  logic [7:0]              write_count,
  input  logic                    dependency_pending,
  input  logic                    write_eligible,
  input  logic                    read_aged,
  input  logic                    read_pending,
  input  logic                    read_present,
  input  logic                    read_hits_previous,
  input  logic                    write_hits_previous,
  input  logic                    read_protected_valid,
  input  logic [5:0]              read_protected_bank,
  input  logic [15:0]             read_protected_time,
  input  logic                    write_protected_valid,
  input  logic [5:0]              write_protected_bank,
  input  logic [15:0]             write_protected_time,
  output logic                    starve_valid,
  output logic                    starve_read,
  output logic                    starve_write,
  input  logic                    arrival_valid,
  input  logic                    arrival_write,
  input  logic [5:0]              arrival_bank,
  input  logic                    arrival_row_hit,

  // bank state
  input  logic [63:0]             bank_open,
  input  logic [63:0]             precharge_ready,
  input  logic [1:0]              rank_open,
  input  logic [1:0]              rank_precharge_ready,
  input  logic [1:0]              rank_refresh_ready,
  output logic [1:0]              activate_block,
  output logic [1:0]              column_block,
  output logic [63:0]             read_precharge_gate,
  output logic [63:0]             write_precharge_gate,

  // predictor
  input  logic                    prediction_valid,
  input  logic [5:0]              prediction_bank,
  input  logic                    prediction_keep,

  // mode and time
  output logic                    drain,
  output logic                    drain_ended,
  output logic [15:0]             now,
  output logic [15:0]             starve_stamp,
  output logic [15:0]             drain_stamp
);

  localparam int GUARD_BITS = $clog2(GUARD_CYCLES) + 1;

  // guard after traffic reset
  logic [GUARD_BITS-1:0] guard_count;
  logic                  guard_done;
  logic                  init_complete;
  logic                  issue_enable;

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      guard_count <= '0;
    end else if (~guard_done) begin
      guard_count <= guard_count + 1'b1;
    end
  end

  assign guard_done = guard_count[GUARD_BITS-1];

  // guard after an mclk reset alone, for refresh
  // refresh keeps the DRAM's content, so it goes on through an fclk reset and its guard
  logic [GUARD_BITS-1:0] refresh_guard_count;
  logic                  refresh_enable;

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      refresh_guard_count <= '0;
    end else if (~refresh_guard_count[GUARD_BITS-1]) begin
      refresh_guard_count <= refresh_guard_count + 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      refresh_enable <= 1'b0;
    end else begin
      refresh_enable <= refresh_guard_count[GUARD_BITS-1] & init_complete;
    end
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      init_complete <= 1'b0;
    end else begin
      init_complete <= dfi_init_complete;
    end
  end

  // the refresh counters follow dfi_init_complete through an mclk reset too
  logic init_level;

  always_ff @(posedge clock) begin
    init_level <= dfi_init_complete;
  end

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      traffic_ready <= 1'b0;
    end else begin
      traffic_ready <= guard_done & init_complete;
    end
  end

  assign issue_enable = traffic_ready & ~queue_reset;

  // time base for the age rules
  always_ff @(posedge clock) begin
    if (queue_reset) begin
      now <= '0;
      starve_stamp <= '0;
      drain_stamp <= '0;
    end else begin
      now <= now + 16'd1;
      starve_stamp <= now - settings.starve_age;
      drain_stamp <= now - settings.drain_read_age;
    end
  end

  // previous command, for the readiness window
  logic       previous_valid;
  logic       previous_rank_wide;
  logic [5:0] previous_bank;

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      previous_valid <= 1'b0;
      previous_column <= 1'b0;
      previous_rank_wide <= 1'b0;
      previous_bank <= '0;
    end else begin
      previous_valid <= command_valid;
      previous_column <= command_valid & (command_read | command_write);
      previous_rank_wide <= command_valid & command_rank_wide;
      previous_bank <= command_bank;
    end
  end

  // banks and ranks touched by the two commands not yet in the ready vectors
  logic [63:0] window_banks;
  logic [1:0]  window_ranks;

  for (genvar b = 0; b < 64; b++) begin : g_window
    assign window_banks[b] = (command_valid & ((command_bank == 6'(b)) | (command_rank_wide & (command_bank[5] == b[5]))))
                           | (previous_valid & ((previous_bank == 6'(b)) | (previous_rank_wide & (previous_bank[5] == b[5]))));
  end

  for (genvar r = 0; r < 2; r++) begin : g_window_rank
    assign window_ranks[r] = (command_valid & (command_bank[5] == 1'(r))) | (previous_valid & (previous_bank[5] == 1'(r)));
  end

  // drain mode
  logic       drain_hold;
  logic       drain_idle;
  logic [7:0] drain_count;
  logic       drain_watermark;
  logic       drain_empty;
  logic       drain_start;
  logic       drain_end;
  logic       drain_limit;
  logic       drain_restart;
  logic       restart_idle;

  // writes are also drained while the read queue is empty, so that a short write burst does
  // not wait in the queue for the high watermark; such a drain ends when a read arrives
  assign drain_limit = drain_count >= settings.drain_writes;
  assign drain_watermark = (write_count >= settings.write_high) & ~read_aged & ~drain_hold;
  assign drain_empty = write_eligible & ~read_present;
  assign drain_start = dependency_pending | drain_watermark | drain_empty;
  assign drain_end = ~dependency_pending
                   & (drain_idle ? (read_present | ~write_eligible)
                                 : ((write_count <= settings.write_low) | ~write_eligible | drain_limit | read_aged));

  // a drain that ends while the next one would start at once carries on, to avoid a cycle
  // with no write eligible; the hold after the write limit still gives waiting reads a turn
  assign drain_restart = write_eligible
                       & (~read_present
                        | ((write_count >= settings.write_high) & ~read_aged
                         & (~drain_limit | drain_idle | ~read_pending)));
  assign restart_idle = ~read_present & (write_count < settings.write_high);

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      drain <= 1'b0;
      drain_hold <= 1'b0;
      drain_idle <= 1'b0;
      drain_count <= '0;
    end else if (drain) begin
      if (drain_end & drain_restart) begin
        drain_hold <= 1'b0;
        drain_idle <= restart_idle;
      end else if (drain_end) begin
        drain <= 1'b0;
        drain_hold <= drain_limit & ~drain_idle;
      end else if (drain_idle & (dependency_pending | drain_watermark)) begin
        drain_idle <= 1'b0;
      end
      if (drain_end & drain_restart) begin
        drain_count <= '0;
      end else if (command_valid & command_write & (drain_count != 8'hff)) begin
        drain_count <= drain_count + 8'd1;
      end
    end else begin
      if (drain_start) begin
        drain <= 1'b1;
        drain_idle <= ~dependency_pending & ~drain_watermark;
        drain_count <= '0;
      end
      // after a drain cut short by its write limit, reads get a turn first
      if ((command_valid & command_read) | ~read_pending) begin
        drain_hold <= 1'b0;
      end
    end
  end

  // every end of a drain, a restart without a gap included, for the passed-over writes
  always_ff @(posedge clock) begin
    if (queue_reset) begin
      drain_ended <= 1'b0;
    end else begin
      drain_ended <= drain & drain_end;
    end
  end

  // refresh per rank
  logic [15:0] refresh_interval [2];
  logic [2:0]  refresh_owed [2];
  logic [1:0]  initial_precharge;
  logic [1:0]  refresh_due;
  logic [1:0]  refresh_urgent;
  logic [1:0]  refresh_ready;
  logic [1:0]  refresh_wants_precharge;
  logic        refresh_valid;
  logic        refresh_rank;
  logic        refresh_precharge;
  logic        refresh_priority;

  for (genvar r = 0; r < 2; r++) begin : g_refresh
    logic interval_end;
    logic interval_held;
    logic interval_counted;
    logic refreshed;

    // an interval that ends with seven owed waits at its end until a refresh has gone, so no
    // owed refresh is dropped
    assign interval_end = refresh_interval[r] == 16'd0;
    assign interval_held = interval_end & (refresh_owed[r] == 3'd7);
    assign interval_counted = init_level & interval_end & ~interval_held;
    // a REFab in the command register when the reset asserts never reaches the DFI, since the
    // reset clears the output register, so it pays nothing off
    assign refreshed = command_valid & command_refresh & (command_bank[5] == 1'(r)) & ~mclk_reset;

    // the DRAM runs on through an mclk reset and owes its refreshes meanwhile, so the reset
    // clears the counts only while dfi_init_complete is low, before the DRAM is initialized;
    // rank 1 then starts half an interval later so that the ranks do not refresh together
    always_ff @(posedge clock) begin
      if (mclk_reset & ~dfi_init_complete) begin
        refresh_interval[r] <= (r == 0) ? SETTINGS_RESET.t_refi : SETTINGS_RESET.t_refi >> 1;
        refresh_owed[r] <= '0;
      end else begin
        if (init_level & ~interval_held) begin
          refresh_interval[r] <= interval_end ? settings.t_refi - 16'd1 : refresh_interval[r] - 16'd1;
        end
        if (interval_counted & ~refreshed) begin
          refresh_owed[r] <= refresh_owed[r] + 3'd1;
        end else if (refreshed & ~interval_counted) begin
          refresh_owed[r] <= refresh_owed[r] - 3'd1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (mclk_reset) begin
        initial_precharge[r] <= 1'b1;
      end else if (command_valid & command_precharge_all & (command_bank[5] == 1'(r))) begin
        initial_precharge[r] <= 1'b0;
      end
    end

    assign refresh_due[r] = refresh_owed[r] != 3'd0;
    assign refresh_urgent[r] = refresh_owed[r] >= 3'd5;
    assign refresh_wants_precharge[r] = initial_precharge[r] | (refresh_due[r] & rank_open[r]);
    assign refresh_ready[r] = ~window_ranks[r]
                            & ((refresh_wants_precharge[r] & rank_precharge_ready[r])
                             | (~initial_precharge[r] & refresh_due[r] & ~rank_open[r] & rank_refresh_ready[r]));
    assign activate_block[r] = initial_precharge[r] | refresh_due[r];
    assign column_block[r] = initial_precharge[r] | refresh_urgent[r];
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      refresh_valid <= 1'b0;
      refresh_rank <= 1'b0;
      refresh_precharge <= 1'b0;
      refresh_priority <= 1'b0;
    end else begin
      refresh_valid <= |refresh_ready;
      if (refresh_ready[1] & (~refresh_ready[0] | (refresh_urgent[1] & ~refresh_urgent[0]))) begin
        refresh_rank <= 1'b1;
        refresh_precharge <= refresh_wants_precharge[1];
        refresh_priority <= refresh_urgent[1] | initial_precharge[1];
      end else begin
        refresh_rank <= 1'b0;
        refresh_precharge <= refresh_wants_precharge[0];
        refresh_priority <= refresh_urgent[0] | initial_precharge[0];
      end
    end
  end

  // starved entry of both queues: the one that arrived first
  // the arrival order is registered apart from the select, because the select fans out to
  // every entry of both queues; the sign of the difference orders two arrival times less
  // than half the time base apart
  logic        read_older_q;
  logic        read_starved_q;
  logic        write_starved_q;
  logic [5:0]  read_starved_bank_q;
  logic [5:0]  write_starved_bank_q;
  logic        read_first;
  logic [5:0]  starve_bank;

  always_ff @(posedge clock) begin
    if (queue_reset) begin
      read_older_q <= 1'b0;
      read_starved_q <= 1'b0;
      write_starved_q <= 1'b0;
      read_starved_bank_q <= '0;
      write_starved_bank_q <= '0;
      starve_valid <= 1'b0;
      starve_read <= 1'b0;
      starve_write <= 1'b0;
      starve_bank <= '0;
    end else begin
      read_older_q <= 16'(write_protected_time - read_protected_time) < 16'h8000;
      read_starved_q <= read_protected_valid;
      write_starved_q <= write_protected_valid;
      read_starved_bank_q <= read_protected_bank;
      write_starved_bank_q <= write_protected_bank;
      starve_valid <= read_starved_q | write_starved_q;
      starve_read <= read_first;
      starve_write <= write_starved_q & ~read_first;
      starve_bank <= read_first ? read_starved_bank_q : write_starved_bank_q;
    end
  end

  assign read_first = read_starved_q & (~write_starved_q | read_older_q);

  // fresh rows
  // a row is held for the entry whose activate opened it until a column command uses it, or
  // a precharge for another row could close it first when T_RCD is longer than T_RAS and
  // the two would take turns for ever; the hold lapses outside the opener's own mode and at
  // the starved bank, where only the starved entry issues
  logic        from_read;
  logic [63:0] row_fresh;
  logic [63:0] fresh_write;
  logic [63:0] fresh_promoted;
  logic [63:0] fresh_hold;
  logic [63:0] starved_here;

  for (genvar b = 0; b < 64; b++) begin : g_fresh
    logic opened;
    logic ended;

    assign opened = command_valid & command_activate & (command_bank == 6'(b));
    assign ended = command_valid & (((command_bank == 6'(b)) & (command_read | command_write | command_precharge))
                                  | (command_rank_wide & (command_bank[5] == b[5])));

    always_ff @(posedge clock) begin
      if (queue_reset) begin
        row_fresh[b] <= 1'b0;
        fresh_write[b] <= 1'b0;
        fresh_promoted[b] <= 1'b0;
      end else if (opened) begin
        row_fresh[b] <= 1'b1;
        fresh_write[b] <= ~from_read;
        fresh_promoted[b] <= from_read & read_picked_promoted;
      end else if (ended) begin
        row_fresh[b] <= 1'b0;
      end
    end

    // registered a cycle after the activate for timing; T_RAS keeps the precharge timer
    // busy for longer than that
    always_ff @(posedge clock) begin
      if (queue_reset) begin
        starved_here[b] <= 1'b0;
        fresh_hold[b] <= 1'b0;
      end else begin
        starved_here[b] <= starve_valid & (starve_bank == 6'(b));
        fresh_hold[b] <= row_fresh[b] & ~ended & ~(starve_valid & (starve_bank == 6'(b)))
                       & (fresh_write[b] ? drain : (~drain | fresh_promoted[b]));
      end
    end
  end

  // rows that queued entries still hit, per queue
  logic [63:0] read_row_wanted;
  logic [63:0] write_row_wanted;

  for (genvar b = 0; b < 64; b++) begin : g_wanted
    logic previous_here;
    logic previous_rank_here;
    logic arrival_here;

    assign previous_here = previous_valid & ~previous_rank_wide & (previous_bank == 6'(b));
    assign previous_rank_here = previous_valid & previous_rank_wide & (previous_bank[5] == b[5]);
    assign arrival_here = arrival_valid & arrival_row_hit & (arrival_bank == 6'(b));

    always_ff @(posedge clock) begin
      if (queue_reset) begin
        read_row_wanted[b] <= 1'b0;
        write_row_wanted[b] <= 1'b0;
      end else begin
        if (arrival_here & ~arrival_write) begin
          read_row_wanted[b] <= 1'b1;
        end else if (previous_here) begin
          read_row_wanted[b] <= read_hits_previous;
        end else if (previous_rank_here) begin
          read_row_wanted[b] <= 1'b0;
        end
        if (arrival_here & arrival_write) begin
          write_row_wanted[b] <= 1'b1;
        end else if (previous_here) begin
          write_row_wanted[b] <= write_hits_previous;
        end else if (previous_rank_here) begin
          write_row_wanted[b] <= 1'b0;
        end
      end
    end

    // a conflicting precharge waits for the hits of its own queue, except at a starved bank
    // and for reads promoted during a drain
    assign read_precharge_gate[b] = (read_row_wanted[b] & ~drain & ~starved_here[b]) | fresh_hold[b];
    assign write_precharge_gate[b] = (write_row_wanted[b] & ~starved_here[b]) | fresh_hold[b];
  end

  // page policy: close after a column command unless a queued entry or the predictor keeps it
  logic [63:0] close_pending;
  logic [63:0] close_request;
  logic [63:0] close_first;
  logic        close_valid;
  logic [5:0]  close_bank;
  logic [5:0]  close_index;

  for (genvar b = 0; b < 64; b++) begin : g_close
    logic decided;
    logic cancelled;

    assign decided = prediction_valid & (prediction_bank == 6'(b)) & ~prediction_keep
                   & ~read_row_wanted[b] & ~write_row_wanted[b] & bank_open[b] & ~row_fresh[b];
    assign cancelled = (command_valid & (command_activate | command_precharge) & (command_bank == 6'(b)))
                     | (command_valid & command_rank_wide & (command_bank[5] == b[5]))
                     | (arrival_valid & arrival_row_hit & (arrival_bank == 6'(b)));

    always_ff @(posedge clock) begin
      if (mclk_reset) begin
        close_pending[b] <= 1'b0;
      end else if (cancelled) begin
        close_pending[b] <= 1'b0;
      end else if (decided) begin
        close_pending[b] <= 1'b1;
      end
    end
  end

  assign close_request = close_pending & precharge_ready & ~window_banks;

  lowest_one #(
    .WIDTH (64)
  ) u_close_first (
    .request (close_request),
    .grant   (close_first)
  );

  always_comb begin
    close_index = '0;
    for (int b = 0; b < 64; b++) begin
      close_index = close_index | (6'(b) & {6{close_first[b]}});
    end
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      close_valid <= 1'b0;
      close_bank <= '0;
    end else begin
      close_valid <= |close_request;
      close_bank <= close_index;
    end
  end

  // pick
  logic refresh_live;
  logic close_live;
  logic read_column_ok;
  logic write_column_ok;
  logic read_row_ok;
  logic write_row_ok;
  logic any_column;
  logic any_row;
  logic refresh_first;
  logic take_refresh;
  logic take_read_column;
  logic take_write_column;
  logic take_read_row;
  logic take_write_row;
  logic take_close;
  logic take_any;

  assign refresh_live = refresh_valid & ~(command_valid & (command_bank[5] == refresh_rank));
  assign close_live = close_valid & ~(command_valid & ((command_bank == close_bank)
                                                     | (command_rank_wide & (command_bank[5] == close_bank[5]))));
  assign read_column_ok = read_offer & read_offer_column;
  assign write_column_ok = write_offer & write_offer_column;
  assign read_row_ok = read_offer & ~read_offer_column;
  assign write_row_ok = write_offer & ~write_offer_column;
  assign any_column = read_column_ok | write_column_ok;
  assign any_row = read_row_ok | write_row_ok;
  assign refresh_first = refresh_live & refresh_priority;

  // urgent refresh, column, refresh, row, page close
  assign take_refresh = refresh_enable & refresh_live & (refresh_priority | ~any_column);
  assign take_read_column = issue_enable & read_column_ok & ~refresh_first;
  assign take_write_column = issue_enable & write_column_ok & ~read_column_ok & ~refresh_first;
  assign take_read_row = issue_enable & read_row_ok & ~any_column & ~refresh_live;
  assign take_write_row = issue_enable & write_row_ok & ~read_row_ok & ~any_column & ~refresh_live;
  assign take_close = issue_enable & close_live & ~any_row & ~any_column & ~refresh_live;
  assign take_any = take_refresh | take_read_column | take_write_column | take_read_row | take_write_row | take_close;

  assign read_select = take_read_column | take_read_row;
  assign write_select = take_write_column | take_write_row;

  logic       activate_next;
  logic [5:0] bank_next;

  assign activate_next = (take_read_row & read_offer_activate) | (take_write_row & write_offer_activate);
  assign bank_next = ({6{read_select}} & read_offer_bank)
                   | ({6{write_select}} & write_offer_bank)
                   | ({6{take_close}} & close_bank)
                   | ({6{take_refresh}} & {refresh_rank, 5'd0});

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      command_valid <= 1'b0;
      command_activate <= 1'b0;
      command_precharge <= 1'b0;
      command_precharge_all <= 1'b0;
      command_refresh <= 1'b0;
      command_rank_wide <= 1'b0;
      command_read <= 1'b0;
      command_write <= 1'b0;
      command_bank <= '0;
      from_read <= 1'b0;
    end else begin
      command_valid <= take_any;
      command_activate <= activate_next;
      command_precharge <= (take_read_row & ~read_offer_activate) | (take_write_row & ~write_offer_activate) | take_close;
      command_precharge_all <= take_refresh & refresh_precharge;
      command_refresh <= take_refresh & ~refresh_precharge;
      command_rank_wide <= take_refresh;
      command_read <= take_read_column;
      command_write <= take_write_column;
      command_bank <= bank_next;
      from_read <= read_select;
    end
  end

  // the copies carry the load of the queues and timers, so the issued command stays fast
  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      read_command_valid <= 1'b0;
      read_command_activate <= 1'b0;
      read_command_rank_wide <= 1'b0;
      read_command_column <= 1'b0;
      read_command_bank <= '0;
      write_command_valid <= 1'b0;
      write_command_activate <= 1'b0;
      write_command_rank_wide <= 1'b0;
      write_command_column <= 1'b0;
      write_command_bank <= '0;
      timer_command_bank <= '0;
    end else begin
      read_command_valid <= take_any;
      read_command_activate <= activate_next;
      read_command_rank_wide <= take_refresh;
      read_command_column <= take_read_column | take_write_column;
      read_command_bank <= bank_next;
      write_command_valid <= take_any;
      write_command_activate <= activate_next;
      write_command_rank_wide <= take_refresh;
      write_command_column <= take_read_column | take_write_column;
      write_command_bank <= bank_next;
      timer_command_bank <= bank_next;
    end
  end

  assign command_row = from_read ? read_picked_row : write_picked_row;
  assign command_column = from_read ? read_picked_column : write_picked_column;

endmodule
