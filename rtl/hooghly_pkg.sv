package hooghly_pkg;

  // line address fields, taken from mesh_req_addr[33:6]
  localparam int LINE_BITS = 28;
  localparam int COLUMN_BITS = 6;
  localparam int BANK_GROUP_BITS = 3;
  localparam int BANK_BITS = 2;
  localparam int ROW_BITS = 16;
  localparam int RANKS = 2;
  localparam int BANKS_PER_RANK = 32;
  localparam int BANK_INDEX_BITS = 6;

  localparam int TAG_BITS = 10;
  localparam int SLOT_BITS = 6;
  localparam int SLOTS = 64;
  localparam int WRITE_SEQUENCE_BITS = 7;

  localparam int BEAT_BITS = 320;
  localparam int SLICE_BITS = 160;
  localparam int CA_BITS = 14;
  localparam int BUFFER_MACROS = 10;

  // mclk cycles from the end of a traffic reset to link up
  localparam int GUARD_CYCLES = 256;

  typedef struct packed {
    logic [COLUMN_BITS-1:0] column;
    logic [BANK_GROUP_BITS-1:0] bank_group;
    logic [BANK_BITS-1:0] bank;
    logic rank;
    logic [ROW_BITS-1:0] row;
  } line_address_t;

  // mclk copies of the programmed settings, loaded by CTRL.APPLY
  typedef struct packed {
    logic [7:0] t_rcd;
    logic [7:0] t_rp;
    logic [7:0] t_ras;
    logic [7:0] t_rc;
    logic [7:0] t_rrd_s;
    logic [7:0] t_rrd_l;
    logic [7:0] t_faw;
    logic [7:0] t_ccd_s;
    logic [7:0] t_ccd_l;
    logic [7:0] t_wtr_s;
    logic [7:0] t_wtr_l;
    logic [7:0] t_rtw;
    logic [7:0] t_wr;
    logic [7:0] t_rtp;
    logic [7:0] t_rank;
    logic [7:0] t_rddata_en;
    logic [7:0] t_wrdata_en;
    logic [15:0] t_refi;
    logic [15:0] t_rfc;
    logic [7:0] write_high;
    logic [7:0] write_low;
    logic [7:0] drain_writes;
    logic [15:0] drain_read_age;
    logic [15:0] starve_age;
    logic [7:0] keep_open_threshold;
    logic speculative_enable;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    t_rcd: 8'd20,
    t_rp: 8'd20,
    t_ras: 8'd39,
    t_rc: 8'd59,
    t_rrd_s: 8'd4,
    t_rrd_l: 8'd6,
    t_faw: 8'd16,
    t_ccd_s: 8'd4,
    t_ccd_l: 8'd6,
    t_wtr_s: 8'd26,
    t_wtr_l: 8'd35,
    t_rtw: 8'd8,
    t_wr: 8'd59,
    t_rtp: 8'd9,
    t_rank: 8'd6,
    t_rddata_en: 8'd18,
    t_wrdata_en: 8'd17,
    t_refi: 16'd4680,
    t_rfc: 16'd354,
    write_high: 8'd30,
    write_low: 8'd10,
    drain_writes: 8'd32,
    drain_read_age: 16'd512,
    starve_age: 16'd1024,
    keep_open_threshold: 8'd2,
    speculative_enable: 1'b1
  };

endpackage
