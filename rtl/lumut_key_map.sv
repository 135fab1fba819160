// Order key to bank and set

module lumut_key_map
  import lumut_fh_pkg::*;
#(
  parameter int BANKS = 20
) (
  input  logic                clk,
  input  logic [KEY_BITS-1:0] key,
  output logic [4:0]          bank,
  output logic [7:0]          set
);

  localparam int CHUNK_BITS = 4;
  localparam int CHUNKS = (KEY_BITS + CHUNK_BITS - 1) / CHUNK_BITS;
  localparam int GROUPS = 3;
  localparam int GROUP_CHUNKS = (CHUNKS + GROUPS - 1) / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUP_CHUNKS * (BANKS - 1) + 1);
  localparam int SUM_BITS = $clog2(CHUNKS * (BANKS - 1) + 1);

  // Split the bank count into a power of two and an odd factor
  function automatic int power_of(input int value);
    int power;
    power = 0;
    while (value % 2 == 0) begin
      value = value / 2;
      power++;
    end
    return power;
  endfunction

  localparam int POWER = power_of(BANKS);
  localparam int ODD = BANKS >> POWER;

  function automatic logic [7:0] inverse_of(input int value);
    logic [7:0] inverse;
    inverse = 8'd1;
    for (int x = 0; x < 256; x++) begin
      if ((value * x) % 256 == 1) begin
        inverse = 8'(x);
      end
    end
    return inverse;
  endfunction

  localparam logic [7:0] INVERSE = inverse_of(ODD);

  // Residue of each chunk value times the chunk weight 2^(4i) modulo BANKS
  function automatic logic [CHUNKS*2**CHUNK_BITS*5-1:0] residue_table();
    logic [CHUNKS*2**CHUNK_BITS*5-1:0] table_value;
    int weight;
    weight = 1 % BANKS;
    for (int i = 0; i < CHUNKS; i++) begin
      for (int value = 0; value < 2**CHUNK_BITS; value++) begin
        table_value[(i*2**CHUNK_BITS + value)*5 +: 5] = 5'((value * weight) % BANKS);
      end
      weight = (weight * 2**CHUNK_BITS) % BANKS;
    end
    return table_value;
  endfunction

  // Bank and set offset of every residue sum
  function automatic logic [2**SUM_BITS*5-1:0] bank_table();
    logic [2**SUM_BITS*5-1:0] table_value;
    for (int sum = 0; sum < 2**SUM_BITS; sum++) begin
      table_value[sum*5 +: 5] = 5'(sum % BANKS);
    end
    return table_value;
  endfunction

  function automatic logic [2**SUM_BITS*8-1:0] offset_table();
    logic [2**SUM_BITS*8-1:0] table_value;
    for (int sum = 0; sum < 2**SUM_BITS; sum++) begin
      table_value[sum*8 +: 8] = 8'(((sum % BANKS) >> POWER) * int'(INVERSE));
    end
    return table_value;
  endfunction

  // Keep the tables flat, since some simulators take no packed array parameters
  localparam logic [CHUNKS*2**CHUNK_BITS*5-1:0] RESIDUE = residue_table();
  localparam logic [2**SUM_BITS*5-1:0] MODULO = bank_table();
  localparam logic [2**SUM_BITS*8-1:0] OFFSET = offset_table();

  logic [CHUNKS*CHUNK_BITS-1:0]      padded;
  logic [CHUNKS-1:0][4:0]            residue;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_total;
  logic [GROUPS-1:0][GROUP_BITS-1:0] group_sum;
  logic [SUM_BITS-1:0]               total;
  logic [SUM_BITS-1:0]               sum;
  logic [7:0]                        scaled;
  logic [7:0]                        scaled_1;
  logic [7:0]                        scaled_2;
  logic [4:0]                        reduced;
  logic [7:0]                        offset;

  // Add the residues of the key chunks in groups, each residue below BANKS
  // The residue table is read as a decoder and an OR, like the tables below, so that synthesis does not
  // infer a ROM and move the extractor's register behind it.
  assign padded = (CHUNKS*CHUNK_BITS)'(key);

  always_comb begin
    group_total = '0;
    for (int i = 0; i < CHUNKS; i++) begin
      residue[i] = '0;
      for (int value = 0; value < 2**CHUNK_BITS; value++) begin
        residue[i] = residue[i] |
                     (RESIDUE[(i*2**CHUNK_BITS + value)*5 +: 5] & {5{padded[i*CHUNK_BITS +: CHUNK_BITS] == CHUNK_BITS'(value)}});
      end
      group_total[i / GROUP_CHUNKS] = group_total[i / GROUP_CHUNKS] + GROUP_BITS'(residue[i]);
    end
  end

  // Scale the low key bits by the inverse of the odd factor
  // The set is the exact quotient (key - bank) / BANKS modulo 256. It equals the key bits above
  // the power-of-two factor times the odd factor's inverse modulo 256, less the same product
  // for the bank, which the offset table gives.
  assign scaled = 8'(key[POWER +: 8] * INVERSE);

  always_ff @(posedge clk) begin
    group_sum <= group_total;
    scaled_1 <= scaled;
  end

  // Add the group sums
  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + SUM_BITS'(group_sum[g]);
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
    scaled_2 <= scaled_1;
  end

  // Look up the bank and the set offset of the sum
  // The tables are read as a decoder and an OR, so that synthesis does not infer a ROM and
  // move the sum register behind it, which would put the lookup into the adder stage.
  always_comb begin
    reduced = '0;
    offset = '0;
    for (int value = 0; value < 2**SUM_BITS; value++) begin
      reduced = reduced | (MODULO[value*5 +: 5] & {5{sum == SUM_BITS'(value)}});
      offset = offset | (OFFSET[value*8 +: 8] & {8{sum == SUM_BITS'(value)}});
    end
  end

  always_ff @(posedge clk) begin
    bank <= reduced;
    set <= scaled_2 - offset;
  end

endmodule
