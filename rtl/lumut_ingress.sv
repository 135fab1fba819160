// Lumut-FH packet ingress

module lumut_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         ready,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         session_check,
  input  logic [79:0]  session,
  output logic [63:0]  expected_sequence,

  // Message beats to the framer
  input  logic [2:0]   beat_occupancy,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_bytes,
  output logic         beat_last,

  output logic         pkt_accepted,
  output logic         pkt_gap,
  output logic         pkt_duplicate,
  output logic         pkt_session,
  output logic         header_truncated,
  output logic         ingress_stall
);

  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_FIRST  = 2'd1;
  localparam logic [1:0] BEAT_BODY   = 2'd2;

  logic             input_valid;
  logic [15:0][7:0] input_bytes;
  logic [15:0]      input_keep;
  logic             input_last;

  logic             discard;
  logic [1:0]       position;
  logic             packet_accepted;

  logic [47:0]      sequence_high;
  logic [23:0]      carry_low;
  logic [23:0]      carry_high;
  logic             low_all_ones;
  logic             high_greater;
  logic             high_equal;
  logic             session_bad;
  logic             sequence_set;

  logic             header_beat;
  logic             first_beat;
  logic             body_beat;
  logic [15:0]      sequence_low;
  logic [15:0]      message_count;
  logic [16:0]      sum_low;
  logic             session_end;
  logic [47:0]      sequence_high_incremented;
  logic             cut_short;
  logic             greater;
  logic             equal;
  logic             sequence_ok;
  logic             accept;
  logic [5:0]       committed;

  // Register each beat on the free clock
  // The register loads every cycle and input_valid qualifies it. A clock gate here would take its enable from
  // s_axis_tvalid within the port's input budget.
  always_ff @(posedge clk) begin
    input_bytes <= s_axis_tdata;
    input_keep <= s_axis_tkeep;
    input_last <= s_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // Classify the beat within its packet
  assign header_beat = input_valid & !discard & (position == BEAT_HEADER);
  assign first_beat = input_valid & !discard & (position == BEAT_FIRST);
  assign body_beat = input_valid & !discard & (position == BEAT_BODY);

  // Drop every beat after a reset through the first tlast, since the reset may have cut a packet
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b1;
      position <= BEAT_HEADER;
    end else if (input_valid) begin
      if (input_last) begin
        discard <= 1'b0;
        position <= BEAT_HEADER;
      end else if (!discard && position != BEAT_BODY) begin
        position <= position + 2'd1;
      end
    end
  end

  // Compare the high sequence bytes while the header beat is held
  always_ff @(posedge clk) begin
    if (header_beat) begin
      sequence_high <= {input_bytes[10], input_bytes[11], input_bytes[12],
                        input_bytes[13], input_bytes[14], input_bytes[15]};
      carry_low <= {input_bytes[13], input_bytes[14], input_bytes[15]} + 24'd1;
      carry_high <= {input_bytes[10], input_bytes[11], input_bytes[12]} + 24'd1;
      low_all_ones <= &{input_bytes[13], input_bytes[14], input_bytes[15]};
      high_greater <= {input_bytes[10], input_bytes[11], input_bytes[12],
                       input_bytes[13], input_bytes[14], input_bytes[15]} > expected_sequence[63:16];
      high_equal <= {input_bytes[10], input_bytes[11], input_bytes[12],
                     input_bytes[13], input_bytes[14], input_bytes[15]} == expected_sequence[63:16];
      session_bad <= session_check & ({input_bytes[0], input_bytes[1], input_bytes[2], input_bytes[3],
                                       input_bytes[4], input_bytes[5], input_bytes[6], input_bytes[7],
                                       input_bytes[8], input_bytes[9]} != session);
    end
  end

  // Decide on the packet with the second header beat
  assign sequence_low = {input_bytes[0], input_bytes[1]};
  assign message_count = {input_bytes[2], input_bytes[3]};
  assign cut_short = input_last & !input_keep[3];
  assign greater = high_greater | high_equal & (sequence_low > expected_sequence[15:0]);
  assign equal = high_equal & (sequence_low == expected_sequence[15:0]);
  assign sequence_ok = !sequence_set | greater | equal;
  assign accept = first_beat & !cut_short & !session_bad & sequence_ok;

  // Advance the expected sequence, 0xFFFF counting as zero
  assign sequence_high_incremented = {low_all_ones ? carry_high : sequence_high[47:24], carry_low};
  assign sum_low = {1'b0, sequence_low} + {1'b0, message_count};
  assign session_end = &message_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_set <= 1'b0;
      expected_sequence <= '0;
    end else if (accept) begin
      sequence_set <= 1'b1;
      if (session_end) begin
        expected_sequence <= {sequence_high, sequence_low};
      end else begin
        expected_sequence <= {sum_low[16] ? sequence_high_incremented : sequence_high, sum_low[15:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_accepted <= 1'b0;
    end else if (first_beat) begin
      packet_accepted <= accept;
    end
  end

  // Pass message beats of accepted packets on
  assign beat_valid = accept & (!input_last | input_keep[4]) | body_beat & packet_accepted;
  assign beat_data = input_bytes;
  assign beat_last = input_last;

  always_comb begin
    beat_bytes = 5'd16;
    if (input_last) begin
      for (int i = 15; i >= 0; i--) begin
        if (!input_keep[i]) begin
          beat_bytes = 5'(i);
        end
      end
    end
  end

  // Count packet outcomes
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_accepted <= 1'b0;
      pkt_gap <= 1'b0;
      pkt_duplicate <= 1'b0;
      pkt_session <= 1'b0;
      header_truncated <= 1'b0;
    end else begin
      pkt_accepted <= accept;
      pkt_gap <= accept & sequence_set & greater;
      pkt_duplicate <= first_beat & !cut_short & !session_bad & !sequence_ok;
      pkt_session <= first_beat & !cut_short & session_bad;
      header_truncated <= header_beat & input_last | first_beat & cut_short;
    end
  end

  // Hold the feed while the beat buffer could overflow
  assign committed = 6'(beat_occupancy) + 6'(input_valid) + 6'(s_axis_tready);

  // Drop tready a cycle ahead of the reset, so no beat is taken in a reset cycle
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      s_axis_tready <= 1'b0;
      ingress_stall <= 1'b0;
    end else begin
      s_axis_tready <= ready & (committed < 6'd4);
      ingress_stall <= ready & s_axis_tvalid & !s_axis_tready;
    end
  end

endmodule
