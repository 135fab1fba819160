// Bank read-data return tree

module lumut_return_tree
  import lumut_fh_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic [BANKS-1:0]        select,
  input  logic [BANKS-1:0][255:0] read_data,
  output logic [255:0]            word
);

  localparam int CHANNELS = channel_count(BANKS);

  // Synthesis keeps one select gate per bank and one reduction per channel on these nets. The floorplan
  // scripts find the gates by the net names and place each bank's gates at its macro's read pins.
  (* keep *) logic [BANKS-1:0][255:0]    bank_word;
  (* keep *) logic [CHANNELS-1:0][255:0] channel_word;

  // Select each bank's word at its macro
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_word[b] = read_data[b] & {256{select[b]}};
  end

  // Reduce the banks of each channel where its crossing leaves
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    always_comb begin
      channel_word[c] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_channel(b, BANKS) == c) begin
          channel_word[c] = channel_word[c] | bank_word[b];
        end
      end
    end
  end

  // Join the channels at the match register
  always_comb begin
    word = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      word = word | channel_word[c];
    end
  end

endmodule
