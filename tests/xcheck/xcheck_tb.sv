`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHECK_CYCLES = 2000;
  localparam realtime SKEW = 0.05;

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
  logic [159:0] dfi_rddata = '0;
  logic         dfi_rddata_valid = 1'b0;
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
    .dfi_rddata         (dfi_rddata),
    .dfi_rddata_valid   (dfi_rddata_valid),
    .dfi_init_complete  (dfi_init_complete),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'h0),
    .apb_pwdata         (32'h0),
    .apb_pstrb          (4'h0),
    .apb_pprot          (3'h0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr)
  );

  always #(0.4165) mclk = ~mclk;
  always #(0.357) fclk = ~fclk;
  always #(5.0) pclk = ~pclk;

  // an input held unknown, to see the check fail
  bit inject = 0;

  // checked from the first edge after the resets are released
  bit checking = 0;
  int checked = 0;
  int unknown_cycles = 0;
  string first_unknown = "";

  function automatic void check(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s unknown at %t", name, $realtime);
      end
      unknown_cycles++;
    end
  endfunction

  always @(posedge mclk) begin
    #(SKEW);
    if (checking) begin
      checked++;
      check("dfi_cs_n_p0", 16'(dfi_cs_n_p0));
      check("dfi_cs_n_p1", 16'(dfi_cs_n_p1));
      check("dfi_address_p0", 16'(dfi_address_p0));
      check("dfi_address_p1", 16'(dfi_address_p1));
      check("dfi_wrdata_en", 16'(dfi_wrdata_en));
      check("dfi_rddata_en", 16'(dfi_rddata_en));
      check("mesh_req_rd_credit", 16'(mesh_req_rd_credit));
      check("mesh_req_wr_credit", 16'(mesh_req_wr_credit));
      check("mesh_wdata_credit", 16'(mesh_wdata_credit));
      check("mesh_rret_valid", 16'(mesh_rret_valid));
      check("mesh_link_up", 16'(mesh_link_up));
      check("apb_pready", 16'(apb_pready));
      check("apb_pslverr", 16'(apb_pslverr));
      if (mesh_rret_valid === 1'b1) begin
        check("mesh_rret_tag", 16'(mesh_rret_tag));
      end
    end
  end

  // phy: read slices back three cycles after their enable
  logic [2:0] rddata_delay = '0;
  always @(posedge mclk) begin
    #(SKEW);
    rddata_delay = {rddata_delay[1:0], dfi_rddata_en === 1'b1};
    dfi_rddata_valid = rddata_delay[2];
    dfi_rddata = {5{32'h5A5A_0000 + 32'(checked)}};
  end

  // mesh: a read as soon as a credit allows, then reads and writes in turn
  int rd_credits = 0;
  int wr_credits = 0;
  int wdata_credits = 0;
  int beats_owed = 0;
  int rret_owed = 0;
  bit link_seen = 0;
  int sent = 0;

  always @(posedge fclk) begin
    int new_rd;
    int new_wr;
    int new_wdata;
    #(SKEW);
    new_rd = (mesh_req_rd_credit === 1'b1) ? 1 : 0;
    new_wr = (mesh_req_wr_credit === 1'b1) ? 1 : 0;
    new_wdata = (mesh_wdata_credit === 1'b1) ? 1 : 0;
    if (mesh_link_up === 1'b1 && !link_seen) begin
      link_seen = 1;
      rret_owed += 4;
    end
    if (mesh_rret_valid === 1'b1) begin
      rret_owed++;
    end

    mesh_req_valid = 1'b0;
    if (link_seen && sent < 400) begin
      if (sent % 3 != 1 && rd_credits > 0) begin
        mesh_req_valid = 1'b1;
        mesh_req_write = 1'b0;
        rd_credits--;
      end else if (sent % 3 == 1 && wr_credits > 0) begin
        mesh_req_valid = 1'b1;
        mesh_req_write = 1'b1;
        wr_credits--;
        beats_owed += 2;
      end
      if (mesh_req_valid) begin
        mesh_req_addr = {14'h0, 16'(sent % 5), 1'(sent % 2), 2'(sent % 4), 3'(sent % 8), 6'(sent % 16), 6'h0};
        mesh_req_tag = 10'(sent);
        sent++;
      end
    end

    mesh_wdata_valid = 1'b0;
    if (beats_owed > 0 && wdata_credits > 0) begin
      mesh_wdata_valid = 1'b1;
      mesh_wdata_data = {10{32'hC0DE_0000 + 32'(beats_owed)}};
      beats_owed--;
      wdata_credits--;
    end

    if (inject && link_seen) begin
      mesh_rret_credit = 1'bx;
    end else begin
      mesh_rret_credit = link_seen && rret_owed > 0;
      if (link_seen && rret_owed > 0) begin
        rret_owed--;
      end
    end

    rd_credits += new_rd;
    wr_credits += new_wr;
    wdata_credits += new_wdata;
  end

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if ($test$plusargs("inject_x")) begin
      inject = 1;
    end
    #(41.0);
    pclk_rst_n = 1'b1;
    #(10.1);
    mclk_rst_n = 1'b1;
    fclk_rst_n = 1'b1;
    dfi_init_complete = 1'b1;

    // a request in the first cycle after the reset, which the block must ignore
    @(posedge fclk);
    #(SKEW);
    mesh_req_valid = 1'b1;
    mesh_req_addr = 48'h0000_0001_0040;
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge mclk);
    #(1.0);
    $display("checked %0d mclk cycles, %0d requests sent, %0d cycles with an unknown output", checked, sent,
             unknown_cycles);
    if (!link_seen || sent == 0) begin
      $display("no traffic reached the block");
      $display("XCHECK FAIL");
    end else if (unknown_cycles > 0) begin
      $display("first: %s", first_unknown);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
