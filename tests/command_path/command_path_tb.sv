`timescale 1ns/1ps

module command_path_tb;

  localparam realtime SKEW = 0.05;
  localparam realtime MCLK_PERIOD = 0.833;
  localparam int RESET_CYCLES = 16;

  // reset values of the settings
  localparam int T_RCD = 20;
  localparam int T_RP = 20;
  localparam int T_RAS = 39;
  localparam int T_WR = 59;
  localparam int T_RTP = 9;
  localparam int T_REFI = 4680;
  localparam int T_RFC = 354;
  localparam int STARVE_AGE = 1024;

  // request to command on the DFI, for an entry that starves: its age, a row cycle and a
  // refresh of its rank
  localparam int STARVE_BOUND = STARVE_AGE + T_RAS + T_RTP + T_WR + T_RP + T_RCD + T_RFC + 100;

  localparam int COMMAND_NONE = 0;
  localparam int COMMAND_ACT = 1;
  localparam int COMMAND_RD = 2;
  localparam int COMMAND_WR = 3;
  localparam int COMMAND_PREPB = 4;
  localparam int COMMAND_PREAB = 5;
  localparam int COMMAND_REFAB = 6;
  localparam int COMMAND_ILLEGAL = 7;

  logic mclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic mclk_rst_n = 1'b0;
  logic fclk_rst_n = 1'b0;
  logic pclk_rst_n = 1'b0;
  logic dfi_init_complete = 1'b0;

  logic         mesh_req_valid = 1'b0;
  logic         mesh_req_write = 1'b0;
  logic [47:0]  mesh_req_addr = '0;
  logic [9:0]   mesh_req_tag = '0;
  logic         mesh_req_rd_credit;
  logic         mesh_req_wr_credit;
  logic         mesh_wdata_valid = 1'b0;
  logic [319:0] mesh_wdata_data = '0;
  logic         mesh_wdata_credit;
  logic         mesh_rret_valid;
  logic [319:0] mesh_rret_data;
  logic [9:0]   mesh_rret_tag;
  logic         mesh_rret_credit = 1'b0;
  logic         mesh_link_up;
  logic [13:0]  dfi_address_p0;
  logic [13:0]  dfi_address_p1;
  logic [1:0]   dfi_cs_n_p0;
  logic [1:0]   dfi_cs_n_p1;
  logic [159:0] dfi_wrdata;
  logic         dfi_wrdata_en;
  logic         dfi_rddata_en;
  logic         dfi_rddata_valid = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  test_scan_out;

  hooghly_mcs dut (
    .mclk               (mclk),
    .fclk               (fclk),
    .pclk               (pclk),
    .tclk               (1'b0),
    .mclk_rst_n         (mclk_rst_n),
    .fclk_rst_n         (fclk_rst_n),
    .pclk_rst_n         (pclk_rst_n),
    .test_mode          (1'b0),
    .test_scan_en       (1'b0),
    .test_capture_mclk  (1'b0),
    .test_capture_fclk  (1'b0),
    .test_scan_in       (16'h0),
    .test_scan_out      (test_scan_out),
    .mesh_req_valid     (mesh_req_valid),
    .mesh_req_write     (mesh_req_write),
    .mesh_req_addr      (mesh_req_addr),
    .mesh_req_tag       (mesh_req_tag),
    .mesh_req_rd_credit (mesh_req_rd_credit),
    .mesh_req_wr_credit (mesh_req_wr_credit),
    .mesh_wdata_valid   (mesh_wdata_valid),
    .mesh_wdata_data    (mesh_wdata_data),
    .mesh_wdata_credit  (mesh_wdata_credit),
    .mesh_rret_valid    (mesh_rret_valid),
    .mesh_rret_data     (mesh_rret_data),
    .mesh_rret_tag      (mesh_rret_tag),
    .mesh_rret_credit   (mesh_rret_credit),
    .mesh_link_up       (mesh_link_up),
    .dfi_address_p0     (dfi_address_p0),
    .dfi_address_p1     (dfi_address_p1),
    .dfi_cs_n_p0        (dfi_cs_n_p0),
    .dfi_cs_n_p1        (dfi_cs_n_p1),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_rddata_en      (dfi_rddata_en),
    .dfi_rddata         (160'h0),
    .dfi_rddata_valid   (dfi_rddata_valid),
    .dfi_init_complete  (dfi_init_complete),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (4'hF),
    .apb_pprot          (3'h0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  always #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  always #(0.357) fclk = ~fclk;
  always #(5.0) pclk = ~pclk;

  string run_name = "";
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("%t FAIL %s", $realtime, message);
  endfunction

  // lines and requests
  typedef struct packed {
    logic [15:0] row;
    logic        rank;
    logic [1:0]  bank;
    logic [2:0]  bank_group;
    logic [5:0]  column;
  } line_t;

  typedef struct {
    bit     write;
    line_t  line;
    int     id;
  } request_t;

  function automatic line_t make_line(int rank, int bank_group, int bank, int row, int column);
    line_t line;
    line.rank = 1'(rank);
    line.bank_group = 3'(bank_group);
    line.bank = 2'(bank);
    line.row = 16'(row);
    line.column = 6'(column);
    return line;
  endfunction

  // every request gets an id; sent and issued hold mclk cycles, -1 until then
  longint mclk_cycle = 0;
  longint sent_at [$];
  longint issued_at [$];
  bit     request_write [$];
  int     pending_ids [line_t][$];
  int     waiting = 0;
  int     waiting_reads = 0;

  // mesh, sampled at each fclk edge and driven just after it
  request_t to_send [$];
  int       beats_to_send = 0;
  int       rd_credits = 0;
  int       wr_credits = 0;
  int       wdata_credits = 0;
  int       rret_initial = 255;
  bit       rret_hold = 0;
  int       rret_owed = 0;
  int       beats_returned = 0;
  bit       link = 0;
  int       link_ups = 0;
  logic [9:0] next_tag = '0;

  always @(posedge fclk) begin
    request_t request;
    int chosen;
    if (mesh_link_up === 1'b1 && !link) begin
      link = 1;
      link_ups++;
      rret_owed += rret_initial;
    end else if (mesh_link_up !== 1'b1 && link) begin
      link = 0;
      rd_credits = 0;
      wr_credits = 0;
      wdata_credits = 0;
      rret_owed = 0;
    end
    if (link) begin
      rd_credits += (mesh_req_rd_credit === 1'b1);
      wr_credits += (mesh_req_wr_credit === 1'b1);
      wdata_credits += (mesh_wdata_credit === 1'b1);
      if (mesh_rret_valid === 1'b1) begin
        beats_returned++;
        if (!rret_hold) begin
          rret_owed++;
        end
      end
    end

    #(SKEW);
    mesh_req_valid = 1'b0;
    mesh_wdata_valid = 1'b0;
    mesh_rret_credit = 1'b0;
    if (link) begin
      // the oldest request with a credit of its kind, never ahead of an older one to its line
      chosen = -1;
      for (int i = 0; i < to_send.size() && chosen < 0; i++) begin
        if (to_send[i].write ? wr_credits > 0 : rd_credits > 0) begin
          chosen = i;
          for (int j = 0; j < i; j++) begin
            if (to_send[j].line == to_send[i].line) begin
              chosen = -1;
            end
          end
        end
      end
      if (chosen >= 0) begin
        request = to_send[chosen];
        to_send.delete(chosen);
        if (request.write) begin
          wr_credits--;
          beats_to_send += 2;
        end else begin
          rd_credits--;
        end
        mesh_req_valid = 1'b1;
        mesh_req_write = request.write;
        mesh_req_addr = {14'h0, request.line, 6'h0};
        mesh_req_tag = next_tag;
        next_tag++;
        sent_at[request.id] = mclk_cycle;
        pending_ids[request.line].push_back(request.id);
      end
      if (beats_to_send > 0 && wdata_credits > 0) begin
        wdata_credits--;
        beats_to_send--;
        mesh_wdata_valid = 1'b1;
        mesh_wdata_data = {10{32'(beats_to_send)}};
      end
      if (rret_owed > 0) begin
        rret_owed--;
        mesh_rret_credit = 1'b1;
      end
    end
  end

  function automatic int send(bit write, line_t line);
    request_t request;
    request.write = write;
    request.line = line;
    request.id = sent_at.size();
    sent_at.push_back(-1);
    issued_at.push_back(-1);
    request_write.push_back(write);
    to_send.push_back(request);
    waiting++;
    waiting_reads += !write;
    return request.id;
  endfunction

  function automatic bit all_issued();
    return waiting == 0;
  endfunction

  // phy: read slices come back two cycles after their enable
  logic [1:0] rddata_delay = '0;
  always @(posedge mclk) begin
    rddata_delay <= {rddata_delay[0], dfi_rddata_en === 1'b1};
    dfi_rddata_valid <= rddata_delay[1];
  end

  // dfi commands, sampled at the edge after the cycle that carried them
  logic [15:0] open_row [64];
  bit          bank_open [64];
  longint      refresh_at [2][$];
  longint      last_command_at [2] = '{-1, -1};
  int          command_count [8] = '{default: 0};
  bit          trace = 0;
  bit          monitor_on = 0;

  function automatic int decode(output int rank, output int bank_index, output logic [15:0] row,
                                output logic [5:0] column);
    logic [13:0] first;
    logic [13:0] second;
    first = dfi_address_p0;
    second = dfi_address_p1;
    rank = 0;
    bank_index = 0;
    row = '0;
    column = '0;
    if (dfi_cs_n_p0 === 2'b11) begin
      return COMMAND_NONE;
    end
    if ($isunknown({dfi_cs_n_p0, first, second}) || dfi_cs_n_p0 == 2'b00) begin
      return COMMAND_ILLEGAL;
    end
    rank = (dfi_cs_n_p0 == 2'b01) ? 1 : 0;
    bank_index = {rank[0], first[10:8], first[7:6]};
    if (first[1:0] == 2'b00) begin
      row = {second[11:0], first[5:2]};
      return COMMAND_ACT;
    end
    column = second[7:2];
    case (first[4:0])
      5'b11101: return COMMAND_RD;
      5'b01101: return COMMAND_WR;
      5'b11011: return COMMAND_PREPB;
      5'b01011: return COMMAND_PREAB;
      5'b10011: return COMMAND_REFAB;
      default: return COMMAND_ILLEGAL;
    endcase
  endfunction

  always @(posedge mclk) begin
    int kind;
    int rank;
    int bank;
    logic [15:0] row;
    logic [5:0] column;
    line_t line;
    mclk_cycle++;
    kind = monitor_on ? decode(rank, bank, row, column) : COMMAND_NONE;
    if (kind != COMMAND_NONE) begin
      command_count[kind]++;
      last_command_at[rank] = mclk_cycle;
      if (trace) begin
        $display("%t dfi %0d kind %0d rank %0d bank %0d row %h column %0d", $realtime, mclk_cycle, kind,
                 rank, bank, row, column);
      end
    end
    case (kind)
      COMMAND_ILLEGAL: fail($sformatf("illegal DFI command (cs_n %b, p0 %h)", dfi_cs_n_p0, dfi_address_p0));
      COMMAND_ACT: begin
        bank_open[bank] = 1;
        open_row[bank] = row;
      end
      COMMAND_PREPB: bank_open[bank] = 0;
      COMMAND_PREAB, COMMAND_REFAB: begin
        for (int b = 32 * rank; b < 32 * rank + 32; b++) begin
          bank_open[b] = 0;
        end
        if (kind == COMMAND_REFAB) begin
          refresh_at[rank].push_back(mclk_cycle);
        end
      end
      COMMAND_RD, COMMAND_WR: begin
        if (!bank_open[bank]) begin
          fail($sformatf("column command to closed bank %0d", bank));
        end else begin
          line = make_line(rank, bank[4:2], bank[1:0], open_row[bank], column);
          if (!pending_ids.exists(line) || pending_ids[line].size() == 0) begin
            fail($sformatf("column command with no request to its line (bank %0d row %h column %0d)", bank,
                           open_row[bank], column));
          end else begin
            int id;
            id = pending_ids[line].pop_front();
            if (request_write[id] != (kind == COMMAND_WR)) begin
              fail($sformatf("request %0d to its line issued as the wrong kind", id));
            end
            issued_at[id] = mclk_cycle;
            waiting--;
            waiting_reads -= !request_write[id];
          end
        end
      end
      default: ;
    endcase
  end

  // helpers
  task automatic wait_mclk(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apply();
    apb_write(12'h000, 32'h1);
    repeat (20) @(posedge pclk);
  endtask

  task automatic wait_link(int limit);
    int waited;
    waited = 0;
    while (!link) begin
      @(posedge mclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("mesh_link_up did not rise within %0d mclk cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_issued(int limit, string what);
    int waited;
    waited = 0;
    while (!all_issued()) begin
      @(posedge mclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: requests still waiting after %0d mclk cycles", what, limit));
        return;
      end
    end
  endtask

  // an mclk reset pin change lands 0.1 ns after an mclk edge
  task automatic reset_pins(bit reset_mclk, bit reset_fclk, int cycles);
    @(posedge mclk);
    #(0.1);
    if (reset_mclk) begin
      mclk_rst_n = 1'b0;
    end
    if (reset_fclk) begin
      fclk_rst_n = 1'b0;
    end
    repeat (cycles) @(posedge mclk);
    #(0.1);
    mclk_rst_n = 1'b1;
    fclk_rst_n = 1'b1;
  endtask

  task automatic check_latency(int id, int bound, string what);
    if (issued_at[id] < 0) begin
      fail($sformatf("%s: never issued", what));
    end else if (issued_at[id] - sent_at[id] > bound) begin
      fail($sformatf("%s: issued %0d mclk cycles after its request, bound %0d", what,
                     issued_at[id] - sent_at[id], bound));
    end else begin
      $display("%t %s: issued %0d mclk cycles after its request", $realtime, what, issued_at[id] - sent_at[id]);
    end
  endtask

  // refresh of every rank at T_REFI, from the first REFab to the end
  task automatic check_refresh_spacing(longint from_cycle, string what);
    for (int r = 0; r < 2; r++) begin
      longint previous;
      longint widest;
      previous = from_cycle;
      widest = 0;
      for (int i = 0; i < refresh_at[r].size(); i++) begin
        if (refresh_at[r][i] >= from_cycle) begin
          if (refresh_at[r][i] - previous > widest) begin
            widest = refresh_at[r][i] - previous;
          end
          previous = refresh_at[r][i];
        end
      end
      if (mclk_cycle - previous > widest) begin
        widest = mclk_cycle - previous;
      end
      $display("%t %s: rank %0d, %0d refreshes in all, widest gap %0d mclk cycles", $realtime, what, r,
               refresh_at[r].size(), widest);
      if (widest > T_REFI + 500) begin
        fail($sformatf("%s: rank %0d went %0d mclk cycles without REFab, T_REFI %0d", what, r, widest, T_REFI));
      end
    end
  endtask

  // stream of reads at one line every four mclk cycles with a few queued, to rows of one
  // rank that stay open or, with misses, to banks in turn with the row changing each time
  bit    stream_on = 0;
  int    stream_rank = 1;
  int    stream_queued = 6;
  bit    stream_misses = 0;
  int    stream_banks = 8;
  int    streamed = 0;

  function automatic line_t stream_line(int index);
    int bank;
    int visit;
    if (stream_misses) begin
      bank = index % stream_banks;
      visit = index / stream_banks;
      return make_line(stream_rank, bank / 4, bank % 4, 16'h0300 + visit % 2, visit % 64);
    end
    return make_line(stream_rank, index % 8, 0, 16'h0100 + index % 8, (index / 8) % 64);
  endfunction

  initial begin
    longint last_sent;
    last_sent = 0;
    forever begin
      @(posedge mclk);
      if (stream_on && link && mclk_cycle >= last_sent + 4 && to_send.size() == 0
          && waiting_reads < stream_queued) begin
        void'(send(0, stream_line(streamed)));
        streamed++;
        last_sent = mclk_cycle;
      end
    end
  end

  task automatic open_rows(int rank);
    for (int g = 0; g < 8; g++) begin
      void'(send(0, make_line(rank, g, 0, 16'h0100 + g, 63)));
    end
    wait_issued(2000, "rows opened");
  endtask

  task automatic stop_stream();
    stream_on = 0;
    wait_issued(4000, "stream stopped");
  endtask

  // runs

  // 2a: an mclk reset right after a REFab
  task automatic run_refresh_mclk_reset();
    longint refreshed;
    longint first;
    int seen;
    seen = refresh_at[1].size();
    while (refresh_at[1].size() == seen) begin
      @(posedge mclk);
    end
    refreshed = refresh_at[1][seen];
    $display("%t REFab to rank 1 in mclk cycle %0d, mclk reset follows", $realtime, refreshed);
    reset_pins(1, 0, RESET_CYCLES);
    while (last_command_at[1] <= refreshed && mclk_cycle < refreshed + 4000) begin
      @(posedge mclk);
    end
    first = last_command_at[1];
    if (first <= refreshed) begin
      fail("no command to rank 1 after the reset");
    end else if (first - refreshed < T_RFC) begin
      fail($sformatf("first command to rank 1 %0d mclk cycles after its REFab, T_RFC %0d", first - refreshed,
                     T_RFC));
    end else begin
      $display("%t first command to rank 1 %0d mclk cycles after its REFab", $realtime, first - refreshed);
    end
    wait_link(2000);
    void'(send(0, make_line(1, 2, 1, 16'h0042, 7)));
    void'(send(1, make_line(1, 3, 1, 16'h0043, 8)));
    wait_issued(2000, "requests after the reset");
  endtask

  // 2b: fclk_rst_n held low for eight intervals, or pulsed
  task automatic run_refresh_fclk(bit pulses);
    longint from_cycle;
    longint last_cycle;
    wait_mclk(1000);
    from_cycle = mclk_cycle;
    last_cycle = mclk_cycle + 8 * T_REFI;
    if (pulses) begin
      while (mclk_cycle < last_cycle) begin
        reset_pins(0, 1, RESET_CYCLES);
        wait_mclk($urandom_range(100, 250));
      end
    end else begin
      reset_pins(0, 1, 8 * T_REFI);
    end
    wait_link(2000);
    wait_mclk(T_REFI);
    check_refresh_spacing(from_cycle, pulses ? "fclk reset pulses" : "fclk reset held");
    void'(send(1, make_line(0, 1, 2, 16'h0044, 9)));
    void'(send(0, make_line(0, 1, 2, 16'h0044, 9)));
    wait_issued(2000, "requests after the resets");
  endtask

  // 3: writes under a read stream to open rows of rank 1, or a read to rank 0
  task automatic run_starve_writes(int writes, bit read_behind, bit speculative);
    int ids [$];
    int read_id;
    if (!speculative) begin
      apb_write(12'h098, 32'h0);
      apply();
    end
    open_rows(1);
    stream_on = 1;
    wait_mclk(500);
    for (int i = 0; i < writes; i++) begin
      ids.push_back(send(1, make_line(0, i % 8, 1, 16'h0200, i / 8)));
    end
    if (read_behind) begin
      read_id = send(0, make_line(0, 0, 1, 16'h0200, 0));
    end
    wait_mclk(12000);
    foreach (ids[i]) begin
      check_latency(ids[i], STARVE_BOUND, $sformatf("write %0d of %0d under the stream", i, writes));
    end
    if (read_behind) begin
      check_latency(read_id, STARVE_BOUND + 200, "read behind the write");
    end
    stop_stream();
  endtask

  task automatic run_starve_activate();
    int id;
    stream_rank = 0;
    stream_misses = 1;
    stream_banks = 28;
    stream_queued = 12;
    stream_on = 1;
    wait_mclk(500);
    id = send(1, make_line(0, 7, 0, 16'h0400, 1));
    wait_mclk(12000);
    check_latency(id, STARVE_BOUND, "write to the bank left out of the row-miss stream");
    stop_stream();
  endtask

  task automatic run_starve_read_rank();
    int id;
    apb_write(12'h094, 32'h0);
    apply();
    open_rows(0);
    open_rows(1);
    stream_on = 1;
    wait_mclk(500);
    id = send(0, make_line(0, 3, 0, 16'h0103, 5));
    wait_mclk(8000);
    check_latency(id, STARVE_BOUND, "read to an open row of rank 0 under the rank 1 stream");
    stop_stream();
  endtask

  // 4a: R, R, W, R to one line, then reads to other banks
  task automatic run_chain();
    line_t line;
    int ids [$];
    line = make_line(0, 1, 1, 16'h0500, 3);
    ids.push_back(send(0, line));
    ids.push_back(send(0, line));
    ids.push_back(send(1, line));
    ids.push_back(send(0, line));
    for (int i = 0; i < 40; i++) begin
      repeat (40) @(posedge fclk);
      ids.push_back(send(0, make_line(1, i % 8, i % 4, 16'h0600 + i, i)));
    end
    wait_issued(4000, "chain");
    foreach (ids[i]) begin
      check_latency(ids[i], 600, $sformatf("request %0d of the chain run", i));
    end
    for (int i = 1; i < 4; i++) begin
      if (issued_at[ids[i]] <= issued_at[ids[i - 1]]) begin
        fail($sformatf("request %0d to the line issued before request %0d", i, i - 1));
      end
    end
  endtask

  // 4b: one read-return credit, held, so the read buffer fills; the writes must go
  task automatic run_full_buffer();
    int ids [$];
    for (int i = 0; i < 88; i++) begin
      void'(send(0, make_line(0, i % 8, i % 4, 16'h0700 + i / 32, i % 64)));
    end
    wait_mclk(1500);
    for (int i = 0; i < 72; i++) begin
      ids.push_back(send(1, make_line(1, i % 8, i % 4, 16'h0800 + i / 64, i % 64)));
    end
    wait_mclk(3000);
    foreach (ids[i]) begin
      if (issued_at[ids[i]] < 0) begin
        fail($sformatf("write %0d of 72 not issued while read-return credits were withheld", i));
        break;
      end
    end
    $display("%t %0d WR and %0d RD issued, %0d return beats", $realtime, command_count[COMMAND_WR],
             command_count[COMMAND_RD], beats_returned);
    rret_hold = 0;
    rret_owed += 64;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "chain";
    end
    if ($test$plusargs("trace")) begin
      trace = 1;
    end
    if (run_name == "full_buffer") begin
      rret_initial = 1;
      rret_hold = 1;
    end
    for (int b = 0; b < 64; b++) begin
      bank_open[b] = 0;
      open_row[b] = '0;
    end

    // power-up: dfi_init_complete stays low through the first mclk reset
    #(41.0);
    pclk_rst_n = 1'b1;
    #(10.1);
    mclk_rst_n = 1'b1;
    fclk_rst_n = 1'b1;
    monitor_on = 1;
    #(20.0);
    dfi_init_complete = 1'b1;
    wait_link(2000);

    case (run_name)
      "refresh_mclk_reset": run_refresh_mclk_reset();
      "refresh_fclk_held": run_refresh_fclk(0);
      "refresh_fclk_pulses": run_refresh_fclk(1);
      "starve_write": run_starve_writes(1, 0, 1);
      "starve_write_read": run_starve_writes(1, 1, 1);
      "starve_writes": run_starve_writes(24, 0, 1);
      "starve_writes_no_speculation": run_starve_writes(24, 0, 0);
      "starve_activate": run_starve_activate();
      "starve_read_rank": run_starve_read_rank();
      "chain": run_chain();
      "full_buffer": run_full_buffer();
      default: fail($sformatf("unknown run %s", run_name));
    endcase

    wait_issued(20000, "end of run");
    wait_mclk(200);
    if (beats_returned != 2 * command_count[COMMAND_RD]) begin
      fail($sformatf("%0d read-return beats for %0d RD", beats_returned, command_count[COMMAND_RD]));
    end
    $display("%t run %s: %0d requests, %0d ACT, %0d RD, %0d WR, %0d PREpb, %0d PREab, %0d REFab", $realtime,
             run_name, sent_at.size(), command_count[COMMAND_ACT], command_count[COMMAND_RD],
             command_count[COMMAND_WR], command_count[COMMAND_PREPB], command_count[COMMAND_PREAB],
             command_count[COMMAND_REFAB]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(200000.0);
    fail("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
