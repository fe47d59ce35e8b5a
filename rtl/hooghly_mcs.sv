// the line is mesh_req_addr[33:6] (the channel is chosen upstream from the
// other bits), and the scan chains are stitched after placement
/* verilator lint_off UNUSEDSIGNAL */
module hooghly_mcs #(
  parameter int QUEUE_DEPTH = 24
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
  /* verilator lint_on UNUSEDSIGNAL */

  import hooghly_pkg::*;

  // clock roots
  logic mclk_root;
  logic fclk_root;
  logic pclk_root;

  clock_controller u_mclk_controller (
    .functional_clock(mclk),
    .test_clock(tclk),
    .test_mode(test_mode),
    .scan_enable(test_scan_en),
    .capture(test_capture_mclk),
    .clock_out(mclk_root)
  );

  clock_controller u_fclk_controller (
    .functional_clock(fclk),
    .test_clock(tclk),
    .test_mode(test_mode),
    .scan_enable(test_scan_en),
    .capture(test_capture_fclk),
    .clock_out(fclk_root)
  );

  clock_mux u_pclk_mux (
    .clock_0(pclk),
    .clock_1(tclk),
    .select(test_mode),
    .clock_out(pclk_root)
  );

  // resets, one synchronizer per source and destination clock
  logic mclk_reset;
  logic fclk_reset_in_mclk;
  logic fclk_reset;
  logic mclk_reset_in_fclk;
  logic pclk_reset;

  reset_synchronizer u_mclk_reset_sync (
    .clock(mclk_root),
    .reset_n_in(mclk_rst_n),
    .test_mode(test_mode),
    .reset(mclk_reset)
  );

  reset_synchronizer u_fclk_reset_sync_mclk (
    .clock(mclk_root),
    .reset_n_in(fclk_rst_n),
    .test_mode(test_mode),
    .reset(fclk_reset_in_mclk)
  );

  reset_synchronizer u_fclk_reset_sync (
    .clock(fclk_root),
    .reset_n_in(fclk_rst_n),
    .test_mode(test_mode),
    .reset(fclk_reset)
  );

  reset_synchronizer u_mclk_reset_sync_fclk (
    .clock(fclk_root),
    .reset_n_in(mclk_rst_n),
    .test_mode(test_mode),
    .reset(mclk_reset_in_fclk)
  );

  reset_synchronizer u_pclk_reset_sync (
    .clock(pclk_root),
    .reset_n_in(pclk_rst_n),
    .test_mode(test_mode),
    .reset(pclk_reset)
  );

  // traffic reset in each fast domain
  logic traffic_reset_mclk;
  logic traffic_reset_fclk;

  assign traffic_reset_mclk = mclk_reset | fclk_reset_in_mclk;
  assign traffic_reset_fclk = fclk_reset | mclk_reset_in_fclk;

  // settings
  settings_t settings;

  apb_registers #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_apb_registers (
    .pclk(pclk_root),
    .pclk_reset(pclk_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mclk(mclk_root),
    .mclk_reset(mclk_reset),
    .scan_enable(test_scan_en),
    .settings(settings)
  );

  // request path
  logic          traffic_ready;
  logic          link_up;
  logic          request_push;
  logic          request_push_write;
  line_address_t request_push_line;
  logic [9:0]    request_push_tag;
  logic [5:0]    request_push_slot;
  logic [6:0]    read_entries_freed;
  logic          release_valid;
  logic [5:0]    release_slot;
  logic          release_pop;
  logic          write_buffer_even;
  logic          write_buffer_odd;
  logic [5:0]    write_buffer_slot;
  logic [319:0]  write_buffer_beat;
  logic          write_line_complete;

  assign mesh_link_up = link_up;

  request_ingress #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_request_ingress (
    .clock(fclk_root),
    .reset(traffic_reset_fclk),
    .scan_enable(test_scan_en),
    .traffic_ready(traffic_ready),
    .link_up(link_up),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_write(mesh_req_write),
    .mesh_req_line(mesh_req_addr[33:6]),
    .mesh_req_tag(mesh_req_tag),
    .mesh_req_rd_credit(mesh_req_rd_credit),
    .mesh_req_wr_credit(mesh_req_wr_credit),
    .mesh_wdata_valid(mesh_wdata_valid),
    .mesh_wdata_data(mesh_wdata_data),
    .mesh_wdata_credit(mesh_wdata_credit),
    .request_push(request_push),
    .request_write(request_push_write),
    .request_line(request_push_line),
    .request_tag(request_push_tag),
    .request_slot(request_push_slot),
    .read_entries_freed(read_entries_freed),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .release_pop(release_pop),
    .buffer_write_even(write_buffer_even),
    .buffer_write_odd(write_buffer_odd),
    .buffer_write_slot(write_buffer_slot),
    .buffer_write_beat(write_buffer_beat),
    .line_complete(write_line_complete)
  );

  logic          request_valid;
  logic          request_write;
  line_address_t request_line;
  logic [9:0]    request_tag;
  logic [5:0]    request_slot;
  logic          request_pop;

  request_fifo u_request_fifo (
    .write_clock(fclk_root),
    .write_reset(traffic_reset_fclk),
    .scan_enable(test_scan_en),
    .push(request_push),
    .push_write(request_push_write),
    .push_line(request_push_line),
    .push_tag(request_push_tag),
    .push_slot(request_push_slot),
    .read_clock(mclk_root),
    .read_reset(traffic_reset_mclk),
    .pop(request_pop),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_line(request_line),
    .request_tag(request_tag),
    .request_slot(request_slot)
  );

  // crossed counts
  logic [6:0] write_lines_complete;
  logic       read_entry_freed;

  count_crossing #(
    .WIDTH(7)
  ) u_write_lines_crossing (
    .source_clock(fclk_root),
    .source_reset(traffic_reset_fclk),
    .increment(write_line_complete),
    .destination_clock(mclk_root),
    .destination_reset(traffic_reset_mclk),
    .count(write_lines_complete)
  );

  count_crossing #(
    .WIDTH(7)
  ) u_read_credit_crossing (
    .source_clock(mclk_root),
    .source_reset(traffic_reset_mclk),
    .increment(read_entry_freed),
    .destination_clock(fclk_root),
    .destination_reset(traffic_reset_fclk),
    .count(read_entries_freed)
  );

  // scheduler
  logic       write_issue;
  logic [5:0] write_issue_slot;
  logic       read_issue;
  logic [9:0] read_issue_tag;
  logic       read_buffer_ready;

  command_path #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_command_path (
    .clock(mclk_root),
    .mclk_reset(mclk_reset),
    .scan_enable(test_scan_en),
    .traffic_reset(traffic_reset_mclk),
    .settings(settings),
    .dfi_init_complete(dfi_init_complete),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_line(request_line),
    .request_tag(request_tag),
    .request_slot(request_slot),
    .request_pop(request_pop),
    .write_lines_complete(write_lines_complete),
    .read_buffer_ready(read_buffer_ready),
    .traffic_ready(traffic_ready),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .write_issue(write_issue),
    .write_issue_slot(write_issue_slot),
    .read_issue(read_issue),
    .read_issue_tag(read_issue_tag),
    .read_entry_freed(read_entry_freed)
  );

  // write data
  logic         write_buffer_read_even;
  logic         write_buffer_read_odd;
  logic [5:0]   write_buffer_read_slot;
  logic         write_buffer_capture_odd;
  logic [319:0] write_buffer_read_beat;
  logic         release_push;
  logic [5:0]   release_push_slot;

  write_buffer u_write_buffer (
    .write_clock(fclk_root),
    .write_even(write_buffer_even),
    .write_odd(write_buffer_odd),
    .write_slot(write_buffer_slot),
    .write_beat(write_buffer_beat),
    .read_clock(mclk_root),
    .read_even(write_buffer_read_even),
    .read_odd(write_buffer_read_odd),
    .read_slot(write_buffer_read_slot),
    .capture_odd(write_buffer_capture_odd),
    .read_beat(write_buffer_read_beat)
  );

  dfi_write_data u_dfi_write_data (
    .clock(mclk_root),
    .reset(mclk_reset),
    .scan_enable(test_scan_en),
    .traffic_ready(traffic_ready),
    .t_wrdata_en(settings.t_wrdata_en),
    .write_issue(write_issue),
    .write_issue_slot(write_issue_slot),
    .buffer_read_even(write_buffer_read_even),
    .buffer_read_odd(write_buffer_read_odd),
    .buffer_read_slot(write_buffer_read_slot),
    .buffer_capture_odd(write_buffer_capture_odd),
    .buffer_read_beat(write_buffer_read_beat),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .release_push(release_push),
    .release_slot(release_push_slot)
  );

  slot_release_fifo u_slot_release_fifo (
    .write_clock(mclk_root),
    .write_reset(traffic_reset_mclk),
    .scan_enable(test_scan_en),
    .push(release_push),
    .push_slot(release_push_slot),
    .read_clock(fclk_root),
    .read_reset(traffic_reset_fclk),
    .pop(release_pop),
    .slot_valid(release_valid),
    .slot(release_slot)
  );

  // read data
  logic         read_buffer_write_even;
  logic         read_buffer_write_odd;
  logic         read_buffer_write_low;
  logic         read_buffer_write_high;
  logic [5:0]   read_buffer_write_line;
  logic [159:0] read_buffer_write_slice;
  logic         tag_write;
  logic [5:0]   tag_write_line;
  logic [9:0]   tag_write_data;
  logic         read_line_complete;
  logic [6:0]   read_lines_complete;
  logic         read_line_released;
  logic [6:0]   read_lines_released;
  logic         read_buffer_read_even;
  logic         read_buffer_read_odd;
  logic [5:0]   read_buffer_read_line;
  logic         read_buffer_capture_odd;
  logic [319:0] read_buffer_read_beat;
  logic [5:0]   tag_read_line;
  logic [9:0]   tag_read_data;

  dfi_read_data u_dfi_read_data (
    .clock(mclk_root),
    .mclk_reset(mclk_reset),
    .scan_enable(test_scan_en),
    .traffic_reset(traffic_reset_mclk),
    .traffic_ready(traffic_ready),
    .t_rddata_en(settings.t_rddata_en),
    .read_issue(read_issue),
    .read_issue_tag(read_issue_tag),
    .dfi_rddata_en(dfi_rddata_en),
    .dfi_rddata_valid(dfi_rddata_valid),
    .dfi_rddata(dfi_rddata),
    .buffer_write_even(read_buffer_write_even),
    .buffer_write_odd(read_buffer_write_odd),
    .buffer_write_low(read_buffer_write_low),
    .buffer_write_high(read_buffer_write_high),
    .buffer_write_line(read_buffer_write_line),
    .buffer_write_slice(read_buffer_write_slice),
    .tag_write(tag_write),
    .tag_write_line(tag_write_line),
    .tag_write_data(tag_write_data),
    .line_complete(read_line_complete),
    .lines_released(read_lines_released),
    .read_buffer_ready(read_buffer_ready)
  );

  read_buffer u_read_buffer (
    .write_clock(mclk_root),
    .scan_enable(test_scan_en),
    .write_even(read_buffer_write_even),
    .write_odd(read_buffer_write_odd),
    .write_low(read_buffer_write_low),
    .write_high(read_buffer_write_high),
    .write_line(read_buffer_write_line),
    .write_slice(read_buffer_write_slice),
    .tag_write(tag_write),
    .tag_write_line(tag_write_line),
    .tag_write_data(tag_write_data),
    .read_clock(fclk_root),
    .read_even(read_buffer_read_even),
    .read_odd(read_buffer_read_odd),
    .read_line(read_buffer_read_line),
    .capture_odd(read_buffer_capture_odd),
    .read_beat(read_buffer_read_beat),
    .tag_read_line(tag_read_line),
    .tag_read_data(tag_read_data)
  );

  count_crossing #(
    .WIDTH(7)
  ) u_read_lines_crossing (
    .source_clock(mclk_root),
    .source_reset(traffic_reset_mclk),
    .increment(read_line_complete),
    .destination_clock(fclk_root),
    .destination_reset(traffic_reset_fclk),
    .count(read_lines_complete)
  );

  count_crossing #(
    .WIDTH(7)
  ) u_read_release_crossing (
    .source_clock(fclk_root),
    .source_reset(traffic_reset_fclk),
    .increment(read_line_released),
    .destination_clock(mclk_root),
    .destination_reset(traffic_reset_mclk),
    .count(read_lines_released)
  );

  read_return u_read_return (
    .clock(fclk_root),
    .reset(traffic_reset_fclk),
    .scan_enable(test_scan_en),
    .link_up(link_up),
    .lines_complete(read_lines_complete),
    .line_released(read_line_released),
    .buffer_read_even(read_buffer_read_even),
    .buffer_read_odd(read_buffer_read_odd),
    .buffer_read_line(read_buffer_read_line),
    .buffer_capture_odd(read_buffer_capture_odd),
    .buffer_read_beat(read_buffer_read_beat),
    .tag_read_line(tag_read_line),
    .tag_read_data(tag_read_data),
    .mesh_rret_credit(mesh_rret_credit),
    .mesh_rret_valid(mesh_rret_valid),
    .mesh_rret_data(mesh_rret_data),
    .mesh_rret_tag(mesh_rret_tag)
  );

  // scan chains are stitched after placement
  assign test_scan_out = '0;

endmodule
