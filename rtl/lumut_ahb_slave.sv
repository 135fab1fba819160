// AHB-Lite slave, fabric side of the bridge

module lumut_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // Only htrans[1] separates NONSEQ and SEQ from IDLE and BUSY
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_ready,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    ERROR_FIRST  = 3'd1,
    ERROR_SECOND = 3'd2,
    CAPTURE      = 3'd3,
    LAUNCH       = 3'd4,
    WAIT_ACK     = 3'd5
  } state_e;

  // Keep the state encoding, so that the state register keeps its name in the netlist
  (* fsm_encoding = "none" *) state_e state;
  state_e      state_next;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic        transfer;
  logic        legal;
  logic [15:0] address_stage;
  logic        write_stage;
  logic [31:0] write_data_stage;

  // Synchronize the core-domain levels
  lumut_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (bridge_acknowledge),
    .q   (acknowledge_sync)
  );

  lumut_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Classify the address phase
  assign transfer = hsel && hready && htrans[1];
  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && ready_sync;

  // Sequence the data phase
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (transfer && legal) begin
          state_next = CAPTURE;
        end else if (transfer) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      CAPTURE: begin
        state_next = LAUNCH;
      end
      LAUNCH: begin
        if (!acknowledge_sync) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (acknowledge_sync && bridge_error) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Register the state, the response and the request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_SECOND;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
      bridge_request <= state_next == WAIT_ACK;
    end
  end

  // Hold the address phase while the bus is ready
  always_ff @(posedge hclk) begin
    if (hreadyout) begin
      address_stage <= haddr;
      write_stage <= hwrite;
    end
  end

  // Take the write data in the first data-phase cycle
  always_ff @(posedge hclk) begin
    if (state == CAPTURE) begin
      write_data_stage <= hwdata;
    end
  end

  // Load the held request fields only with both levels low
  // After a fabric reset the launch comes at least four edges after the request fell, so an acknowledge that the
  // core raised for the cut-off transfer has reached acknowledge_sync by then and holds the launch back. This relies
  // on the core clock being faster than hclk.
  always_ff @(posedge hclk) begin
    if (state == LAUNCH && !acknowledge_sync) begin
      bridge_address <= address_stage;
      bridge_write <= write_stage;
      bridge_write_data <= write_data_stage;
    end
  end

  // Take the read data with the acknowledge
  always_ff @(posedge hclk) begin
    if (state == WAIT_ACK && acknowledge_sync) begin
      hrdata <= bridge_read_data;
    end
  end

endmodule
