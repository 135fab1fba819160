// Lumut-FH shared types

package lumut_fh_pkg;

  localparam int KEY_BITS = 58;
  localparam int INSTRUMENTS = 4096;

  // Message kinds after extraction
  typedef enum logic [2:0] {
    KIND_ADD     = 3'd0,
    KIND_EXECUTE = 3'd1,
    KIND_CANCEL  = 3'd2,
    KIND_DELETE  = 3'd3,
    KIND_REPLACE = 3'd4,
    KIND_TRADE   = 3'd5
  } kind_e;

  // Event actions on the event link
  localparam logic [3:0] ACTION_ADD     = 4'd1;
  localparam logic [3:0] ACTION_EXECUTE = 4'd2;
  localparam logic [3:0] ACTION_CANCEL  = 4'd3;
  localparam logic [3:0] ACTION_DELETE  = 4'd4;
  localparam logic [3:0] ACTION_TRADE   = 4'd5;

  // Parsed message, one message queue entry
  typedef struct packed {
    logic [7:0]          letter;
    kind_e               kind;
    logic [63:0]         reference;
    logic [KEY_BITS-1:0] new_key;
    logic [4:0]          key_bank;
    logic [7:0]          key_set;
    logic [4:0]          new_bank;
    logic [7:0]          new_set;
    logic [15:0]         locate;
    logic                side;
    logic [31:0]         price;
    logic [31:0]         shares;
  } msg_t;

  // Event word, as driven on evt_data
  typedef struct packed {
    logic [7:0]  letter;
    logic [3:0]  action;
    logic        side;
    logic [2:0]  zero;
    logic [15:0] locate;
    logic [63:0] reference;
    logic [31:0] price;
    logic [31:0] shares;
    logic [31:0] open_shares;
  } event_t;

  // Counter pulses from the parser
  typedef struct packed {
    logic pkt_accepted;
    logic pkt_gap;
    logic pkt_duplicate;
    logic pkt_session;
    logic msg_handled;
    logic msg_unknown;
    logic msg_bad_length;
    logic msg_truncated;
    logic ref_rejected;
    logic ingress_stall;
  } parser_counts_t;

  // Counter pulses from the book builder
  typedef struct packed {
    logic filtered;
    logic add_duplicate;
    logic add_table_full;
    logic update_unknown;
    logic event_sent;
    logic ecc_corrected;
    logic ecc_uncorrectable;
    logic bank_stall;
  } book_counts_t;

  // Subscription table commands from the registers
  localparam logic [1:0] SUB_WRITE = 2'd1;
  localparam logic [1:0] SUB_READ  = 2'd2;
  localparam logic [1:0] SUB_RAW   = 2'd3;

  // Order-table entry, two to a bank word (way 0 in bits 127:0)
  typedef struct packed {
    logic        valid;
    logic [49:0] tag;
    logic [11:0] instrument;
    logic        side;
    logic [31:0] price;
    logic [31:0] open_shares;
  } entry_t;

  // Bank columns and channels of the floorplan
  // Banks stand in columns of four, west to east. Each side of the spine pairs its columns around a shared
  // channel from the outside in, and a side with an odd count keeps one column against the spine on its own.
  localparam int COLUMN_BANKS = 4;

  // Copies of each bank's read select, one for each slice of the word at the read pins
  localparam int SELECT_COPIES = 8;

  function automatic int bank_columns(int banks);
    return (banks + COLUMN_BANKS - 1) / COLUMN_BANKS;
  endfunction

  function automatic int west_columns(int banks);
    return (bank_columns(banks) + 1) / 2;
  endfunction

  function automatic int column_channel(int column, int banks);
    int west;
    int east;
    west = west_columns(banks);
    east = bank_columns(banks) - west;
    if (column < west) begin
      return column / 2;
    end
    if (east % 2 == 1) begin
      return (west + 1) / 2 + (column - west + 1) / 2;
    end
    return (west + 1) / 2 + (column - west) / 2;
  endfunction

  function automatic int bank_channel(int bank, int banks);
    return column_channel(bank / COLUMN_BANKS, banks);
  endfunction

  function automatic int channel_count(int banks);
    return column_channel(bank_columns(banks) - 1, banks) + 1;
  endfunction

  function automatic int channel_columns(int channel, int banks);
    int columns;
    columns = 0;
    for (int c = 0; c < bank_columns(banks); c++) begin
      if (column_channel(c, banks) == channel) begin
        columns++;
      end
    end
    return columns;
  endfunction

  function automatic int channel_first_column(int channel, int banks);
    for (int c = 0; c < bank_columns(banks); c++) begin
      if (column_channel(c, banks) == channel) begin
        return c;
      end
    end
    return 0;
  endfunction

endpackage
