`timescale 1ps / 1ps

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam int TEST_PERIOD = 10000;
  localparam int MCLK_HIGH = 416;
  localparam int MCLK_LOW = 417;
  localparam int MCLK_PERIOD = MCLK_HIGH + MCLK_LOW;
  localparam int FCLK_HALF = 357;
  localparam int FCLK_PERIOD = 2 * FCLK_HALF;
  localparam int PCLK_HALF = 5000;
  localparam int SETTLE_CYCLES = 16;

  // clocks
  logic mclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic tclk = 1'b0;

  // test pins of the device under test
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic test_capture_mclk = 1'b0;
  logic test_capture_fclk = 1'b0;
  logic [15:0] test_scan_in = '0;
  wire [15:0] test_scan_out;

  // mode pins and forced roots of the reference
  logic reference_test_mode = 1'b0;
  logic reference_scan_en = 1'b0;
  logic reference_mclk_root = 1'b0;
  logic reference_fclk_root = 1'b0;
  logic reference_pclk_root = 1'b0;

  // functional inputs, drawn once and held
  logic mesh_req_valid;
  logic mesh_req_write;
  logic [47:0] mesh_req_addr;
  logic [9:0] mesh_req_tag;
  logic mesh_wdata_valid;
  logic [319:0] mesh_wdata_data;
  logic mesh_rret_credit;
  logic [159:0] dfi_rddata;
  logic dfi_rddata_valid;
  logic dfi_init_complete;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;

  hooghly_mcs u_dut (
    .mclk(mclk),
    .fclk(fclk),
    .pclk(pclk),
    .tclk(tclk),
    .mclk_rst_n(1'b1),
    .fclk_rst_n(1'b1),
    .pclk_rst_n(1'b1),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_capture_mclk(test_capture_mclk),
    .test_capture_fclk(test_capture_fclk),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_write(mesh_req_write),
    .mesh_req_addr(mesh_req_addr),
    .mesh_req_tag(mesh_req_tag),
    .mesh_req_rd_credit(),
    .mesh_req_wr_credit(),
    .mesh_wdata_valid(mesh_wdata_valid),
    .mesh_wdata_data(mesh_wdata_data),
    .mesh_wdata_credit(),
    .mesh_rret_valid(),
    .mesh_rret_data(),
    .mesh_rret_tag(),
    .mesh_rret_credit(mesh_rret_credit),
    .mesh_link_up(),
    .dfi_address_p0(),
    .dfi_address_p1(),
    .dfi_cs_n_p0(),
    .dfi_cs_n_p1(),
    .dfi_wrdata(),
    .dfi_wrdata_en(),
    .dfi_rddata_en(),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_complete(dfi_init_complete),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // The reference is loaded through its chains together with the device
  // under test, then run in functional mode with its clock roots driven from
  // here, so that its two edges do not depend on a clock controller.
  hooghly_mcs u_reference (
    .mclk(mclk),
    .fclk(fclk),
    .pclk(pclk),
    .tclk(tclk),
    .mclk_rst_n(1'b1),
    .fclk_rst_n(1'b1),
    .pclk_rst_n(1'b1),
    .test_mode(reference_test_mode),
    .test_scan_en(reference_scan_en),
    .test_capture_mclk(1'b0),
    .test_capture_fclk(1'b0),
    .test_scan_in(test_scan_in),
    .test_scan_out(),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_write(mesh_req_write),
    .mesh_req_addr(mesh_req_addr),
    .mesh_req_tag(mesh_req_tag),
    .mesh_req_rd_credit(),
    .mesh_req_wr_credit(),
    .mesh_wdata_valid(mesh_wdata_valid),
    .mesh_wdata_data(mesh_wdata_data),
    .mesh_wdata_credit(),
    .mesh_rret_valid(),
    .mesh_rret_data(),
    .mesh_rret_tag(),
    .mesh_rret_credit(mesh_rret_credit),
    .mesh_link_up(),
    .dfi_address_p0(),
    .dfi_address_p1(),
    .dfi_cs_n_p0(),
    .dfi_cs_n_p1(),
    .dfi_wrdata(),
    .dfi_wrdata_en(),
    .dfi_rddata_en(),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_init_complete(dfi_init_complete),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  // free-running functional clocks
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

  initial begin
    #1303;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // pattern source
  bit [31:0] random_state;

  function automatic bit [31:0] random_word();
    bit [31:0] value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic bit [63:0] memory_word(int macro, int word);
    bit [63:0] value;
    value = 64'h9e3779b97f4a7c15 * (64'(macro) * 4096 + 64'(word) + 1);
    value ^= value >> 29;
    value *= 64'hbf58476d1ce4e5b9;
    value ^= value >> 32;
    return value;
  endfunction

  `include "scan_capture_netlist.svh"

  string domain;
  int seed;
  int errors_shown;
  int period;
  bit pattern [CHAINS][LONGEST];
  logic [LONGEST-1:0] loaded [CHAINS];
  logic [LONGEST-1:0] reference_loaded [CHAINS];
  logic [LONGEST-1:0] captured [CHAINS];
  int load_errors [CHAINS];
  int changed [CHAINS];
  int capture_errors [CHAINS];
  int unload_errors [CHAINS];
  int masked [CHAINS];
  int first_unload_error [CHAINS];
  int unloaded;
  int total_errors;

  // root pulses of the device under test while it is out of shift mode
  bit counting = 1'b0;
  int mclk_pulses = 0;
  int fclk_pulses = 0;
  int pclk_pulses = 0;

  always @(posedge dut_mclk_root) if (counting) mclk_pulses++;
  always @(posedge dut_fclk_root) if (counting) fclk_pulses++;
  always @(posedge dut_pclk_root) if (counting) pclk_pulses++;

  task automatic shift_cycle();
    #(TEST_PERIOD / 4);
    tclk = 1'b1;
    #(TEST_PERIOD / 4);
    tclk = 1'b0;
    #(TEST_PERIOD / 2);
  endtask

  initial begin
    if (!$value$plusargs("domain=%s", domain)) begin
      domain = "mclk";
    end
    if (domain != "mclk" && domain != "fclk") begin
      $display("SCAN_CAPTURE_ERROR unknown domain '%s'", domain);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("errors_shown=%d", errors_shown)) begin
      errors_shown = 4;
    end
    period = domain == "mclk" ? MCLK_PERIOD : FCLK_PERIOD;
    random_state = 32'h2545f491 ^ (seed * 32'h85ebca6b) ^ (domain == "mclk" ? 32'h0 : 32'h68e31da4);
    if (random_state == 0) begin
      random_state = 1;
    end

    // held inputs, resets inactive
    {mesh_req_valid, mesh_req_write, mesh_wdata_valid, mesh_rret_credit, dfi_rddata_valid,
     dfi_init_complete, apb_psel, apb_penable, apb_pwrite} = random_word();
    mesh_req_addr = {random_word(), random_word()};
    mesh_req_tag = random_word();
    for (int word = 0; word < 10; word++) begin
      mesh_wdata_data = {mesh_wdata_data, random_word()};
    end
    for (int word = 0; word < 5; word++) begin
      dfi_rddata = {dfi_rddata, random_word()};
    end
    {apb_paddr, apb_pstrb, apb_pprot} = random_word();
    apb_pwdata = random_word();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        pattern[chain][cycle] = random_word() >> 7;
      end
      load_errors[chain] = 0;
      changed[chain] = 0;
      capture_errors[chain] = 0;
      unload_errors[chain] = 0;
      masked[chain] = 0;
      first_unload_error[chain] = -1;
    end

    // power-up in functional mode, controllers settle
    #(TEST_PERIOD);

    // Shift mode. tclk stays low for 16 cycles of mclk, the slower fast
    // clock, after every change of test_mode and test_scan_en.
    test_mode = 1'b1;
    test_scan_en = 1'b1;
    reference_test_mode = 1'b1;
    reference_scan_en = 1'b1;
    #(SETTLE_CYCLES * MCLK_PERIOD);

    // load
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        test_scan_in[chain] = pattern[chain][cycle];
      end
      shift_cycle();
    end

    // Each stage inverts, so flop k from the scan input holds the bit shifted
    // in LONGEST - 1 - k cycles before the end, inverted k times, and drives
    // its complement on QN.
    sample_dut();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < LENGTH[chain]; flop++) begin
        loaded[chain][flop] = ~(pattern[chain][LONGEST - 1 - flop] ^ flop[0]);
        if (dut_state[chain][flop] !== loaded[chain][flop]) begin
          load_errors[chain]++;
        end
      end
    end

    // The macros are off the chains and take X addresses early in the load,
    // so both copies get the same known contents before the capture.
    fill_memories();

    // reference: two functional edges in the domain, none elsewhere
    force_reference_roots();
    reference_scan_en = 1'b0;
    reference_test_mode = 1'b0;
    #(SETTLE_CYCLES * period);
    sample_reference();
    reference_loaded = reference_state;
    repeat (2) begin
      if (domain == "mclk") reference_mclk_root = 1'b1;
      else reference_fclk_root = 1'b1;
      #(period / 2);
      reference_mclk_root = 1'b0;
      reference_fclk_root = 1'b0;
      #(period - period / 2);
    end
    #(period);
    sample_reference();

    // capture in the device under test
    counting = 1'b1;
    test_scan_en = 1'b0;
    #(SETTLE_CYCLES * period);
    if (domain == "mclk") test_capture_mclk = 1'b1;
    else test_capture_fclk = 1'b1;
    #(SETTLE_CYCLES * period);
    test_capture_mclk = 1'b0;
    test_capture_fclk = 1'b0;
    #(SETTLE_CYCLES * period);
    sample_dut();
    captured = dut_state;

    test_scan_en = 1'b1;
    #(SETTLE_CYCLES * MCLK_PERIOD);
    counting = 1'b0;

    // The row predictor's macros drive X after a cycle without chip enable,
    // so a flop that the reference leaves unknown is masked, and the device
    // under test must show the same X there.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int flop = 0; flop < LENGTH[chain]; flop++) begin
        if (reference_state[chain][flop] !== reference_loaded[chain][flop]) begin
          changed[chain]++;
        end
        if ($isunknown(reference_state[chain][flop])) begin
          masked[chain]++;
        end
        if (captured[chain][flop] !== reference_state[chain][flop]) begin
          capture_errors[chain]++;
          if (capture_errors[chain] <= errors_shown) begin
            $display("SCAN_CAPTURE_ERROR chain %0d flop %0d: captured %b, reference %b", chain, flop,
                     captured[chain][flop], reference_state[chain][flop]);
          end
        end
      end
    end

    // unload: before edge k the output shows flop LENGTH - 1 - k, inverted k times
    test_scan_in = '0;
    unloaded = 0;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      #(TEST_PERIOD / 4 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle >= LENGTH[chain]) begin
          continue;
        end
        expected = reference_state[chain][LENGTH[chain] - 1 - cycle] ^ cycle[0];
        unloaded++;
        if (test_scan_out[chain] !== expected) begin
          unload_errors[chain]++;
          if (first_unload_error[chain] < 0) begin
            first_unload_error[chain] = cycle;
          end
          if (unload_errors[chain] <= errors_shown) begin
            $display("SCAN_CAPTURE_ERROR chain %0d unload bit %0d from flop %0d: out %b, expected %b", chain,
                     cycle, LENGTH[chain] - 1 - cycle, test_scan_out[chain], expected);
          end
        end
      end
      #1;
      tclk = 1'b1;
      #(TEST_PERIOD / 4);
      tclk = 1'b0;
      #(TEST_PERIOD / 2);
    end

    // report
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN_CAPTURE_CHAIN chain=%0d clock=%s length=%0d load_errors=%0d changed=%0d masked=%0d capture_errors=%0d unload_errors=%0d first_unload_error=%0d",
               chain, CLOCK[chain], LENGTH[chain], load_errors[chain], changed[chain], masked[chain],
               capture_errors[chain], unload_errors[chain], first_unload_error[chain]);
      total_errors += load_errors[chain] + capture_errors[chain] + unload_errors[chain];
      if (CLOCK[chain] != domain) begin
        total_errors += changed[chain];
      end
    end
    $display("SCAN_CAPTURE_PULSES mclk=%0d fclk=%0d pclk=%0d", mclk_pulses, fclk_pulses, pclk_pulses);
    if ((domain == "mclk" ? mclk_pulses : fclk_pulses) != 2 || (domain == "mclk" ? fclk_pulses : mclk_pulses) != 0
        || pclk_pulses != 0) begin
      total_errors++;
    end
    $display("SCAN_CAPTURE_RESULT domain=%s seed=%0d chains=%0d unloaded=%0d errors=%0d", domain, seed, CHAINS,
             unloaded, total_errors);
    $finish;
  end

endmodule
