module hooghly_mcs #(
  parameter int QUEUE_DEPTH = 40
) (
  // clocks and resets
  input  logic         mclk,
  input  logic         fclk,
  input  logic         pclk,
  input  logic         tclk,
  input  logic         mclk_rst_n,
  input  logic         fclk_rst_n,
  input  logic         pclk_rst_n,

  // test
  input  logic         test_mode,
  input  logic         test_scan_en,
  input  logic         test_capture_mclk,
  input  logic         test_capture_fclk,
  input  logic [15:0]  test_scan_in,
  output logic [15:0]  test_scan_out,

  // mesh requests
  input  logic         mesh_req_valid,
  input  logic         mesh_req_write,
  input  logic [47:0]  mesh_req_addr,
  input  logic [9:0]   mesh_req_tag,
  output logic         mesh_req_rd_credit,
  output logic         mesh_req_wr_credit,

  // mesh write data
  input  logic         mesh_wdata_valid,
  input  logic [319:0] mesh_wdata_data,
  output logic         mesh_wdata_credit,

  // mesh read return
  output logic         mesh_rret_valid,
  output logic [319:0] mesh_rret_data,
  output logic [9:0]   mesh_rret_tag,
  input  logic         mesh_rret_credit,

  output logic         mesh_link_up,

  // dfi command
  output logic [13:0]  dfi_address_p0,
  output logic [13:0]  dfi_address_p1,
  output logic [1:0]   dfi_cs_n_p0,
  output logic [1:0]   dfi_cs_n_p1,

  // dfi write data
  output logic [159:0] dfi_wrdata,
  output logic         dfi_wrdata_en,

  // dfi read data
  output logic         dfi_rddata_en,
  input  logic [159:0] dfi_rddata,
  input  logic         dfi_rddata_valid,

  input  logic         dfi_init_complete,

  // apb
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

endmodule
