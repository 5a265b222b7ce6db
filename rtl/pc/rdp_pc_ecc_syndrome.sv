// C1: syndromes of the four (72,64) codes of a beat

module rdp_pc_ecc_syndrome
  import rdp_pc_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_run,
  input  logic         beat_valid,
  input  logic         beat_lost,
  input  logic         beat_parity_error,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_check,
  output logic         syndrome_valid,
  output logic         syndrome_lost,
  output logic         syndrome_parity_error,
  output logic [255:0] syndrome_data,
  output logic [31:0]  syndrome
);

  logic [31:0] syndrome_next;
  logic        stage_clock;

  for (genvar code = 0; code < 4; code++) begin : g_code
    for (genvar row = 0; row < 8; row++) begin : g_row
      localparam logic [63:0] MASK = hsiao_row(3'(row));

      assign syndrome_next[8*code + row] =
        beat_check[8*code + row] ^ (^(beat_data[64*code +: 64] & MASK));
    end
  end

  // Data stage, clocked for data beats only
  rdp_clock_gate u_stage_gate (
    .clock(core_clk),
    .enable(beat_valid & ~beat_lost),
    .test_enable(scan_en),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    syndrome_data <= beat_data;
    syndrome <= syndrome_next;
    syndrome_parity_error <= beat_parity_error;
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      syndrome_valid <= 1'b0;
      syndrome_lost <= 1'b0;
    end else begin
      syndrome_valid <= beat_valid;
      syndrome_lost <= beat_lost;
    end
  end

endmodule
