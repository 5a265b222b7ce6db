// Lane coding of the PHY word and the reference decode, shared by the testbench
`timescale 1ns/1ps
package rdp_bench_pkg;

  localparam int LANES = 42;
  localparam int LOGICAL_LANES = 41;
  localparam int DBI_LANE = 32;
  localparam int ECC_LANE = 36;
  localparam int PARITY_LANE = 40;

  // loop bounds kept in variables, so that Verilator does not unroll the coding loops
  int unsigned beats = 8;
  int unsigned codes = 4;

  // result flags of one decoded burst
  localparam int FLAG_POISON = 0;
  localparam int FLAG_CORRECTED = 1;
  localparam int FLAG_UNCORRECTABLE = 2;
  localparam int FLAG_PARITY = 3;

  // Hsiao columns: the 3-subsets of rows 0..7 in order, then the first eight 5-subsets
  logic [7:0] column [64];
  logic [63:0] row_mask [8];
  int data_bit_of [256];

  function automatic void build_code();
    int n;
    n = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++) begin
          column[n] = 8'(1 << a) | 8'(1 << b) | 8'(1 << c);
          n++;
        end
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++)
          for (int d = c + 1; d < 8; d++)
            for (int e = d + 1; e < 8; e++)
              if (n < 64) begin
                column[n] = 8'(1 << a) | 8'(1 << b) | 8'(1 << c) | 8'(1 << d) | 8'(1 << e);
                n++;
              end
    for (int value = 0; value < 256; value++)
      data_bit_of[value] = -1;
    for (int k = 0; k < 8; k++)
      row_mask[k] = '0;
    for (int i = 0; i < 64; i++) begin
      data_bit_of[column[i]] = i;
      for (int k = 0; k < 8; k++)
        row_mask[k][i] = column[i][k];
    end
  endfunction

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    for (int k = 0; k < 8; k++)
      check[k] = ^(data & row_mask[k]);
    return check;
  endfunction

  function automatic int ones(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // Logical lanes 0..40 of one burst, bit 8*j+u = UI u of lane j. Stored errors
  // (data_errors, check_errors as bit 8*c+k) are applied before DBI and parity,
  // as a DRAM would hold them. With DBI off the DBI lanes carry random bits.
  function automatic logic [327:0] encode_burst(logic [255:0] data, bit dbi_enable,
                                                logic [255:0] data_errors, logic [31:0] check_errors);
    logic [327:0] lanes;
    logic [255:0] stored;
    logic [31:0] beat;
    logic [7:0] check;
    logic [3:0] dbi;
    logic parity;

    lanes = '0;
    stored = data ^ data_errors;

    for (int u = 0; u < beats; u++) begin
      beat = stored[32*u +: 32];
      dbi = 4'($urandom);
      for (int b = 0; b < 4; b++) begin
        if (dbi_enable) begin
          dbi[b] = ones({24'h0, beat[8*b +: 8]}) > 4;
          if (dbi[b])
            beat[8*b +: 8] = ~beat[8*b +: 8];
        end
      end
      for (int j = 0; j < 32; j++)
        lanes[8*j + u] = beat[j];
      for (int b = 0; b < 4; b++)
        lanes[8*(DBI_LANE + b) + u] = dbi[b];
      parity = ^{beat, dbi};
      lanes[8*PARITY_LANE + u] = parity;
    end

    for (int c = 0; c < codes; c++) begin
      check = check_bits(data[64*c +: 64]) ^ check_errors[8*c +: 8];
      for (int k = 0; k < 8; k++)
        lanes[8*(ECC_LANE + k % 4) + 2*c + k / 4] = check[k];
    end
    return lanes;
  endfunction

  // Receiver view of logical lanes: returns the decoded data and sets flags
  function automatic logic [255:0] decode_burst(logic [327:0] lanes, bit dbi_enable, output logic [3:0] flags);
    logic [255:0] raw;
    logic [255:0] data;
    logic [31:0] beat;
    logic [3:0] dbi;
    logic [63:0] word;
    logic [7:0] check;
    logic [7:0] syndrome;
    bit found;

    flags = '0;
    for (int u = 0; u < beats; u++) begin
      for (int j = 0; j < 32; j++)
        beat[j] = lanes[8*j + u];
      for (int b = 0; b < 4; b++)
        dbi[b] = lanes[8*(DBI_LANE + b) + u];
      if (^{beat, dbi, lanes[8*PARITY_LANE + u]})
        flags[FLAG_PARITY] = 1'b1;
      if (dbi_enable)
        for (int b = 0; b < 4; b++)
          if (dbi[b])
            beat[8*b +: 8] = ~beat[8*b +: 8];
      raw[32*u +: 32] = beat;
    end

    data = raw;
    for (int c = 0; c < codes; c++) begin
      word = raw[64*c +: 64];
      for (int k = 0; k < 8; k++)
        check[k] = lanes[8*(ECC_LANE + k % 4) + 2*c + k / 4];
      syndrome = check_bits(word) ^ check;
      if (syndrome != 0) begin
        found = data_bit_of[syndrome] >= 0;
        if (found)
          word[data_bit_of[syndrome]] = ~word[data_bit_of[syndrome]];
        if (found || $countones(syndrome) == 1)
          flags[FLAG_CORRECTED] = 1'b1;
        else
          flags[FLAG_UNCORRECTABLE] = 1'b1;
      end
      data[64*c +: 64] = word;
    end
    flags[FLAG_POISON] = flags[FLAG_PARITY] | flags[FLAG_UNCORRECTABLE];
    return data;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

endpackage
