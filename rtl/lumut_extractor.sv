// Lumut-FH field extractor

module lumut_extractor
  import lumut_fh_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  // Aligned message from the framer, type byte in byte zero
  input  logic             record_valid,
  input  logic             record_truncated,
  input  logic [15:0]      record_length,
  // Bytes past the last field of the longest layout are never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0][7:0] message,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             parsed_valid,
  output msg_t             parsed,

  output logic             msg_handled,
  output logic             msg_unknown,
  output logic             msg_bad_length,
  output logic             msg_truncated,
  output logic             ref_rejected
);

  logic [7:0]  letter;
  logic        is_add;
  logic        is_add_attributed;
  logic        is_executed;
  logic        is_executed_priced;
  logic        is_cancel;
  logic        is_delete;
  logic        is_replace;
  logic        is_trade;
  logic        known;
  logic [15:0] body_length;
  logic [63:0] order_reference;
  logic [63:0] new_reference;
  logic        reference_bad;
  logic        whole;
  logic        handled;
  kind_e       kind;
  logic        parsed_clk;

  // Decode the type
  assign letter = message[0];
  assign is_add = letter == "A";
  assign is_add_attributed = letter == "F";
  assign is_executed = letter == "E";
  assign is_executed_priced = letter == "C";
  assign is_cancel = letter == "X";
  assign is_delete = letter == "D";
  assign is_replace = letter == "U";
  assign is_trade = letter == "P";
  assign known = record_length != 16'd0 & (is_add | is_add_attributed | is_executed | is_executed_priced |
                                           is_cancel | is_delete | is_replace | is_trade);

  always_comb begin
    body_length = 16'd0;
    kind = KIND_ADD;
    if (is_add) begin
      body_length = 16'd36;
    end
    if (is_add_attributed) begin
      body_length = 16'd40;
    end
    if (is_executed) begin
      body_length = 16'd31;
      kind = KIND_EXECUTE;
    end
    if (is_executed_priced) begin
      body_length = 16'd36;
      kind = KIND_EXECUTE;
    end
    if (is_cancel) begin
      body_length = 16'd23;
      kind = KIND_CANCEL;
    end
    if (is_delete) begin
      body_length = 16'd19;
      kind = KIND_DELETE;
    end
    if (is_replace) begin
      body_length = 16'd35;
      kind = KIND_REPLACE;
    end
    if (is_trade) begin
      body_length = 16'd44;
      kind = KIND_TRADE;
    end
  end

  // Check the length and the reference bits above the key
  assign order_reference = {message[11], message[12], message[13], message[14],
                      message[15], message[16], message[17], message[18]};
  assign new_reference = {message[19], message[20], message[21], message[22],
                          message[23], message[24], message[25], message[26]};
  assign reference_bad = !is_trade & (|order_reference[63:KEY_BITS]) |
                         is_replace & (|new_reference[63:KEY_BITS]);
  assign whole = record_valid & !record_truncated;
  assign handled = whole & known & record_length == body_length & !reference_bad;

  // Keep msg_handled apart from parsed_valid, so that both keep their names in the netlist
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      parsed_valid <= 1'b0;
      msg_handled <= 1'b0;
      msg_unknown <= 1'b0;
      msg_bad_length <= 1'b0;
      msg_truncated <= 1'b0;
      ref_rejected <= 1'b0;
    end else begin
      parsed_valid <= handled;
      msg_handled <= handled;
      msg_unknown <= whole & !known;
      msg_bad_length <= whole & known & record_length != body_length;
      msg_truncated <= record_valid & record_truncated;
      ref_rejected <= whole & known & record_length == body_length & reference_bad;
    end
  end

  // Take the fields at the type's offsets
  lumut_clock_gate u_parsed_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (test_enable),
    .gated_clk   (parsed_clk)
  );

  always_ff @(posedge parsed_clk) begin
    parsed.letter <= letter;
    parsed.kind <= kind;
    parsed.reference <= order_reference;
    parsed.new_key <= new_reference[KEY_BITS-1:0];
    // Leave bank and set to the key map
    parsed.key_bank <= '0;
    parsed.key_set <= '0;
    parsed.new_bank <= '0;
    parsed.new_set <= '0;
    parsed.locate <= {message[1], message[2]};
    parsed.side <= message[19] == "S";
    if (is_replace) begin
      parsed.shares <= {message[27], message[28], message[29], message[30]};
      parsed.price <= {message[31], message[32], message[33], message[34]};
    end else if (is_executed | is_executed_priced | is_cancel) begin
      parsed.shares <= {message[19], message[20], message[21], message[22]};
      parsed.price <= {message[32], message[33], message[34], message[35]};
    end else begin
      parsed.shares <= {message[20], message[21], message[22], message[23]};
      parsed.price <= {message[32], message[33], message[34], message[35]};
    end
  end

endmodule
