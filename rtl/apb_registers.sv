module apb_registers #(
  parameter int QUEUE_DEPTH = 40
) (
  input  logic                  pclk,
  input  logic                  pclk_reset,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  // no field reaches above bit 15, and pprot is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  input  logic [3:0]            apb_pstrb,
  input  logic [2:0]            apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  input  logic                  mclk,
  input  logic                  mclk_reset,
  input  logic                  scan_enable,
  output hooghly_pkg::settings_t settings
);

  import hooghly_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h484D_4353;

  function automatic settings_t reset_values();
    settings_t value;
    value = SETTINGS_RESET;
    value.write_high = 8'(QUEUE_DEPTH * 3 / 4);
    value.write_low = 8'(QUEUE_DEPTH / 4);
    return value;
  endfunction

  localparam settings_t RESET_VALUES = reset_values();

  function automatic logic [7:0] write_byte(logic [7:0] old_value);
    return apb_pstrb[0] ? apb_pwdata[7:0] : old_value;
  endfunction

  function automatic logic [15:0] write_half(logic [15:0] old_value);
    logic [15:0] value;
    value[7:0] = apb_pstrb[0] ? apb_pwdata[7:0] : old_value[7:0];
    value[15:8] = apb_pstrb[1] ? apb_pwdata[15:8] : old_value[15:8];
    return value;
  endfunction

  settings_t programmed_q;
  logic [31:0] read_value;
  logic mapped;
  logic setting;
  logic [31:0] read_data_q;
  logic error_q;
  logic transfer;
  logic register_write;
  logic apply_write;
  logic apply_request_q;
  logic apply_acknowledge_sync;
  logic apply_pending;
  logic apply_request_sync;
  logic apply_acknowledge_q;
  logic apply_load;

  // decode and read
  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    setting = 1'b1;
    case (apb_paddr)
      12'h000: begin
        read_value[0] = apply_pending;
        setting = 1'b0;
      end
      12'h004: begin
        read_value = ID_VALUE;
        setting = 1'b0;
      end
      12'h010: read_value[7:0] = programmed_q.t_rcd;
      12'h014: read_value[7:0] = programmed_q.t_rp;
      12'h018: read_value[7:0] = programmed_q.t_ras;
      12'h01C: read_value[7:0] = programmed_q.t_rc;
      12'h020: read_value[7:0] = programmed_q.t_rrd_s;
      12'h024: read_value[7:0] = programmed_q.t_rrd_l;
      12'h028: read_value[7:0] = programmed_q.t_faw;
      12'h02C: read_value[7:0] = programmed_q.t_ccd_s;
      12'h030: read_value[7:0] = programmed_q.t_ccd_l;
      12'h034: read_value[7:0] = programmed_q.t_wtr_s;
      12'h038: read_value[7:0] = programmed_q.t_wtr_l;
      12'h03C: read_value[7:0] = programmed_q.t_rtw;
      12'h040: read_value[7:0] = programmed_q.t_wr;
      12'h044: read_value[7:0] = programmed_q.t_rtp;
      12'h048: read_value[7:0] = programmed_q.t_rank;
      12'h04C: read_value[7:0] = programmed_q.t_rddata_en;
      12'h050: read_value[7:0] = programmed_q.t_wrdata_en;
      12'h054: read_value[15:0] = programmed_q.t_refi;
      12'h058: read_value[15:0] = programmed_q.t_rfc;
      12'h080: read_value[7:0] = programmed_q.write_high;
      12'h084: read_value[7:0] = programmed_q.write_low;
      12'h088: read_value[7:0] = programmed_q.drain_writes;
      12'h08C: read_value[15:0] = programmed_q.drain_read_age;
      12'h090: read_value[15:0] = programmed_q.starve_age;
      12'h094: read_value[7:0] = programmed_q.keep_open_threshold;
      12'h098: read_value[0] = programmed_q.speculative_enable;
      default: begin
        mapped = 1'b0;
        setting = 1'b0;
      end
    endcase
  end

  // Response is registered in the setup phase and held through the access
  // phase. A setting written while an apply is pending is refused with
  // pslverr, because the mclk side may still be loading the old values.
  always_ff @(posedge pclk) begin
    read_data_q <= read_value & {32{apb_psel & ~apb_pwrite}};
    error_q <= apb_psel & (~mapped | (apb_pwrite & setting & apply_pending));
  end

  assign apb_prdata = read_data_q;
  assign apb_pslverr = error_q;
  assign apb_pready = ~pclk_reset;

  // register file
  assign transfer = apb_psel & apb_penable & ~pclk_reset;
  assign register_write = transfer & apb_pwrite & ~error_q;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      programmed_q <= RESET_VALUES;
    end else if (register_write) begin
      case (apb_paddr)
        12'h010: programmed_q.t_rcd <= write_byte(programmed_q.t_rcd);
        12'h014: programmed_q.t_rp <= write_byte(programmed_q.t_rp);
        12'h018: programmed_q.t_ras <= write_byte(programmed_q.t_ras);
        12'h01C: programmed_q.t_rc <= write_byte(programmed_q.t_rc);
        12'h020: programmed_q.t_rrd_s <= write_byte(programmed_q.t_rrd_s);
        12'h024: programmed_q.t_rrd_l <= write_byte(programmed_q.t_rrd_l);
        12'h028: programmed_q.t_faw <= write_byte(programmed_q.t_faw);
        12'h02C: programmed_q.t_ccd_s <= write_byte(programmed_q.t_ccd_s);
        12'h030: programmed_q.t_ccd_l <= write_byte(programmed_q.t_ccd_l);
        12'h034: programmed_q.t_wtr_s <= write_byte(programmed_q.t_wtr_s);
        12'h038: programmed_q.t_wtr_l <= write_byte(programmed_q.t_wtr_l);
        12'h03C: programmed_q.t_rtw <= write_byte(programmed_q.t_rtw);
        12'h040: programmed_q.t_wr <= write_byte(programmed_q.t_wr);
        12'h044: programmed_q.t_rtp <= write_byte(programmed_q.t_rtp);
        12'h048: programmed_q.t_rank <= write_byte(programmed_q.t_rank);
        12'h04C: programmed_q.t_rddata_en <= write_byte(programmed_q.t_rddata_en);
        12'h050: programmed_q.t_wrdata_en <= write_byte(programmed_q.t_wrdata_en);
        12'h054: programmed_q.t_refi <= write_half(programmed_q.t_refi);
        12'h058: programmed_q.t_rfc <= write_half(programmed_q.t_rfc);
        12'h080: programmed_q.write_high <= write_byte(programmed_q.write_high);
        12'h084: programmed_q.write_low <= write_byte(programmed_q.write_low);
        12'h088: programmed_q.drain_writes <= write_byte(programmed_q.drain_writes);
        12'h08C: programmed_q.drain_read_age <= write_half(programmed_q.drain_read_age);
        12'h090: programmed_q.starve_age <= write_half(programmed_q.starve_age);
        12'h094: programmed_q.keep_open_threshold <= write_byte(programmed_q.keep_open_threshold);
        12'h098: programmed_q.speculative_enable <= apb_pstrb[0] ? apb_pwdata[0] : programmed_q.speculative_enable;
        default: programmed_q <= programmed_q;
      endcase
    end
  end

  // apply request, held until the acknowledge has come and gone
  assign apply_write = register_write & (apb_paddr == 12'h000) & apb_pstrb[0] & apb_pwdata[0];
  assign apply_pending = apply_request_q | apply_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      apply_request_q <= 1'b0;
    end else begin
      apply_request_q <= ~apply_acknowledge_sync & (apply_request_q | apply_write);
    end
  end

  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_sync (
    .clock(pclk),
    .reset(pclk_reset),
    .data_in(apply_acknowledge_q),
    .data_out(apply_acknowledge_sync)
  );

  // mclk copies
  // The request synchronizer is kept out of the mclk reset. A request that
  // arrives during the reset is then acknowledged without a load, and every
  // load falls within four mclk cycles of the request edge, well inside the
  // pclk period for which the programmed values are held even through a pclk
  // reset.
  synchronizer #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clock(mclk),
    .reset(1'b0),
    .data_in(apply_request_q),
    .data_out(apply_request_sync)
  );

  assign apply_load = apply_request_sync & ~apply_acknowledge_q & ~mclk_reset;

  always_ff @(posedge mclk) begin
    apply_acknowledge_q <= apply_request_sync;
  end

  logic settings_clock;

  clock_gate u_settings_gate (
    .clock       (mclk),
    .enable      (apply_load | mclk_reset),
    .test_enable (scan_enable),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (mclk_reset) begin
      settings <= RESET_VALUES;
    end else begin
      settings <= programmed_q;
    end
  end

endmodule
