// Bank read-data return tree

module lumut_return_tree
  import lumut_fh_pkg::*;
#(
  parameter int BANKS = 16
) (
  input  logic [BANKS-1:0][SELECT_COPIES-1:0] select,
  input  logic [BANKS-1:0][255:0]             read_data,
  output logic [255:0]                        word
);

  localparam int CHANNELS = channel_count(BANKS);
  localparam int SLICE = 256 / SELECT_COPIES;
  localparam int PAIRS = COLUMN_BANKS / 2;

  // The floorplan scripts find the select gates and the crossing drivers by these net names
  (* keep *) logic [BANKS-1:0][255:0]    bank_word;
  (* keep *) logic [CHANNELS-1:0][255:0] channel_word_n;

  // Select each bank's word at its macro, a select copy for each slice of the word
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    for (genvar s = 0; s < SELECT_COPIES; s++) begin : gen_slice
      assign bank_word[b][s*SLICE +: SLICE] = read_data[b][s*SLICE +: SLICE] & {SLICE{select[b][s]}};
    end
  end

  // Reduce each channel: NOR of neighbouring banks, NAND of a column's pairs, NOR of the columns
  // The levels are kit cells, because ABC maps a kept NOR as an OR and an inverter. The crossing
  // into the spine starts at a NOR2x2 at the channel's exit.
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    localparam int COLUMNS = channel_columns(c, BANKS);
    localparam int FIRST = channel_first_column(c, BANKS);

    logic [COLUMNS-1:0][PAIRS-1:0][255:0] pair_word_n;
    logic [COLUMNS-1:0][255:0]            column_word;

    for (genvar j = 0; j < COLUMNS; j++) begin : gen_column
      for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
        localparam int LOW = (FIRST + j) * COLUMN_BANKS + 2 * p;

        if (LOW + 1 < BANKS) begin : gen_two
          for (genvar i = 0; i < 256; i++) begin : gen_bit
            NOR2x2_ASAP7_75t_SL u_nor (
              .A (bank_word[LOW][i]),
              .B (bank_word[LOW + 1][i]),
              .Y (pair_word_n[j][p][i])
            );
          end
        end else if (LOW < BANKS) begin : gen_one
          assign pair_word_n[j][p] = ~bank_word[LOW];
        end else begin : gen_none
          assign pair_word_n[j][p] = '1;
        end
      end

      if (PAIRS == 2) begin : gen_nand
        for (genvar i = 0; i < 256; i++) begin : gen_bit
          NAND2x2_ASAP7_75t_SL u_nand (
            .A (pair_word_n[j][0][i]),
            .B (pair_word_n[j][1][i]),
            .Y (column_word[j][i])
          );
        end
      end else begin : gen_and
        always_comb begin
          column_word[j] = '1;
          for (int p = 0; p < PAIRS; p++) begin
            column_word[j] = column_word[j] & pair_word_n[j][p];
          end
          column_word[j] = ~column_word[j];
        end
      end
    end

    // Drive the crossing into the spine from the channel's exit
    if (COLUMNS == 2) begin : gen_crossing
      for (genvar i = 0; i < 256; i++) begin : gen_bit
        NOR2x2_ASAP7_75t_SL u_nor (
          .A (column_word[0][i]),
          .B (column_word[1][i]),
          .Y (channel_word_n[c][i])
        );
      end
    end else begin : gen_spine
      assign channel_word_n[c] = ~column_word[0];
    end
  end

  // Join the channels at the match register
  if (CHANNELS == 3) begin : gen_join
    for (genvar i = 0; i < 256; i++) begin : gen_bit
      NAND3x1_ASAP7_75t_SL u_nand (
        .A (channel_word_n[0][i]),
        .B (channel_word_n[1][i]),
        .C (channel_word_n[2][i]),
        .Y (word[i])
      );
    end
  end else begin : gen_any_join
    always_comb begin
      word = '1;
      for (int c = 0; c < CHANNELS; c++) begin
        word = word & channel_word_n[c];
      end
      word = ~word;
    end
  end

endmodule
