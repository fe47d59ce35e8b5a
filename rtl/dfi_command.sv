module dfi_command
  import hooghly_pkg::ROW_BITS;
  import hooghly_pkg::COLUMN_BITS;
  import hooghly_pkg::CA_BITS;
  import hooghly_pkg::TAG_BITS;
  import hooghly_pkg::SLOT_BITS;
(
  input  logic                    clock,
  input  logic                    mclk_reset,

  // command issued by the last pick
  input  logic                    command_valid,
  input  logic                    command_activate,
  input  logic                    command_precharge,
  input  logic                    command_precharge_all,
  input  logic                    command_refresh,
  input  logic                    command_read,
  input  logic                    command_write,
  input  logic [5:0]              command_bank,
  input  logic [ROW_BITS-1:0]     command_row,
  input  logic [COLUMN_BITS-1:0]  command_column,
  input  logic [TAG_BITS-1:0]     command_tag,
  input  logic [SLOT_BITS-1:0]    command_slot,

  // dfi
  output logic [CA_BITS-1:0]      dfi_address_p0,
  output logic [CA_BITS-1:0]      dfi_address_p1,
  output logic [1:0]              dfi_cs_n_p0,
  output logic [1:0]              dfi_cs_n_p1,

  // data path
  output logic                    write_issue,
  output logic [SLOT_BITS-1:0]    write_issue_slot,
  output logic                    read_issue,
  output logic [TAG_BITS-1:0]     read_issue_tag,
  output logic                    read_entry_freed
);

  logic                rank;
  logic [2:0]          bank_group;
  logic [1:0]          bank;
  logic [CA_BITS-1:0]  first_half;
  logic [CA_BITS-1:0]  second_half;
  logic [1:0]          select;

  assign rank = command_bank[5];
  assign bank_group = command_bank[4:2];
  assign bank = command_bank[1:0];
  assign select = rank ? 2'b01 : 2'b10;

  // CA encoding, CA0 in bit 0
  // a RD or WR sets CA10 to keep the row open, a WR CA11 for a full write
  always_comb begin
    first_half = '0;
    second_half = '0;
    if (command_activate) begin
      first_half = {3'b000, bank_group, bank, command_row[3:0], 2'b00};
      second_half = {2'b00, command_row[15:4]};
    end else if (command_write) begin
      first_half = {3'b000, bank_group, bank, 1'b1, 5'b01101};
      second_half = {2'b00, 1'b1, 1'b1, 2'b00, command_column, 2'b00};
    end else if (command_read) begin
      first_half = {3'b000, bank_group, bank, 1'b1, 5'b11101};
      second_half = {2'b00, 1'b0, 1'b1, 2'b00, command_column, 2'b00};
    end else if (command_precharge) begin
      first_half = {3'b000, bank_group, bank, 1'b0, 5'b11011};
    end else if (command_precharge_all) begin
      first_half = {9'd0, 5'b01011};
    end else if (command_refresh) begin
      first_half = {1'b1, 8'd0, 5'b10011};
    end
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      dfi_address_p0 <= '0;
      dfi_address_p1 <= '0;
      dfi_cs_n_p0 <= 2'b11;
      dfi_cs_n_p1 <= 2'b11;
      write_issue <= 1'b0;
      read_issue <= 1'b0;
      read_entry_freed <= 1'b0;
      write_issue_slot <= '0;
      read_issue_tag <= '0;
    end else begin
      dfi_address_p0 <= command_valid ? first_half : '0;
      dfi_address_p1 <= (command_valid & (command_activate | command_read | command_write)) ? second_half : '0;
      dfi_cs_n_p0 <= command_valid ? select : 2'b11;
      dfi_cs_n_p1 <= 2'b11;
      write_issue <= command_valid & command_write;
      read_issue <= command_valid & command_read;
      read_entry_freed <= command_valid & command_read;
      write_issue_slot <= command_write ? command_slot : '0;
      read_issue_tag <= command_read ? command_tag : '0;
    end
  end

endmodule
