// Event queue in front of the event link

module lumut_event_queue
  import lumut_fh_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     push,
  input  event_t                   push_data,
  output logic [191:0]             evt_data,
  output logic                     evt_valid,
  input  logic                     evt_ready,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    pop;
  logic [COUNT_BITS-1:0]   next_count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  event_t                  entries [DEPTH];

  // evt_ready moves the read pointer, the count and evt_valid, and nothing
  // else: the entries are written from the write side alone, and evt_data
  // is the entry under the read pointer. The 192 data flops therefore see
  // no path from the port, whose input budget leaves too little of the
  // cycle for an enable that fans out to all of them.
  assign pop = evt_valid && evt_ready;
  assign next_count = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      evt_valid <= 1'b0;
    end else begin
      count <= next_count;
      evt_valid <= next_count != '0;
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // Write every push at the write pointer, so that the clock gates see the
  // write side only. The book reserves room for every event in flight, so
  // the entry under the write pointer is always free.
  // Each entry is a register of its own, so that synthesis infers no
  // memory across the eight gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic   gated_clk;
    event_t entry;

    lumut_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= push_data;
    end

    assign entries[i] = entry;
  end

  assign evt_data = entries[read_pointer];

endmodule
