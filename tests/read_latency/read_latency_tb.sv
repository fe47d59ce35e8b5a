`timescale 1ns/1ps

module read_latency_tb;

  localparam int LIMIT = 5;
  localparam int READS = 4;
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
    .mesh_wdata_valid   (1'b0),
    .mesh_wdata_data    (320'h0),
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

  always #(0.4165) mclk = ~mclk;
  always #(0.357) fclk = ~fclk;
  always #(5.0) pclk = ~pclk;

  // queue write and RD, both sampled mid-cycle: a pop in cycle n writes the
  // queue at edge n + 1, and a RD seen in cycle m left its register at edge m
  longint edges = 0;
  longint queue_write_edge = -1;
  longint rd_edge = -1;
  bit probe_unknown = 0;

  always @(posedge mclk) begin
    edges++;
  end

  always @(negedge mclk) begin
    if ($isunknown(dut.u_command_path.request_pop) || $isunknown(dut.u_command_path.request_write)) begin
      if (mclk_rst_n && fclk_rst_n && edges > 40) begin
        probe_unknown = 1;
      end
    end else if (dut.u_command_path.request_pop && !dut.u_command_path.request_write) begin
      queue_write_edge = edges + 1;
    end
    if (dfi_cs_n_p0 == 2'b10 && dfi_address_p0[4:0] == 5'b11101) begin
      rd_edge = edges;
    end
  end

  // phy: every read slice back two cycles after its enable
  logic [1:0] rddata_delay = '0;
  always @(posedge mclk) begin
    rddata_delay <= {rddata_delay[0], dfi_rddata_en === 1'b1};
    dfi_rddata_valid <= rddata_delay[1];
  end

  // mesh: return-data credits at link up and for every beat
  int credits_owed = 0;
  bit link_seen = 0;
  always @(posedge fclk) begin
    #(SKEW);
    if (mesh_link_up === 1'b1 && !link_seen) begin
      link_seen = 1;
      credits_owed += 8;
    end
    if (mesh_rret_valid === 1'b1) begin
      credits_owed++;
    end
    mesh_rret_credit <= link_seen && credits_owed > 0;
    if (link_seen && credits_owed > 0) begin
      credits_owed--;
    end
  end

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

  bit have_credit = 0;
  always @(posedge fclk) begin
    if (mesh_req_rd_credit === 1'b1) begin
      have_credit = 1;
    end
  end

  task automatic send_read(logic [27:0] line, logic [9:0] tag);
    while (mesh_req_rd_credit !== 1'b1 && !have_credit) begin
      @(posedge fclk);
    end
    have_credit = 0;
    @(posedge fclk);
    #(SKEW);
    mesh_req_valid = 1'b1;
    mesh_req_addr = {14'h0, line, 6'h0};
    mesh_req_tag = tag;
    @(posedge fclk);
    #(SKEW);
    mesh_req_valid = 1'b0;
  endtask

  initial begin
    longint worst;
    longint latency;
    logic [27:0] line;
    worst = 0;
    #(41.0);
    pclk_rst_n = 1'b1;
    #(10.1);
    mclk_rst_n = 1'b1;
    fclk_rst_n = 1'b1;
    #(20.0);
    dfi_init_complete = 1'b1;

    // keep every row open after its column command
    apb_write(12'h094, 32'h0);
    apb_write(12'h000, 32'h1);
    wait (mesh_link_up === 1'b1);
    repeat (60) @(posedge fclk);

    // open the row, let every bank timer run out, then time reads to it
    line = {16'h0033, 1'b0, 2'd2, 3'd1, 6'd1};
    send_read(line, 10'd1);
    repeat (300) @(posedge mclk);
    for (int i = 0; i < READS; i++) begin
      queue_write_edge = -1;
      rd_edge = -1;
      line[5:0] = 6'(2 + i);
      send_read(line, 10'(2 + i));
      repeat (200) @(posedge mclk);
      if (queue_write_edge < 0 || rd_edge < 0) begin
        $display("READ_LATENCY missing: queue write at edge %0d, RD at edge %0d", queue_write_edge, rd_edge);
        $display("FAIL");
        $finish;
      end
      latency = rd_edge - queue_write_edge;
      $display("read %0d: queue write at mclk edge %0d, RD on the DFI outputs at edge %0d", i,
               queue_write_edge, rd_edge);
      if (latency > worst) begin
        worst = latency;
      end
    end
    $display("READ_LATENCY %0d", worst);
    if (probe_unknown) begin
      $display("a probe read unknown after reset");
      $display("FAIL");
    end else if (worst > LIMIT) begin
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

  initial begin
    #(20000.0);
    $display("READ_LATENCY timeout");
    $display("FAIL");
    $finish;
  end

endmodule
