// Lumut-FH message parser

module lumut_parser
  import lumut_fh_pkg::*;
#(
  parameter int BANKS = 20
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           rst_early,
  input  logic           ready,
  input  logic           test_enable,

  input  logic [127:0]   s_axis_tdata,
  input  logic [15:0]    s_axis_tkeep,
  input  logic           s_axis_tlast,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  input  logic           session_check,
  input  logic [79:0]    session,
  output logic [63:0]    expected_sequence,
  output parser_counts_t counts,

  output logic           head_valid,
  output msg_t           head,
  input  logic           head_pop
);

  logic             beat_valid;
  logic [127:0]     beat_data;
  logic [4:0]       beat_bytes;
  logic             beat_last;
  logic [2:0]       beat_occupancy;

  logic             room;
  logic             record_valid;
  logic             record_truncated;
  logic [15:0]      record_length;
  logic [47:0][7:0] message;

  logic             parsed_valid;
  msg_t             parsed;
  logic [4:0]       key_bank;
  logic [7:0]       key_set;
  logic [4:0]       new_bank;
  logic [7:0]       new_set;
  logic [3:0]       stage_valid;
  msg_t [3:0]       stage;
  msg_t             push_message;

  logic             pkt_accepted;
  logic             pkt_gap;
  logic             pkt_duplicate;
  logic             pkt_session;
  logic             header_truncated;
  logic             ingress_stall;
  logic             msg_handled;
  logic             msg_unknown;
  logic             msg_bad_length;
  logic             message_truncated;
  logic             ref_rejected;
  logic [3:0]       truncated_backlog;

  lumut_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .ready             (ready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .session_check     (session_check),
    .session           (session),
    .expected_sequence (expected_sequence),
    .beat_occupancy    (beat_occupancy),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_last         (beat_last),
    .pkt_accepted      (pkt_accepted),
    .pkt_gap           (pkt_gap),
    .pkt_duplicate     (pkt_duplicate),
    .pkt_session       (pkt_session),
    .header_truncated  (header_truncated),
    .ingress_stall     (ingress_stall)
  );

  lumut_framer u_framer (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_bytes       (beat_bytes),
    .beat_last        (beat_last),
    .beat_occupancy   (beat_occupancy),
    .room             (room),
    .record_valid     (record_valid),
    .record_truncated (record_truncated),
    .record_length    (record_length),
    .message          (message)
  );

  lumut_extractor u_extractor (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (test_enable),
    .record_valid     (record_valid),
    .record_truncated (record_truncated),
    .record_length    (record_length),
    .message          (message),
    .parsed_valid     (parsed_valid),
    .parsed           (parsed),
    .msg_handled      (msg_handled),
    .msg_unknown      (msg_unknown),
    .msg_bad_length   (msg_bad_length),
    .msg_truncated    (message_truncated),
    .ref_rejected     (ref_rejected)
  );

  // Map both keys to bank and set
  lumut_key_map #(
    .BANKS (BANKS)
  ) u_key_map (
    .clk  (clk),
    .key  (parsed.reference[KEY_BITS-1:0]),
    .bank (key_bank),
    .set  (key_set)
  );

  lumut_key_map #(
    .BANKS (BANKS)
  ) u_new_key_map (
    .clk  (clk),
    .key  (parsed.new_key),
    .bank (new_bank),
    .set  (new_set)
  );

  // Delay the rest of the message alongside the key map
  assign stage_valid[0] = parsed_valid;
  assign stage[0] = parsed;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[3:1] <= '0;
    end else begin
      stage_valid[3:1] <= stage_valid[2:0];
    end
  end

  for (genvar i = 1; i < 4; i++) begin : g_stage
    logic stage_clk;
    msg_t value;

    lumut_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_valid[i-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      value <= stage[i-1];
    end

    assign stage[i] = value;
  end

  always_comb begin
    push_message = stage[3];
    push_message.key_bank = key_bank;
    push_message.key_set = key_set;
    push_message.new_bank = new_bank;
    push_message.new_set = new_set;
  end

  // Count every message between the framer and the queue against its room
  lumut_msg_queue u_msg_queue (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .push         (stage_valid[3]),
    .push_message (push_message),
    .in_flight    (3'(record_valid) + 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]) +
                   3'(stage_valid[3])),
    .room         (room),
    .head_valid   (head_valid),
    .head         (head),
    .head_pop     (head_pop)
  );

  // Merge header and message truncations into one pulse a cycle. A packet ends in one
  // truncation at most, and only a few packets lie between the ingress and the extractor,
  // so the backlog stays far below its limit.
  always_ff @(posedge clk) begin
    if (rst) begin
      truncated_backlog <= '0;
    end else if (header_truncated & message_truncated) begin
      truncated_backlog <= truncated_backlog + 4'd1;
    end else if (!header_truncated & !message_truncated & truncated_backlog != 4'd0) begin
      truncated_backlog <= truncated_backlog - 4'd1;
    end
  end

  // Keep the counter pulses apart from the equal stage valids, so that both keep their names in the netlist
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      counts <= '0;
    end else begin
      counts.pkt_accepted <= pkt_accepted;
      counts.pkt_gap <= pkt_gap;
      counts.pkt_duplicate <= pkt_duplicate;
      counts.pkt_session <= pkt_session;
      counts.msg_handled <= msg_handled;
      counts.msg_unknown <= msg_unknown;
      counts.msg_bad_length <= msg_bad_length;
      counts.msg_truncated <= header_truncated | message_truncated | truncated_backlog != 4'd0;
      counts.ref_rejected <= ref_rejected;
      counts.ingress_stall <= ingress_stall;
    end
  end

endmodule
