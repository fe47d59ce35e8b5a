module row_predictor
  import hooghly_pkg::ROW_BITS;
#(
  parameter int ENTRY_BITS = 5
) (
  input  logic                 clock,
  input  logic                 mclk_reset,
  input  logic                 scan_enable,
  input  logic [7:0]           keep_open_threshold,

  // command issued by the last pick
  input  logic                 command_valid,
  input  logic                 command_activate,
  input  logic                 command_precharge,
  input  logic                 command_rank_wide,
  input  logic                 command_read,
  input  logic                 command_write,
  input  logic [5:0]           command_bank,
  input  logic [ROW_BITS-1:0]  command_row,

  // write taken into the write queue
  input  logic                 lookup_request,
  input  logic [5:0]           lookup_bank,
  input  logic [ROW_BITS-1:0]  lookup_row,
  input  logic [ENTRY_BITS-1:0] lookup_entry,

  // lookup result after a column command
  output logic                 prediction_valid,
  output logic [5:0]           prediction_bank,
  output logic                 prediction_keep,
  output logic [63:0]          keep_open,

  // batch marks: the written entry's own lookup, and every counter read after a command
  output logic                 batch_valid,
  output logic [ENTRY_BITS-1:0] batch_entry,
  output logic                 batch_keep,
  output logic                 mark_valid,
  output logic [5:0]           mark_bank,
  output logic [5:0]           mark_hash,
  output logic                 mark_keep
);

  // per-bank row state
  logic [63:0]    active;
  logic [63:0]    accessed;
  logic [63:0]    reused;
  logic [63:0][5:0] row_hash;
  logic [5:0]     command_hash;
  logic [5:0]     bank_hash;

  // clear sequence
  logic [8:0]     clear_count;
  logic           clearing;

  // event pipeline
  logic           event_valid;
  logic           event_lookup;
  logic           event_increment;
  logic           event_decrement;
  logic [5:0]     event_bank;
  logic [1:0]     event_sram;
  logic [7:0]     event_address;
  logic [1:0]     event_byte;
  logic           event_go;

  logic           read_valid;
  logic           read_zero;
  logic           read_lookup;
  logic           read_increment;
  logic           read_decrement;
  logic [5:0]     read_bank;
  logic [1:0]     read_sram;
  logic [7:0]     read_address;
  logic [1:0]     read_byte;

  logic           word_valid;
  logic           word_zero;
  logic           word_lookup;
  logic           word_increment;
  logic           word_decrement;
  logic [5:0]     word_bank;
  logic [1:0]     word_sram;
  logic [7:0]     word_address;
  logic [1:0]     word_byte;
  logic [31:0]    word_read [4];

  logic           write_valid;
  logic [1:0]     write_sram;
  logic [7:0]     write_address;
  logic [31:0]    write_word;

  logic [31:0]    read_data [4];
  logic [31:0]    current_word;
  logic [7:0]     current_count;
  logic [7:0]     updated_count;
  logic [31:0]    updated_word;

  logic           bank_column;
  logic           bank_precharge;

  // lookup pipeline
  logic [5:0]     arrival_hash;
  logic           lookup_valid;
  logic [1:0]     lookup_sram;
  logic [7:0]     lookup_address;
  logic [1:0]     lookup_byte;
  logic [ENTRY_BITS-1:0] lookup_held;
  logic           lookup_stale;
  logic           lookup_go;
  logic           probe_valid;
  logic [1:0]     probe_sram;
  logic [1:0]     probe_byte;
  logic [ENTRY_BITS-1:0] probe_entry;
  logic           found_valid;
  logic [1:0]     found_sram;
  logic [1:0]     found_byte;
  logic [ENTRY_BITS-1:0] found_entry;
  logic [31:0]    found_word;
  logic [7:0]     found_count;

  assign command_hash = command_row[5:0] ^ command_row[11:6] ^ {2'b00, command_row[15:12]};
  assign bank_hash = row_hash[command_bank];
  assign bank_column = command_valid & (command_read | command_write);
  assign bank_precharge = command_valid & command_precharge;

  function automatic logic closes(input logic [5:0] bank, input logic valid, input logic activate,
                                  input logic precharge, input logic rank_wide, input logic [5:0] target);
    return valid & (((activate | precharge) & (bank == target)) | (rank_wide & (bank[5] == target[5])));
  endfunction

  // row state per bank
  for (genvar b = 0; b < 64; b++) begin : g_bank
    logic selected;
    logic rank_selected;

    assign selected = command_valid & (command_bank == 6'(b));
    assign rank_selected = command_valid & command_rank_wide & (command_bank[5] == b[5]);

    always_ff @(posedge clock) begin
      if (mclk_reset) begin
        active[b] <= 1'b0;
        accessed[b] <= 1'b0;
        reused[b] <= 1'b0;
        keep_open[b] <= 1'b0;
      end else begin
        if (selected & command_activate) begin
          active[b] <= 1'b1;
          accessed[b] <= 1'b0;
          reused[b] <= 1'b0;
        end else if ((selected & command_precharge) | rank_selected) begin
          active[b] <= 1'b0;
        end else if (selected & (command_read | command_write)) begin
          accessed[b] <= 1'b1;
          reused[b] <= reused[b] | accessed[b];
        end
        if ((selected & (command_activate | command_precharge)) | rank_selected) begin
          keep_open[b] <= 1'b0;
        end else if (prediction_valid & (prediction_bank == 6'(b))) begin
          keep_open[b] <= prediction_keep;
        end
      end
    end

    logic hash_clock;

    clock_gate u_hash_gate (
      .clock       (clock),
      .enable      (selected & command_activate),
      .test_enable (scan_enable),
      .gated_clock (hash_clock)
    );

    always_ff @(posedge hash_clock) begin
      row_hash[b] <= command_hash;
    end
  end

  // clear all four macros after reset; counters read as zero meanwhile
  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  assign clearing = ~clear_count[8];

  // event: lookup and increment on a column command, decrement on a precharge of an unused row
  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      event_valid <= 1'b0;
      event_lookup <= 1'b0;
      event_increment <= 1'b0;
      event_decrement <= 1'b0;
    end else begin
      event_valid <= bank_column | (bank_precharge & active[command_bank] & ~reused[command_bank]);
      event_lookup <= bank_column;
      event_increment <= bank_column & accessed[command_bank];
      event_decrement <= bank_precharge & active[command_bank] & ~reused[command_bank];
    end
  end

  always_ff @(posedge clock) begin
    event_bank <= command_bank;
    event_sram <= command_bank[4:3];
    event_address <= {command_bank[5], command_bank[2], command_bank[1:0], bank_hash[5:2]};
    event_byte <= bank_hash[1:0];
  end

  // the write of an earlier event owns the port, so an event meeting it is dropped
  assign event_go = event_valid & (clearing | ~(write_valid & (write_sram == event_sram)));

  // lookup of a written entry's counter, loaded at the queue write
  // it has the port last, after the clear, the event read and the update write
  assign arrival_hash = lookup_row[5:0] ^ lookup_row[11:6] ^ {2'b00, lookup_row[15:12]};

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_request;
    end
  end

  always_ff @(posedge clock) begin
    lookup_sram <= lookup_bank[4:3];
    lookup_address <= {lookup_bank[5], lookup_bank[2], lookup_bank[1:0], arrival_hash[5:2]};
    lookup_byte <= arrival_hash[1:0];
    lookup_held <= lookup_entry;
  end

  // an update of the same counter still in the read or modify stage would be missed, so the
  // lookup is dropped and the mark result of that update sets the entry instead
  assign lookup_stale = (read_valid & (read_sram == lookup_sram) & (read_address == lookup_address)
                         & (read_byte == lookup_byte))
                      | (word_valid & (word_sram == lookup_sram) & (word_address == lookup_address)
                         & (word_byte == lookup_byte));
  assign lookup_go = lookup_valid & ~clearing & ~lookup_stale
                   & ~(event_go & (event_sram == lookup_sram))
                   & ~(write_valid & (write_sram == lookup_sram));

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      read_valid <= 1'b0;
      read_zero <= 1'b0;
      read_lookup <= 1'b0;
      read_increment <= 1'b0;
      read_decrement <= 1'b0;
      word_valid <= 1'b0;
      word_zero <= 1'b0;
      word_lookup <= 1'b0;
      word_increment <= 1'b0;
      word_decrement <= 1'b0;
    end else begin
      read_valid <= event_go;
      read_zero <= clearing;
      read_lookup <= event_go & event_lookup & ~closes(event_bank, command_valid, command_activate,
                                                       command_precharge, command_rank_wide, command_bank);
      read_increment <= event_increment;
      read_decrement <= event_decrement;
      word_valid <= read_valid;
      word_zero <= read_zero;
      word_lookup <= read_lookup & ~closes(read_bank, command_valid, command_activate,
                                           command_precharge, command_rank_wide, command_bank);
      word_increment <= read_increment;
      word_decrement <= read_decrement;
    end
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      probe_valid <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      probe_valid <= lookup_go;
      found_valid <= probe_valid;
    end
  end

  always_ff @(posedge clock) begin
    probe_sram <= lookup_sram;
    probe_byte <= lookup_byte;
    probe_entry <= lookup_held;
    found_sram <= probe_sram;
    found_byte <= probe_byte;
    found_entry <= probe_entry;
  end

  always_ff @(posedge clock) begin
    read_bank <= event_bank;
    read_sram <= event_sram;
    read_address <= event_address;
    read_byte <= event_byte;
    word_bank <= read_bank;
    word_sram <= read_sram;
    word_address <= read_address;
    word_byte <= read_byte;
  end

  // macro outputs straight into flops
  for (genvar s = 0; s < 4; s++) begin : g_capture
    always_ff @(posedge clock) begin
      word_read[s] <= read_data[s];
    end
  end

  // modify
  assign current_word = word_zero ? 32'd0 : word_read[word_sram];
  assign current_count = current_word[8*word_byte +: 8];

  always_comb begin
    updated_count = current_count;
    if (word_increment & (current_count != 8'hff)) begin
      updated_count = current_count + 8'd1;
    end else if (word_decrement & (current_count != 8'h00)) begin
      updated_count = current_count - 8'd1;
    end
  end

  // one mux per byte lane, because synthesis lost the new count when it was written
  // through a variable part-select over a default assignment
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign updated_word[8*k +: 8] = (word_byte == 2'(k)) ? updated_count : current_word[8*k +: 8];
  end

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      write_valid <= 1'b0;
      prediction_valid <= 1'b0;
      prediction_keep <= 1'b0;
    end else begin
      write_valid <= word_valid & ~word_zero & (word_increment | word_decrement);
      prediction_valid <= word_valid & word_lookup & ~closes(word_bank, command_valid, command_activate,
                                                             command_precharge, command_rank_wide, command_bank);
      prediction_keep <= word_valid & word_lookup & (updated_count >= keep_open_threshold);
    end
  end

  always_ff @(posedge clock) begin
    write_sram <= word_sram;
    write_address <= word_address;
    write_word <= updated_word;
    prediction_bank <= word_bank;
  end

  // every counter read after a command, for the marks of the queued writes
  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      mark_valid <= 1'b0;
      mark_keep <= 1'b0;
    end else begin
      mark_valid <= word_valid;
      mark_keep <= word_valid & (updated_count >= keep_open_threshold);
    end
  end

  always_ff @(posedge clock) begin
    mark_bank <= word_bank;
    mark_hash <= {word_address[3:0], word_byte};
  end

  // lookup result
  // an entry is picked no earlier than two edges after its write (three for a write, whose
  // data flag loads a cycle late), so it cannot be written again before the edge that loads
  // this result; only this stage compares the entry being written, and a later write clears
  // the mark in the queue itself
  assign found_word = word_read[found_sram];
  assign found_count = found_word[8*found_byte +: 8];

  always_ff @(posedge clock) begin
    if (mclk_reset) begin
      batch_valid <= 1'b0;
      batch_keep <= 1'b0;
    end else begin
      batch_valid <= found_valid & ~(lookup_request & (lookup_entry == found_entry));
      batch_keep <= found_valid & (found_count >= keep_open_threshold);
    end
  end

  always_ff @(posedge clock) begin
    batch_entry <= found_entry;
  end

  // macros, one per pair of bank groups
  for (genvar s = 0; s < 4; s++) begin : g_sram
    logic        read_request;
    logic        write_request;
    logic        chip_enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;
    logic        lookup_read;

    assign read_request = event_go & ~clearing & (event_sram == 2'(s));
    assign write_request = write_valid & ~clearing & (write_sram == 2'(s));
    assign lookup_read = lookup_go & (lookup_sram == 2'(s));
    assign chip_enable = clearing | read_request | write_request | lookup_read;
    assign write_enable = clearing | write_request;
    assign address = clearing ? clear_count[7:0]
                   : (write_request ? write_address
                   : ((event_valid & (event_sram == 2'(s))) ? event_address : lookup_address));
    assign write_data = write_request ? write_word : 32'd0;

    sram_256x32 u_sram (
      .clock        (clock),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[s])
    );
  end

endmodule
