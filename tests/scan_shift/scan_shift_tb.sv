`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int TEST_PERIOD = 10000;
  localparam int MCLK_HIGH = 416;
  localparam int MCLK_LOW = 417;
  localparam int FCLK_HALF = 357;
  localparam int SETTLE_CYCLES = 40;

  // clocks and resets
  logic mclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic tclk = 1'b0;
  logic mclk_rst_n = 1'b1;
  logic fclk_rst_n = 1'b1;
  logic pclk_rst_n = 1'b1;

  // test
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic test_capture_mclk = 1'b0;
  logic test_capture_fclk = 1'b0;
  logic [15:0] test_scan_in = '0;
  wire [15:0] test_scan_out;

  // functional ports, held still
  wire mesh_req_rd_credit;
  wire mesh_req_wr_credit;
  wire mesh_wdata_credit;
  wire mesh_rret_valid;
  wire [319:0] mesh_rret_data;
  wire [9:0] mesh_rret_tag;
  wire mesh_link_up;
  wire [13:0] dfi_address_p0;
  wire [13:0] dfi_address_p1;
  wire [1:0] dfi_cs_n_p0;
  wire [1:0] dfi_cs_n_p1;
  wire [159:0] dfi_wrdata;
  wire dfi_wrdata_en;
  wire dfi_rddata_en;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  hooghly_mcs u_dut (
    .mclk(mclk),
    .fclk(fclk),
    .pclk(pclk),
    .tclk(tclk),
    .mclk_rst_n(mclk_rst_n),
    .fclk_rst_n(fclk_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_capture_mclk(test_capture_mclk),
    .test_capture_fclk(test_capture_fclk),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .mesh_req_valid(1'b0),
    .mesh_req_write(1'b0),
    .mesh_req_addr(48'h0),
    .mesh_req_tag(10'h0),
    .mesh_req_rd_credit(mesh_req_rd_credit),
    .mesh_req_wr_credit(mesh_req_wr_credit),
    .mesh_wdata_valid(1'b0),
    .mesh_wdata_data(320'h0),
    .mesh_wdata_credit(mesh_wdata_credit),
    .mesh_rret_valid(mesh_rret_valid),
    .mesh_rret_data(mesh_rret_data),
    .mesh_rret_tag(mesh_rret_tag),
    .mesh_rret_credit(1'b0),
    .mesh_link_up(mesh_link_up),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_wrdata(dfi_wrdata),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata(160'h0),
    .dfi_rddata_valid(1'b0),
    .dfi_init_complete(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h0),
    .apb_pwdata(32'h0),
    .apb_pstrb(4'h0),
    .apb_pprot(3'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // The functional clocks run free, as the PLLs do, because the controllers
  // open their test gates only after they have seen test_mode and
  // test_scan_en on the functional clock.
  initial begin
    #211;
    forever begin
      mclk = 1'b1;
      #(MCLK_HIGH);
      mclk = 1'b0;
      #(MCLK_LOW);
    end
  end

  initial begin
    #97;
    forever begin
      fclk = 1'b1;
      #(FCLK_HALF);
      fclk = 1'b0;
      #(FCLK_HALF);
    end
  end

  int length [CHAINS];
  int cycles;
  int seed;
  bit [31:0] state [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int longest;
  int padding;
  int total_checked;
  int total_errors;

  function automatic bit next_bit(int chain);
    bit [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("SCAN_SHIFT_ERROR no +length_%0d", chain);
        $finish;
      end
      if (length[chain] < 1) begin
        $display("SCAN_SHIFT_ERROR chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("padding=%d", padding)) begin
      padding = 64;
    end
    cycles = 2 * longest + padding;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);
      if (state[chain] == 0) begin
        state[chain] = 1;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end

    // enter shift mode with tclk low, then let the controllers settle
    #(TEST_PERIOD);
    test_mode = 1'b1;
    test_scan_en = 1'b1;
    #(SETTLE_CYCLES * (MCLK_HIGH + MCLK_LOW));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        test_scan_in[chain] = pattern[chain][cycle];
      end
      #(TEST_PERIOD / 4);
      tclk = 1'b1;
      #(TEST_PERIOD / 4);

      // Each stage inverts, so after the edge of cycle k the output holds
      // the bit of cycle k - length + 1, inverted once per stage.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain] + 1;
        if (source < 0) begin
          continue;
        end
        expected = pattern[chain][source] ^ length[chain][0];
        checked[chain]++;
        if ($isunknown(test_scan_out[chain])) begin
          unknown[chain]++;
        end else if (test_scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
        if (first_error[chain] < 0 && test_scan_out[chain] !== expected) begin
          first_error[chain] = cycle;
          $display("SCAN_SHIFT_ERROR chain %0d cycle %0d: out %b, expected %b", chain, cycle,
                   test_scan_out[chain], expected);
        end
      end
      tclk = 1'b0;
      #(TEST_PERIOD / 2);
    end

    total_checked = 0;
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_SHIFT_CHAIN chain=%0d length=%0d checked=%0d mismatches=%0d unknown=%0d first_error=%0d",
               chain, length[chain], checked[chain], mismatches[chain], unknown[chain], first_error[chain]);
      total_checked += checked[chain];
      total_errors += mismatches[chain] + unknown[chain];
    end
    $display("SCAN_SHIFT_RESULT chains=%0d cycles=%0d checked=%0d errors=%0d", CHAINS, cycles,
             total_checked, total_errors);
    $finish;
  end

endmodule
