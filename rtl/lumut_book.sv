// Book builder

module lumut_book
  import lumut_fh_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  output logic         ready,

  // Message queue head
  input  logic         head_valid,
  input  msg_t         head,
  output logic         head_pop,

  // Event link
  output logic [191:0] evt_data,
  output logic         evt_valid,
  input  logic         evt_ready,

  // Subscription-table access from the registers
  input  logic         sub_request,
  input  logic [1:0]   sub_command,
  input  logic [11:0]  sub_index,
  input  logic [31:0]  sub_write_data,
  input  logic [6:0]   sub_write_check,
  output logic         sub_done,
  output logic [31:0]  sub_read_data,
  output logic [6:0]   sub_read_check,

  output book_counts_t counts
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int TAG_BITS = KEY_BITS - 8;
  localparam int EVENT_DEPTH = 8;
  localparam int COUNT_BITS = $clog2(EVENT_DEPTH + 1);
  localparam int SWEEP_BITS = 11;
  localparam int CHANNELS = channel_count(BANKS);

  // Update carried down the pipeline
  typedef struct packed {
    logic [7:0]           letter;
    kind_e                kind;
    logic                 insert;
    logic                 uses_table;
    logic [63:0]          reference;
    logic [BANK_BITS-1:0] bank;
    logic [7:0]           set;
    logic [15:0]          locate;
    logic                 side;
    logic [31:0]          price;
    logic [31:0]          shares;
  } update_t;

  // Pipeline registers, one per cycle
  update_t              parsed;
  update_t              request;
  update_t              readout;
  update_t              match;
  update_t              modify;
  logic                 parsed_valid;
  logic                 request_valid;
  logic                 readout_valid;
  logic                 match_valid;
  logic                 modify_valid;

  logic                 head_lookup;
  logic                 parsed_lookup;
  logic                 request_lookup;
  logic                 readout_lookup;
  logic                 match_subscribed;
  logic                 modify_subscribed;
  logic                 match_from_write;
  logic                 match_from_pending_7;
  logic                 match_from_pending_8;
  logic [255:0]         match_word;
  logic [255:0]         modify_word;
  logic [1:0]           modify_hit;
  logic                 modify_late;
  logic                 modify_keep;

  // Pending writes
  logic                 write_valid;
  logic [BANK_BITS-1:0] write_bank;
  logic [7:0]           write_set;
  logic [255:0]         write_data;
  logic                 pending_7_valid;
  logic [BANK_BITS-1:0] pending_7_bank;
  logic [7:0]           pending_7_set;
  logic [255:0]         pending_7_data;
  logic [255:0]         pending_8_data;

  // Initialization sweep
  logic [SWEEP_BITS-1:0] sweep_count;
  logic                  sweep_banks;

  // Cycle 0 decision
  logic                  replace_second;
  logic                  head_insert;
  update_t               head_update;
  logic                  match_younger;
  logic                  old_same_bank;
  logic                  old_same_set;
  logic                  new_same_bank;
  logic                  new_same_set;
  logic                  head_same_bank;
  logic                  head_same_set;
  logic                  bank_conflict;
  logic [COUNT_BITS-1:0] queue_count;
  logic [3:0]            events_ahead;
  logic                  event_room;
  logic                  sub_busy;
  logic                  sub_turn;
  logic                  load;
  logic                  write_drop;

  // Subscription table
  logic                  sub_slot;
  logic                  sub_slot_read;
  logic                  sub_reading;
  logic                  sub_reading_high;
  logic                  request_sub_high;
  logic [6:0]            sub_encoded;
  logic [38:0]           sub_word;
  logic                  sub_low_enable;
  logic                  sub_high_enable;
  logic                  sub_write;
  logic [10:0]           sub_address;
  logic [38:0]           sub_low_read;
  logic [38:0]           sub_high_read;
  logic [38:0]           sub_read;
  logic [38:0]           sub_lookup_word;
  logic                  lookup_subscribed;
  logic                  lookup_corrected;
  logic                  lookup_uncorrectable;

  // Banks
  logic [BANKS-1:0]        read_request;
  logic [BANKS-1:0][SELECT_COPIES-1:0] read_select;
  logic [BANKS-1:0]        write_request;
  logic [7:0]              read_set;
  logic [BANKS-1:0][255:0] bank_read;
  logic [255:0]            return_word;
  logic [CHANNELS-1:0][255:0] channel_write_data;

  // Match stage
  logic [255:0]            selected;
  logic [1:0]              selected_hit;

  // Modify stage results
  logic [255:0]          new_word;
  event_t                new_event;
  logic                  new_event_valid;
  logic                  new_filtered;
  logic                  new_add_duplicate;
  logic                  new_add_table_full;
  logic                  new_update_unknown;
  logic                  removal_hit;
  logic [11:0]           removal_instrument;
  logic                  removal_side;
  logic                  replace_hit;
  logic [11:0]           replace_instrument;
  logic                  replace_side;

  logic                  event_valid;
  event_t                event_data;
  logic                  event_clk;
  logic                  write_clk;
  logic                  pending_7_clk;
  logic                  pending_8_clk;
  logic                  write_load;

  // Select the key of this load, the new key for the insert of a replace
  assign head_insert = head.kind == KIND_REPLACE && replace_second;

  always_comb begin
    head_update.letter = head.letter;
    head_update.kind = head.kind;
    head_update.insert = head_insert;
    head_update.uses_table = head.kind != KIND_TRADE;
    head_update.reference = head_insert ? 64'(head.new_key) : head.reference;
    head_update.bank = head_insert ? head.new_bank[BANK_BITS-1:0] : head.key_bank[BANK_BITS-1:0];
    head_update.set = head_insert ? head.new_set : head.key_set;
    head_update.locate = head.locate;
    head_update.side = head.side;
    head_update.price = head.price;
    head_update.shares = head.shares;
  end

  assign head_lookup = (head.kind == KIND_ADD || head.kind == KIND_TRADE) && 32'(head.locate) < INSTRUMENTS;

  // Find a younger update of the set that the match stage will write
  assign match_younger = match_valid && match.uses_table && (
    (readout_valid && readout.uses_table && readout.bank == match.bank && readout.set == match.set) ||
    (request_valid && request.uses_table && request.bank == match.bank && request.set == match.set) ||
    (parsed_valid && parsed.uses_table && parsed.bank == match.bank && parsed.set == match.set));

  // Compare both keys of the head and pick the result late, to keep the key select off this path
  assign old_same_bank = head.key_bank[BANK_BITS-1:0] == match.bank;
  assign old_same_set = old_same_bank && head.key_set == match.set;
  assign new_same_bank = head.new_bank[BANK_BITS-1:0] == match.bank;
  assign new_same_set = new_same_bank && head.new_set == match.set;
  assign head_same_bank = replace_second ? new_same_bank : old_same_bank;
  assign head_same_set = replace_second ? new_same_set : old_same_set;

  // Apply the bank rule against the write that meets this read
  assign bank_conflict = head_update.uses_table && match_valid && match.uses_table && !match_younger &&
                         head_same_bank && !head_same_set;

  // Reserve event-queue room for every update in flight
  assign events_ahead = 4'(parsed_valid) + 4'(request_valid) + 4'(readout_valid) + 4'(match_valid) +
                        4'(modify_valid) + 4'(event_valid) + 4'(queue_count);
  assign event_room = events_ahead < 4'(EVENT_DEPTH);

  // Give a subscription-table access one empty slot
  assign sub_turn = ready && sub_request && !sub_busy;

  assign load = ready && head_valid && !sub_turn && event_room && !bank_conflict;
  assign head_pop = load && !(head.kind == KIND_REPLACE && !replace_second);

  // Drop the older write when a younger update carries the whole word
  assign write_drop = match_younger || (load && head_update.uses_table && head_same_set);

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_second <= 1'b0;
    end else if (load && head.kind == KIND_REPLACE) begin
      replace_second <= !replace_second;
    end
  end

  // Cycle 1, parsed-message register
  always_ff @(posedge clk) begin
    if (rst) begin
      parsed_valid <= 1'b0;
      request_valid <= 1'b0;
      readout_valid <= 1'b0;
      match_valid <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      parsed_valid <= load;
      request_valid <= parsed_valid;
      readout_valid <= request_valid;
      match_valid <= readout_valid;
      modify_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    parsed_lookup <= head_lookup;
    request_lookup <= parsed_lookup;
    parsed <= head_update;
    request <= parsed;
    readout <= request;
    match <= readout;
    modify <= match;
  end

  // Serve one subscription-table command
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_busy <= 1'b0;
      sub_slot <= 1'b0;
      sub_slot_read <= 1'b0;
      sub_reading <= 1'b0;
      sub_done <= 1'b0;
    end else begin
      sub_busy <= sub_turn || (sub_busy && !sub_done);
      sub_slot <= sub_turn;
      sub_slot_read <= sub_turn && sub_command == SUB_READ;
      sub_reading <= sub_slot_read;
      sub_done <= (sub_slot && !sub_slot_read) || sub_reading;
    end
  end

  lumut_secded_encode u_sub_encode (
    .data  (sub_write_data),
    .check (sub_encoded)
  );

  // Drive the subscription macros from the sweep, a command or a lookup
  always_comb begin
    sub_write = 1'b0;
    sub_word = '0;
    sub_address = parsed.locate[10:0];
    sub_low_enable = parsed_valid && parsed_lookup && !parsed.locate[11];
    sub_high_enable = parsed_valid && parsed_lookup && parsed.locate[11];
    if (!ready) begin
      sub_write = 1'b1;
      sub_address = sweep_count;
      sub_low_enable = 1'b1;
      sub_high_enable = 1'b1;
    end else if (sub_slot) begin
      sub_write = sub_command == SUB_WRITE || sub_command == SUB_RAW;
      sub_word = {(sub_command == SUB_RAW ? sub_write_check : sub_encoded), sub_write_data};
      sub_address = sub_index[10:0];
      sub_low_enable = sub_command != 2'd0 && !sub_index[11];
      sub_high_enable = sub_command != 2'd0 && sub_index[11];
    end
  end

  lumut_sub_ram u_sub_low (
    .clk        (clk),
    .enable     (sub_low_enable),
    .write      (sub_write),
    .address    (sub_address),
    .write_data (sub_word),
    .read_data  (sub_low_read)
  );

  lumut_sub_ram u_sub_high (
    .clk        (clk),
    .enable     (sub_high_enable),
    .write      (sub_write),
    .address    (sub_address),
    .write_data (sub_word),
    .read_data  (sub_high_read)
  );

  // Cycle 2, subscription word out of its macro
  // Equal registers here and below are kept, so that every register of the RTL keeps its name in the netlist
  (* keep *) always_ff @(posedge clk) begin
    sub_reading_high <= sub_index[11];
    request_sub_high <= parsed.locate[11];
  end

  assign sub_read = (sub_reading ? sub_reading_high : request_sub_high) ? sub_high_read : sub_low_read;

  // Decode in cycle 3, since cycle 2 starts with the macro output
  always_ff @(posedge clk) begin
    sub_lookup_word <= sub_read;
  end

  lumut_secded_decode u_sub_decode (
    .word          (sub_lookup_word),
    .subscribed    (lookup_subscribed),
    .corrected     (lookup_corrected),
    .uncorrectable (lookup_uncorrectable)
  );

  always_ff @(posedge clk) begin
    if (sub_reading) begin
      sub_read_data <= sub_read[31:0];
      sub_read_check <= sub_read[38:32];
    end
  end

  always_ff @(posedge clk) begin
    readout_lookup <= request_lookup;
    match_subscribed <= readout_lookup && lookup_subscribed;
    modify_subscribed <= match_subscribed;
  end

  // Cycles 1 and 2, bank requests
  (* keep *) always_ff @(posedge clk) begin
    read_set <= parsed.set;
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic       enable;
    logic [7:0] address;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_request[b] <= 1'b0;
        write_request[b] <= 1'b0;
      end else begin
        read_request[b] <= parsed_valid && parsed.uses_table && parsed.bank == BANK_BITS'(b);
        write_request[b] <= sweep_banks ||
                            (modify_valid && modify.uses_table && modify_keep && modify.bank == BANK_BITS'(b));
      end
    end

    // Copy the select for each slice of the read pins, kept apart from synthesis's merging of equal registers
    for (genvar s = 0; s < SELECT_COPIES; s++) begin : gen_select
      (* keep *) always_ff @(posedge clk) begin
        if (rst) begin
          read_select[b][s] <= 1'b0;
        end else begin
          read_select[b][s] <= read_request[b];
        end
      end
    end

    // Reads and writes never meet in one bank, so the write picks the address
    assign enable = read_request[b] || write_request[b];
    assign address = write_request[b] ? write_set : read_set;

    lumut_bank_ram u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write_request[b]),
      .address    (address),
      .write_data (channel_write_data[bank_channel(b, BANKS)]),
      .read_data  (bank_read[b])
    );
  end

  // Cycle 3, return tree
  lumut_return_tree #(
    .BANKS (BANKS)
  ) u_return_tree (
    .select    (read_select),
    .read_data (bank_read),
    .word      (return_word)
  );

  // Find the newest pending write of the set a cycle ahead of the match
  always_ff @(posedge clk) begin
    match_word <= return_word;
    match_from_write <= modify_valid && modify.uses_table && modify.bank == readout.bank && modify.set == readout.set;
    match_from_pending_7 <= write_valid && write_bank == readout.bank && write_set == readout.set;
    match_from_pending_8 <= pending_7_valid && pending_7_bank == readout.bank && pending_7_set == readout.set;
  end

  // Cycle 4, match against the newest view of the set
  always_comb begin
    if (match_from_write) begin
      selected = write_data;
    end else if (match_from_pending_7) begin
      selected = pending_7_data;
    end else if (match_from_pending_8) begin
      selected = pending_8_data;
    end else begin
      selected = match_word;
    end
  end

  // Take valid and tag of each way, from bits 127 and 126:77
  // The tag is the key above its low byte, so it is taken from the reference. With the bank and set it gives
  // the key back for any bank count up to 256, because 256 consecutive keys never share a bank and a set.
  for (genvar w = 0; w < 2; w++) begin : gen_match_way
    logic                valid;
    logic [TAG_BITS-1:0] tag;

    assign valid = selected[w*128 + 127];
    assign tag = selected[w*128 + 77 +: TAG_BITS];
    assign selected_hit[w] = valid && tag == match.reference[KEY_BITS-1:8];
  end

  always_ff @(posedge clk) begin
    modify_word <= selected;
    modify_hit <= selected_hit;
    modify_late <= modify_valid && modify.uses_table && modify.bank == match.bank && modify.set == match.set;
    modify_keep <= !write_drop;
  end

  // Cycle 5, modify
  lumut_update #(
    .TAG_BITS (TAG_BITS)
  ) u_update (
    .letter             (modify.letter),
    .kind               (modify.kind),
    .insert             (modify.insert),
    .subscribed         (modify_subscribed),
    .reference          (modify.reference),
    .tag                (modify.reference[KEY_BITS-1:8]),
    .locate             (modify.locate),
    .side               (modify.side),
    .price              (modify.price),
    .shares             (modify.shares),
    .match_word         (modify_word),
    .match_hit          (modify_hit),
    .late               (modify_late),
    .write_word         (write_data),
    .replace_hit        (replace_hit),
    .replace_instrument (replace_instrument),
    .replace_side       (replace_side),
    .word               (new_word),
    .event_word         (new_event),
    .event_valid        (new_event_valid),
    .filtered           (new_filtered),
    .add_duplicate      (new_add_duplicate),
    .add_table_full     (new_add_table_full),
    .update_unknown     (new_update_unknown),
    .removal_hit        (removal_hit),
    .removal_instrument (removal_instrument),
    .removal_side       (removal_side)
  );

  // Keep the removal of a replace for its insert, which may follow after a wait
  always_ff @(posedge clk) begin
    if (modify_valid && modify.kind == KIND_REPLACE && !modify.insert) begin
      replace_hit <= removal_hit;
      replace_instrument <= removal_instrument;
      replace_side <= removal_side;
    end
  end

  // Cycle 6, write register and the two pending writes behind it
  assign write_load = modify_valid && modify.uses_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      pending_7_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
      pending_7_valid <= write_valid;
    end
  end

  // Load the sweep address into the write set, so the banks see no sweep mux
  always_ff @(posedge clk) begin
    write_bank <= modify.bank;
    write_set <= ready ? modify.set : sweep_count[7:0];
    pending_7_bank <= write_bank;
    pending_7_set <= write_set;
  end

  // Clear the write data in reset, since the sweep writes it to every bank
  lumut_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load || rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_data <= '0;
    end else begin
      write_data <= new_word;
    end
  end

  // Copy the write data into each shared channel
  // A copy loads only for writes into its own channel's banks, and also in reset for the sweep, so synthesis
  // cannot merge it with the write register. Each channel's banks then take their write data from beside them
  // rather than from the spine. A column against the spine takes the write register itself.
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_write_channel
    if (channel_columns(c, BANKS) == 1) begin : gen_spine
      assign channel_write_data[c] = write_data;
    end else begin : gen_copy
      logic [2**BANK_BITS-1:0] members;
      logic                    member_next;
      logic                    member;
      logic                    copy_clk;
      logic [255:0]            copy;

      // Span every value of the bank field, so that no bank number reads past the mask
      for (genvar b = 0; b < 2**BANK_BITS; b++) begin : gen_member
        assign members[b] = b < BANKS && bank_channel(b, BANKS) == c;
      end

      // Decode the channel of the next write from match.bank, a cycle ahead of the gate
      // The mask is read as compares and an OR, and the result is registered here under its own name. Synthesis
      // turns a read of the mask at a variable index into a ROM and moves the bank register behind it as a flop
      // with no name, which the rtl check pairs only after a clean proof.
      always_comb begin
        member_next = 1'b0;
        for (int b = 0; b < 2**BANK_BITS; b++) begin
          member_next = member_next | (members[b] && match.bank == BANK_BITS'(b));
        end
      end

      always_ff @(posedge clk) begin
        member <= member_next;
      end

      lumut_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (write_load && member || rst),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        if (rst) begin
          copy <= '0;
        end else begin
          copy <= new_word;
        end
      end

      assign channel_write_data[c] = copy;
    end
  end

  lumut_clock_gate u_pending_7_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (pending_7_clk)
  );

  always_ff @(posedge pending_7_clk) begin
    pending_7_data <= write_data;
  end

  lumut_clock_gate u_pending_8_gate (
    .clk         (clk),
    .enable      (pending_7_valid),
    .test_enable (test_enable),
    .gated_clk   (pending_8_clk)
  );

  always_ff @(posedge pending_8_clk) begin
    pending_8_data <= pending_7_data;
  end

  // Event register
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= modify_valid && new_event_valid;
    end
  end

  lumut_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (modify_valid && new_event_valid),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_data <= new_event;
  end

  lumut_event_queue #(
    .DEPTH (EVENT_DEPTH)
  ) u_event_queue (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .push        (event_valid),
    .push_data   (event_data),
    .evt_data    (evt_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .count       (queue_count)
  );

  // Initialization sweep, banks in the first 256 cycles
  assign sweep_banks = !ready && sweep_count[SWEEP_BITS-1:8] == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      sweep_count <= sweep_count + 1'b1;
      ready <= sweep_count == '1;
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      counts <= '0;
    end else begin
      counts.filtered <= modify_valid && new_filtered;
      counts.add_duplicate <= modify_valid && new_add_duplicate;
      counts.add_table_full <= modify_valid && new_add_table_full;
      counts.update_unknown <= modify_valid && new_update_unknown;
      counts.event_sent <= evt_valid && evt_ready;
      counts.ecc_corrected <= readout_valid && readout_lookup && lookup_corrected;
      counts.ecc_uncorrectable <= readout_valid && readout_lookup && lookup_uncorrectable;
      counts.bank_stall <= ready && head_valid && !sub_turn && event_room && bank_conflict;
    end
  end

endmodule
