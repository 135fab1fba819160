// Survivor 109 miter

module survivor109_miter #(
  parameter int VARIANT     = 0,
  parameter bit RESET_FIRST = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         ready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic         session_check,
  input  logic [79:0]  session,
  input  logic [2:0]   beat_occupancy
);

  typedef struct packed {
    logic         s_axis_tready;
    logic [63:0]  expected_sequence;
    logic         beat_valid;
    logic [127:0] beat_data;
    logic [4:0]   beat_bytes;
    logic         beat_last;
    logic         pkt_accepted;
    logic         pkt_gap;
    logic         pkt_duplicate;
    logic         pkt_session;
    logic         header_truncated;
    logic         ingress_stall;
  } ingress_outputs_t;

  ingress_outputs_t design_out;
  ingress_outputs_t mutant_out;

  lumut_ingress u_design (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .ready             (ready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (design_out.s_axis_tready),
    .session_check     (session_check),
    .session           (session),
    .expected_sequence (design_out.expected_sequence),
    .beat_occupancy    (beat_occupancy),
    .beat_valid        (design_out.beat_valid),
    .beat_data         (design_out.beat_data),
    .beat_bytes        (design_out.beat_bytes),
    .beat_last         (design_out.beat_last),
    .pkt_accepted      (design_out.pkt_accepted),
    .pkt_gap           (design_out.pkt_gap),
    .pkt_duplicate     (design_out.pkt_duplicate),
    .pkt_session       (design_out.pkt_session),
    .header_truncated  (design_out.header_truncated),
    .ingress_stall     (design_out.ingress_stall)
  );

  // Pick the survivor or one of the two variants that must fail
  `define SURVIVOR109_MUTANT(NAME) \
    NAME u_mutant ( \
      .clk               (clk), \
      .rst               (rst), \
      .rst_early         (rst_early), \
      .ready             (ready), \
      .s_axis_tdata      (s_axis_tdata), \
      .s_axis_tkeep      (s_axis_tkeep), \
      .s_axis_tlast      (s_axis_tlast), \
      .s_axis_tvalid     (s_axis_tvalid), \
      .s_axis_tready     (mutant_out.s_axis_tready), \
      .session_check     (session_check), \
      .session           (session), \
      .expected_sequence (mutant_out.expected_sequence), \
      .beat_occupancy    (beat_occupancy), \
      .beat_valid        (mutant_out.beat_valid), \
      .beat_data         (mutant_out.beat_data), \
      .beat_bytes        (mutant_out.beat_bytes), \
      .beat_last         (mutant_out.beat_last), \
      .pkt_accepted      (mutant_out.pkt_accepted), \
      .pkt_gap           (mutant_out.pkt_gap), \
      .pkt_duplicate     (mutant_out.pkt_duplicate), \
      .pkt_session       (mutant_out.pkt_session), \
      .header_truncated  (mutant_out.header_truncated), \
      .ingress_stall     (mutant_out.ingress_stall) \
    );

  if (VARIANT == 0) begin : g_survivor
    `SURVIVOR109_MUTANT(lumut_ingress_survivor109)
  end else if (VARIANT == 1) begin : g_body_stuck0
    `SURVIVOR109_MUTANT(lumut_ingress_body_stuck0)
  end else begin : g_header_stuck1
    `SURVIVOR109_MUTANT(lumut_ingress_header_stuck1)
  end

  // Hold rst in the first cycle when the start state is free, and compare from the second
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (RESET_FIRST && first_cycle) begin
      assume (rst);
    end
  end

  // Every output of the ingress equal in every compared step
  always_comb begin
    if (!RESET_FIRST || !first_cycle) begin
      assert (mutant_out == design_out);
    end
  end

  // Show a beat taken while discarding, where the mutated term differs, and a body beat passed on after it
  logic discard_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (u_design.input_valid && u_design.discard) begin
      discard_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (u_design.input_valid && u_design.discard);
    cover (discard_seen && u_design.body_beat && u_design.packet_accepted && u_design.beat_valid);
  end

endmodule
