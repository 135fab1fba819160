// Core-domain registers and counters

module lumut_regs
  import lumut_fh_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           ready,

  input  logic           bridge_request,
  input  logic           bridge_write,
  // The slave answers unaligned transfers itself, so bits 1:0 are never decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]    bridge_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]    bridge_write_data,
  output logic           bridge_acknowledge,
  output logic           bridge_error,
  output logic [31:0]    bridge_read_data,

  output logic           session_check,
  output logic [79:0]    session,
  input  logic [63:0]    expected_sequence,
  input  parser_counts_t parser_counts,
  input  book_counts_t   book_counts,

  output logic           sub_request,
  output logic [1:0]     sub_command,
  output logic [11:0]    sub_index,
  output logic [31:0]    sub_write_data,
  output logic [6:0]     sub_write_check,
  input  logic           sub_done,
  input  logic [31:0]    sub_read_data,
  input  logic [6:0]     sub_read_check
);

  localparam logic [31:0] BLOCK_ID = 32'h4C464801;
  localparam logic [7:0]  MESSAGE_QUEUE_DEPTH = 8'd8;
  localparam logic [7:0]  EVENT_QUEUE_DEPTH = 8'd8;
  localparam logic [31:0] BUILD_VALUE = {8'd0, EVENT_QUEUE_DEPTH, MESSAGE_QUEUE_DEPTH, 8'(BANKS)};
  localparam int          COUNTERS = 18;

  // Word offsets in the first 64 bytes
  localparam logic [3:0] WORD_ID          = 4'h0;
  localparam logic [3:0] WORD_CTRL        = 4'h1;
  localparam logic [3:0] WORD_BUILD       = 4'h2;
  localparam logic [3:0] WORD_SESSION_HI  = 4'h4;
  localparam logic [3:0] WORD_SESSION_MID = 4'h5;
  localparam logic [3:0] WORD_SESSION_LO  = 4'h6;
  localparam logic [3:0] WORD_SEQ_LO      = 4'h8;
  localparam logic [3:0] WORD_SEQ_HI      = 4'h9;
  localparam logic [3:0] WORD_SUB_INDEX   = 4'hC;
  localparam logic [3:0] WORD_SUB_DATA    = 4'hD;
  localparam logic [3:0] WORD_SUB_CHECK   = 4'hE;
  localparam logic [3:0] WORD_SUB_CMD     = 4'hF;

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    SUB_WAIT = 2'd1,
    SUB_DROP = 2'd2,
    HOLD     = 2'd3
  } state_e;

  state_e                  state;
  logic                    request_sync;
  logic                    access;
  logic                    perform;
  logic                    write_access;
  logic                    read_access;
  logic [13:0]             word;
  logic                    low_page;
  logic                    counter_page;
  logic                    select_id;
  logic                    select_ctrl;
  logic                    select_build;
  logic                    select_session_high;
  logic                    select_session_middle;
  logic                    select_session_low;
  logic                    select_sequence_low;
  logic                    select_sequence_high;
  logic                    select_sub_index;
  logic                    select_sub_data;
  logic                    select_sub_check;
  logic                    select_sub_command;
  logic [COUNTERS-1:0]     counter_hit;
  logic                    mapped;
  logic                    sub_issue;
  logic [31:0]             read_value;
  logic [15:0]             session_high;
  logic [31:0]             session_middle;
  logic [31:0]             session_low;
  logic [31:0]             sequence_high;
  logic [COUNTERS-1:0]     increment;
  logic [COUNTERS-1:0]     increment_q;
  logic [COUNTERS-1:0]     clear;
  logic [COUNTERS-1:0][31:0] counter;

  // Synchronize the request level
  lumut_sync u_request_sync (
    .clk (clk),
    .d   (bridge_request),
    .q   (request_sync)
  );

  // Accept a request only from idle
  assign access = state == IDLE && request_sync;
  assign perform = access && ready;
  assign write_access = perform && bridge_write;
  assign read_access = perform && !bridge_write;

  // Decode the held address
  assign word = bridge_address[15:2];
  assign low_page = word[13:4] == 10'd0;
  assign counter_page = word[13:6] == 8'd1;

  assign select_id = low_page && word[3:0] == WORD_ID;
  assign select_ctrl = low_page && word[3:0] == WORD_CTRL;
  assign select_build = low_page && word[3:0] == WORD_BUILD;
  assign select_session_high = low_page && word[3:0] == WORD_SESSION_HI;
  assign select_session_middle = low_page && word[3:0] == WORD_SESSION_MID;
  assign select_session_low = low_page && word[3:0] == WORD_SESSION_LO;
  assign select_sequence_low = low_page && word[3:0] == WORD_SEQ_LO;
  assign select_sequence_high = low_page && word[3:0] == WORD_SEQ_HI;
  assign select_sub_index = low_page && word[3:0] == WORD_SUB_INDEX;
  assign select_sub_data = low_page && word[3:0] == WORD_SUB_DATA;
  assign select_sub_check = low_page && word[3:0] == WORD_SUB_CHECK;
  assign select_sub_command = low_page && word[3:0] == WORD_SUB_CMD;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_hit[i] = counter_page && word[5:0] == 6'(i);
    end
  end

  assign mapped = select_id
               || select_ctrl
               || select_build
               || select_session_high
               || select_session_middle
               || select_session_low
               || select_sequence_low
               || select_sequence_high
               || select_sub_index
               || select_sub_data
               || select_sub_check
               || select_sub_command
               || |counter_hit;

  // Start a table command for SUB_CMD values 1 to 3
  assign sub_issue = write_access
                  && select_sub_command
                  && bridge_write_data[31:2] == 30'd0
                  && bridge_write_data[1:0] != 2'd0;

  // Select the read value
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{select_id}} & BLOCK_ID);
    read_value = read_value | ({32{select_ctrl}} & {31'd0, session_check});
    read_value = read_value | ({32{select_build}} & BUILD_VALUE);
    read_value = read_value | ({32{select_session_high}} & {16'd0, session_high});
    read_value = read_value | ({32{select_session_middle}} & session_middle);
    read_value = read_value | ({32{select_session_low}} & session_low);
    read_value = read_value | ({32{select_sequence_low}} & expected_sequence[31:0]);
    read_value = read_value | ({32{select_sequence_high}} & sequence_high);
    read_value = read_value | ({32{select_sub_index}} & {20'd0, sub_index});
    read_value = read_value | ({32{select_sub_data}} & sub_write_data);
    read_value = read_value | ({32{select_sub_check}} & {25'd0, sub_write_check});
    for (int i = 0; i < COUNTERS; i++) begin
      read_value = read_value | ({32{counter_hit[i]}} & counter[i]);
    end
  end

  // Sequence the handshake
  // A request that falls while a table command runs belongs to a transfer cut off by a fabric reset. The command
  // finishes without an acknowledge, so the next transfer never takes its response.
  // The fabric side samples bridge_error and bridge_read_data from the acknowledge's rise until its request falls.
  // A core reset therefore keeps a raised acknowledge, with the response beside it, until the synchronized request
  // falls, as HOLD does; the core never answers that request again. A request not yet acknowledged is answered after
  // the reset, with ERROR while the core sweeps.
  always_ff @(posedge clk) begin
    if (rst) begin
      if (bridge_acknowledge && request_sync) begin
        state <= HOLD;
      end else begin
        state <= IDLE;
        bridge_acknowledge <= 1'b0;
      end
      sub_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (sub_issue) begin
            state <= SUB_WAIT;
            sub_request <= 1'b1;
          end else if (access) begin
            state <= HOLD;
            bridge_acknowledge <= 1'b1;
          end
        end
        SUB_WAIT: begin
          if (sub_done && request_sync) begin
            state <= HOLD;
            bridge_acknowledge <= 1'b1;
            sub_request <= 1'b0;
          end else if (sub_done) begin
            state <= IDLE;
            sub_request <= 1'b0;
          end else if (!request_sync) begin
            state <= SUB_DROP;
          end
        end
        SUB_DROP: begin
          if (sub_done) begin
            state <= IDLE;
            sub_request <= 1'b0;
          end
        end
        HOLD: begin
          if (!request_sync) begin
            state <= IDLE;
            bridge_acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Load the response with the acknowledge
  // Only an access from IDLE out of reset loads it, so it stays unchanged while the acknowledge is high, across a core
  // reset too. A reset would change it while the fabric side may sample it.
  always_ff @(posedge clk) begin
    if (access && !rst) begin
      bridge_error <= !ready || !mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      bridge_read_data <= read_value;
    end
  end

  // Keep the sub command with its request
  always_ff @(posedge clk) begin
    if (rst) begin
      sub_command <= 2'd0;
    end else if (sub_issue) begin
      sub_command <= bridge_write_data[1:0];
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      session_check <= 1'b0;
      session_high <= '0;
      session_middle <= '0;
      session_low <= '0;
      sub_index <= '0;
      sub_write_data <= '0;
      sub_write_check <= '0;
      sequence_high <= '0;
    end else begin
      if (write_access && select_ctrl) begin
        session_check <= bridge_write_data[0];
      end
      if (write_access && select_session_high) begin
        session_high <= bridge_write_data[15:0];
      end
      if (write_access && select_session_middle) begin
        session_middle <= bridge_write_data;
      end
      if (write_access && select_session_low) begin
        session_low <= bridge_write_data;
      end
      if (write_access && select_sub_index) begin
        sub_index <= bridge_write_data[11:0];
      end

      if (write_access && select_sub_data) begin
        sub_write_data <= bridge_write_data;
      end else if (sub_request && sub_done && sub_command == SUB_READ) begin
        sub_write_data <= sub_read_data;
      end

      if (write_access && select_sub_check) begin
        sub_write_check <= bridge_write_data[6:0];
      end else if (sub_request && sub_done && sub_command == SUB_READ) begin
        sub_write_check <= sub_read_check;
      end

      if (read_access && select_sequence_low) begin
        sequence_high <= expected_sequence[63:32];
      end
    end
  end

  assign session = {session_high, session_middle, session_low};

  // Gather the counter pulses in address order
  assign increment = {
    parser_counts.ingress_stall,
    book_counts.bank_stall,
    book_counts.ecc_uncorrectable,
    book_counts.ecc_corrected,
    book_counts.event_sent,
    book_counts.update_unknown,
    book_counts.add_table_full,
    book_counts.add_duplicate,
    book_counts.filtered,
    parser_counts.ref_rejected,
    parser_counts.msg_truncated,
    parser_counts.msg_bad_length,
    parser_counts.msg_unknown,
    parser_counts.msg_handled,
    parser_counts.pkt_session,
    parser_counts.pkt_duplicate,
    parser_counts.pkt_gap,
    parser_counts.pkt_accepted
  };

  // Register the pulses next to the counters
  // The pulses come from the parser and the book builder across the floorplan, so they are retimed here to leave
  // the whole cycle to the incrementers.
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // Count, with a clear taking precedence
  assign clear = {COUNTERS{write_access}} & counter_hit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst || clear[i]) begin
        counter[i] <= '0;
      end else if (increment_q[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
