// C2: SEC-DED correction and the burst output registers. A syndrome equal to a data column flips
// that bit, one of weight one marks a check bit error, and any other nonzero syndrome makes the
// beat uncorrectable. A beat is poisoned when a code is uncorrectable, parity failed or the beat
// only stands for a lost burst.

module rdp_pc_ecc_correct
  import rdp_pc_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_run,
  input  logic         syndrome_valid,
  input  logic         syndrome_lost,
  input  logic         syndrome_parity_error,
  input  logic [255:0] syndrome_data,
  input  logic [31:0]  syndrome,
  output logic         burst_valid,
  output logic         burst_lost,
  output logic         burst_poison,
  output logic [255:0] burst_data,
  output logic         stat_parity,
  output logic         stat_corrected,
  output logic         stat_uncorrectable
);

  logic [255:0] data_next;
  logic [3:0]   corrected;
  logic [3:0]   uncorrectable;
  logic         data_beat;
  logic         data_clock;

  for (genvar code = 0; code < 4; code++) begin : g_code
    logic [7:0]  code_syndrome;
    logic [63:0] data_match;
    logic [7:0]  check_match;

    assign code_syndrome = syndrome[8*code +: 8];

    for (genvar data_bit = 0; data_bit < 64; data_bit++) begin : g_data
      localparam logic [7:0] COLUMN = hsiao_column(data_bit);

      assign data_match[data_bit] = code_syndrome == COLUMN;
      assign data_next[64*code + data_bit] = syndrome_data[64*code + data_bit] ^ data_match[data_bit];
    end

    for (genvar row = 0; row < 8; row++) begin : g_check
      assign check_match[row] = code_syndrome == 8'(1 << row);
    end

    assign corrected[code] = (|data_match) | (|check_match);
    assign uncorrectable[code] = (code_syndrome != '0) & ~corrected[code];
  end

  assign data_beat = syndrome_valid & ~syndrome_lost;

  // Output data, clocked for data beats only
  rdp_clock_gate u_data_gate (
    .clock(core_clk),
    .enable(data_beat),
    .test_enable(scan_en),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock) begin
    burst_data <= data_next;
  end

  // Beat flags
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      burst_valid <= 1'b0;
      burst_lost <= 1'b0;
      burst_poison <= 1'b0;
      stat_parity <= 1'b0;
      stat_corrected <= 1'b0;
      stat_uncorrectable <= 1'b0;
    end else begin
      burst_valid <= syndrome_valid;
      burst_lost <= syndrome_valid & syndrome_lost;
      burst_poison <= syndrome_valid & (syndrome_lost | syndrome_parity_error | (|uncorrectable));
      stat_parity <= data_beat & syndrome_parity_error;
      stat_corrected <= data_beat & (|corrected);
      stat_uncorrectable <= data_beat & (|uncorrectable);
    end
  end

endmodule
