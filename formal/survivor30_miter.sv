// Survivor 30 miter

module survivor30_miter
  import lumut_fh_pkg::*;
#(
  parameter int RESET_CYCLES  = 4,
  parameter bit TEST_MODE_LOW = 1'b1
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  input  logic         session_check,
  input  logic [79:0]  session,
  input  logic         head_pop
);

  logic           rst;
  logic           rst_early;
  logic           fell;
  logic [2:0]     low_edges;

  logic           design_tready;
  logic [63:0]    design_expected;
  parser_counts_t design_counts;
  logic           design_head_valid;
  msg_t           design_head;

  logic           mutant_tready;
  logic [63:0]    mutant_expected;
  parser_counts_t mutant_counts;
  logic           mutant_head_valid;
  msg_t           mutant_head;

  // Mark each fall of core_rst_n at once and count the core_clk edges that find it low
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fell <= 1'b1;
    end else begin
      fell <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      low_edges <= '0;
    end else if (low_edges < 3'(RESET_CYCLES)) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  // Reset rule of the interface: test_mode low, core_rst_n low for at least RESET_CYCLES core_clk cycles
  always_comb begin
    assume (!scan_en);
    if (TEST_MODE_LOW) begin
      assume (!test_mode);
    end
    if ((fell || low_edges != '0) && low_edges < 3'(RESET_CYCLES)) begin
      assume (!core_rst_n);
    end
  end

  lumut_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst         (rst),
    .rst_early   (rst_early)
  );

  lumut_parser u_design (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .ready             (ready),
    .test_enable       (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (design_tready),
    .session_check     (session_check),
    .session           (session),
    .expected_sequence (design_expected),
    .counts            (design_counts),
    .head_valid        (design_head_valid),
    .head              (design_head),
    .head_pop          (head_pop)
  );

  lumut_parser_mutant u_mutant (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .ready             (ready),
    .test_enable       (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (mutant_tready),
    .session_check     (session_check),
    .session           (session),
    .expected_sequence (mutant_expected),
    .counts            (mutant_counts),
    .head_valid        (mutant_head_valid),
    .head              (mutant_head),
    .head_pop          (head_pop)
  );

  // Every output of the parser equal in every step
  always_comb begin
    assert (mutant_tready == design_tready);
    assert (mutant_expected == design_expected);
    assert (mutant_counts == design_counts);
    assert (mutant_head_valid == design_head_valid);
    assert (mutant_head == design_head);
  end

  // Show that the rule leaves room for the stale flag and for a counted truncation after a reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (u_mutant.u_ingress.header_truncated && !u_design.u_ingress.header_truncated);
    cover (reset_seen && !rst && design_counts.msg_truncated);
  end

endmodule
