module bank_state
  import hooghly_pkg::settings_t;
  import hooghly_pkg::ROW_BITS;
(
  input  logic                 clock,
  input  logic                 mclk_reset,
  input  logic                 scan_enable,
  input  logic                 dfi_init_complete,
  // the settings bundle also carries fields used by other units
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t            settings,
  /* verilator lint_on UNUSEDSIGNAL */

  // command issued by the last pick
  input  logic                 command_valid,
  input  logic                 command_activate,
  input  logic                 command_precharge,
  input  logic                 command_precharge_all,
  input  logic                 command_refresh,
  input  logic                 command_read,
  input  logic                 command_write,
  input  logic [5:0]           command_bank,
  input  logic [ROW_BITS-1:0]  command_row,

  // scheduler controls
  input  logic [1:0]           activate_block,
  input  logic [1:0]           column_block,
  input  logic [63:0]          read_precharge_gate,
  input  logic [63:0]          write_precharge_gate,

  // bank table
  output logic [63:0]          bank_open,
  output logic [ROW_BITS-1:0]  open_row [64],

  // ready vectors, registered in the queues
  output logic [63:0]          read_row_ready,
  output logic [63:0]          write_row_ready,
  output logic [63:0]          read_column_ready,
  output logic [63:0]          write_column_ready,
  output logic [63:0]          precharge_ready,
  output logic [1:0]           rank_open,
  output logic [1:0]           rank_precharge_ready,
  output logic [1:0]           rank_refresh_ready
);

  // a command reaches the DFI two cycles after its pick, and the ready vectors are seen by
  // the pick two cycles after the timers, so every timer is loaded four counts short
  localparam int LAG = 4;

  function automatic logic [7:0] shortened(input logic [7:0] cycles);
    return (cycles > 8'(LAG)) ? cycles - 8'(LAG) : 8'd0;
  endfunction

  function automatic logic [7:0] count_down(input logic [7:0] value);
    return (value == 8'd0) ? 8'd0 : value - 8'd1;
  endfunction

  function automatic logic [7:0] larger(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a : b;
  endfunction

  // settings less the lag, registered because they change only by an apply
  logic [7:0]  short_rc;
  logic [7:0]  short_rcd;
  logic [7:0]  short_ras;
  logic [7:0]  short_rp;
  logic [7:0]  short_rtp;
  logic [7:0]  short_wr;
  logic [7:0]  short_faw;
  logic [7:0]  short_rrd_s;
  logic [7:0]  short_rrd_l;
  logic [7:0]  short_ccd_s;
  logic [7:0]  short_ccd_l;
  logic [7:0]  short_wtr_s;
  logic [7:0]  short_wtr_l;
  logic [7:0]  short_rtw;
  logic [7:0]  short_rank;
  logic [7:0]  short_rtw_rank;
  logic [15:0] short_rfc;

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      short_rc <= '0;
      short_rcd <= '0;
      short_ras <= '0;
      short_rp <= '0;
      short_rtp <= '0;
      short_wr <= '0;
      short_faw <= '0;
      short_rrd_s <= '0;
      short_rrd_l <= '0;
      short_ccd_s <= '0;
      short_ccd_l <= '0;
      short_wtr_s <= '0;
      short_wtr_l <= '0;
      short_rtw <= '0;
      short_rank <= '0;
      short_rtw_rank <= '0;
      short_rfc <= '0;
    end else begin
      short_rc <= shortened(settings.t_rc);
      short_rcd <= shortened(settings.t_rcd);
      short_ras <= shortened(settings.t_ras);
      short_rp <= shortened(settings.t_rp);
      short_rtp <= shortened(settings.t_rtp);
      short_wr <= shortened(settings.t_wr);
      short_faw <= shortened(settings.t_faw);
      short_rrd_s <= shortened(settings.t_rrd_s);
      short_rrd_l <= shortened(settings.t_rrd_l);
      short_ccd_s <= shortened(settings.t_ccd_s);
      short_ccd_l <= shortened(settings.t_ccd_l);
      short_wtr_s <= shortened(settings.t_wtr_s);
      short_wtr_l <= shortened(settings.t_wtr_l);
      short_rtw <= shortened(settings.t_rtw);
      short_rank <= shortened(settings.t_rank);
      short_rtw_rank <= shortened(larger(settings.t_rtw, settings.t_rank));
      short_rfc <= (settings.t_rfc > 16'(LAG)) ? settings.t_rfc - 16'(LAG) : 16'd0;
    end
  end

  logic [7:0]  activate_timer [64];
  logic [7:0]  column_timer [64];
  logic [7:0]  precharge_timer [64];
  logic [7:0]  activate_next [64];
  logic [7:0]  precharge_next [64];

  logic [7:0]  rank_activate_timer [2];
  logic [15:0] refresh_timer [2];
  logic [7:0]  group_activate_timer [2][8];
  logic [7:0]  group_read_timer [2][8];
  logic [7:0]  group_write_timer [2][8];
  logic [7:0]  window_timer [2][4];
  logic [1:0]  window_pointer [2];

  logic        command_rank;
  logic [2:0]  command_group;
  logic        bank_command;
  logic [7:0]  selected_activate;
  logic [7:0]  selected_precharge;
  logic [7:0]  activate_load;
  logic [7:0]  precharge_load;

  assign command_rank = command_bank[5];
  assign command_group = command_bank[4:2];
  assign bank_command = command_valid & (command_activate | command_precharge | command_read | command_write);

  // bank timers
  // only one bank loads per cycle, so the larger-of compare is done once on the selected bank
  for (genvar b = 0; b < 64; b++) begin : g_count
    assign activate_next[b] = count_down(activate_timer[b]);
    assign precharge_next[b] = count_down(precharge_timer[b]);
  end

  assign selected_activate = activate_next[command_bank];
  assign selected_precharge = precharge_next[command_bank];

  always_comb begin
    activate_load = selected_activate;
    precharge_load = selected_precharge;
    if (command_activate) begin
      activate_load = short_rc;
      precharge_load = larger(selected_precharge, short_ras);
    end else if (command_precharge) begin
      activate_load = larger(selected_activate, short_rp);
    end else if (command_read) begin
      precharge_load = larger(selected_precharge, short_rtp);
    end else if (command_write) begin
      precharge_load = larger(selected_precharge, short_wr);
    end
  end

  for (genvar b = 0; b < 64; b++) begin : g_bank
    logic selected;
    logic rank_selected;

    assign selected = bank_command & (command_bank == 6'(b));
    assign rank_selected = command_valid & (command_precharge_all | command_refresh) & (command_rank == b[5]);

    always_ff @(posedge clock) begin
      if (mclk_reset) begin
        bank_open[b] <= 1'b0;
        activate_timer[b] <= '0;
        column_timer[b] <= '0;
        precharge_timer[b] <= '0;
      end else begin
        activate_timer[b] <= selected ? activate_load : activate_next[b];
        precharge_timer[b] <= selected ? precharge_load : precharge_next[b];
        if (selected & command_activate) begin
          column_timer[b] <= short_rcd;
        end else begin
          column_timer[b] <= count_down(column_timer[b]);
        end
        if (selected & command_activate) begin
          bank_open[b] <= 1'b1;
        end else if ((selected & command_precharge) | rank_selected) begin
          bank_open[b] <= 1'b0;
        end
      end
    end

    logic row_clock;

    clock_gate u_row_gate (
      .clock       (clock),
      .enable      (selected & command_activate),
      .test_enable (scan_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      open_row[b] <= command_row;
    end
  end

  // rank and bank group timers
  for (genvar r = 0; r < 2; r++) begin : g_rank
    logic this_rank;
    logic activate_here;
    logic read_here;
    logic write_here;
    logic read_other;
    logic write_other;

    assign this_rank = command_rank == 1'(r);
    assign activate_here = command_valid & command_activate & this_rank;
    assign read_here = command_valid & command_read & this_rank;
    assign write_here = command_valid & command_write & this_rank;
    assign read_other = command_valid & command_read & ~this_rank;
    assign write_other = command_valid & command_write & ~this_rank;

    always_ff @(posedge clock) begin
      if (mclk_reset) begin
        rank_activate_timer[r] <= '0;
      end else begin
        if (command_valid & command_precharge_all & this_rank) begin
          rank_activate_timer[r] <= larger(count_down(rank_activate_timer[r]), short_rp);
        end else begin
          rank_activate_timer[r] <= count_down(rank_activate_timer[r]);
        end
      end
    end

    // the DRAM goes on counting tRFC through an mclk reset, so the reset clears the count only
    // while dfi_init_complete is low, when no refresh can be under way
    always_ff @(posedge clock) begin
      if (mclk_reset & ~dfi_init_complete) begin
        refresh_timer[r] <= '0;
      end else if (command_valid & command_refresh & this_rank) begin
        refresh_timer[r] <= short_rfc;
      end else if (refresh_timer[r] != 16'd0) begin
        refresh_timer[r] <= refresh_timer[r] - 16'd1;
      end
    end

    // four-activate window: slot at the pointer holds the fourth activate back
    always_ff @(posedge clock) begin
      if (mclk_reset) begin
        window_pointer[r] <= '0;
      end else if (activate_here) begin
        window_pointer[r] <= window_pointer[r] + 2'd1;
      end
    end

    for (genvar w = 0; w < 4; w++) begin : g_window
      always_ff @(posedge clock) begin
        if (mclk_reset) begin
          window_timer[r][w] <= '0;
        end else if (activate_here & (window_pointer[r] == 2'(w))) begin
          window_timer[r][w] <= short_faw;
        end else begin
          window_timer[r][w] <= count_down(window_timer[r][w]);
        end
      end
    end

    for (genvar g = 0; g < 8; g++) begin : g_group
      logic       same_group;
      logic [7:0] activate_spacing;
      logic [7:0] read_spacing;
      logic [7:0] write_spacing;

      assign same_group = command_group == 3'(g);

      always_comb begin
        activate_spacing = '0;
        read_spacing = '0;
        write_spacing = '0;
        if (activate_here) begin
          activate_spacing = same_group ? short_rrd_l : short_rrd_s;
        end
        if (read_here) begin
          read_spacing = same_group ? short_ccd_l : short_ccd_s;
          write_spacing = short_rtw;
        end else if (write_here) begin
          read_spacing = same_group ? short_wtr_l : short_wtr_s;
          write_spacing = same_group ? short_ccd_l : short_ccd_s;
        end else if (read_other) begin
          read_spacing = short_rank;
          write_spacing = short_rtw_rank;
        end else if (write_other) begin
          read_spacing = short_rank;
          write_spacing = short_rank;
        end
      end

      always_ff @(posedge clock) begin
        if (mclk_reset) begin
          group_activate_timer[r][g] <= '0;
          group_read_timer[r][g] <= '0;
          group_write_timer[r][g] <= '0;
        end else begin
          group_activate_timer[r][g] <= larger(count_down(group_activate_timer[r][g]), activate_spacing);
          group_read_timer[r][g] <= larger(count_down(group_read_timer[r][g]), read_spacing);
          group_write_timer[r][g] <= larger(count_down(group_write_timer[r][g]), write_spacing);
        end
      end
    end
  end

  // ready vectors
  logic [1:0]  rank_live;
  logic [1:0]  window_free;
  logic [63:0] precharge_ok;
  logic [63:0] read_ok;
  logic [63:0] write_ok;
  logic [63:0] precharge_allowed;
  logic [63:0] refresh_allowed;
  logic [63:0] activate_idle;
  logic [63:0] precharge_idle;
  logic [7:0]  group_activate_ok [2];
  logic [7:0]  group_read_ok [2];
  logic [7:0]  group_write_ok [2];

  // rank and group terms first, so that the bank's own state enters last
  for (genvar r = 0; r < 2; r++) begin : g_rank_ready
    assign rank_live[r] = refresh_timer[r] == 16'd0;
    assign window_free[r] = window_timer[r][window_pointer[r]] == 8'd0;

    for (genvar g = 0; g < 8; g++) begin : g_group_ready
      assign group_activate_ok[r][g] = (rank_activate_timer[r] == 8'd0) & (group_activate_timer[r][g] == 8'd0)
                                     & window_free[r] & rank_live[r] & ~activate_block[r];
      assign group_read_ok[r][g] = (group_read_timer[r][g] == 8'd0) & rank_live[r] & ~column_block[r];
      assign group_write_ok[r][g] = (group_write_timer[r][g] == 8'd0) & rank_live[r] & ~column_block[r];
    end
  end

  for (genvar b = 0; b < 64; b++) begin : g_ready
    localparam int RANK = b / 32;
    localparam int GROUP = (b / 4) % 8;

    assign activate_idle[b] = (activate_timer[b] == 8'd0) & group_activate_ok[RANK][GROUP];
    assign precharge_idle[b] = (precharge_timer[b] == 8'd0) & rank_live[RANK];
    assign precharge_ok[b] = bank_open[b] & precharge_idle[b];
    assign read_ok[b] = bank_open[b] & (column_timer[b] == 8'd0) & group_read_ok[RANK][GROUP];
    assign write_ok[b] = bank_open[b] & (column_timer[b] == 8'd0) & group_write_ok[RANK][GROUP];
    assign precharge_allowed[b] = ~bank_open[b] | (precharge_timer[b] == 8'd0);
    assign refresh_allowed[b] = ~bank_open[b] & (activate_timer[b] == 8'd0);

    // the queues register the bank vectors per entry
    assign read_row_ready[b] = bank_open[b] ? (precharge_idle[b] & ~read_precharge_gate[b]) : activate_idle[b];
    assign write_row_ready[b] = bank_open[b] ? (precharge_idle[b] & ~write_precharge_gate[b]) : activate_idle[b];
  end

  assign read_column_ready = read_ok;
  assign write_column_ready = write_ok;

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      precharge_ready <= '0;
      rank_open <= '0;
      rank_precharge_ready <= '0;
      rank_refresh_ready <= '0;
    end else begin
      precharge_ready <= precharge_ok;
      for (int r = 0; r < 2; r++) begin
        rank_open[r] <= |bank_open[32*r +: 32];
        rank_precharge_ready[r] <= rank_live[r] & (&precharge_allowed[32*r +: 32]);
        rank_refresh_ready[r] <= rank_live[r] & (rank_activate_timer[r] == 8'd0) & (&refresh_allowed[32*r +: 32]);
      end
    end
  end

endmodule
