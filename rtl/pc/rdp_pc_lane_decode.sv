// R2: lane repair, parity check and DBI decode. With repair enabled for physical lane r, logical
// lane j comes from physical lane j below r and from j+1 at and above r (repair_shift[j] set).
// Parity of each beat covers the 32 DQ, 4 DBI and parity lanes as received, then DQ bytes sent
// inverted are restored.

module rdp_pc_lane_decode (
  input  logic         rck_clock,
  input  logic         rck_run,
  input  logic [335:0] slipped_data,
  input  logic         slipped_valid,
  input  logic [40:0]  repair_shift,
  input  logic         dbi_enable,
  output logic [255:0] decoded_data,
  output logic [31:0]  decoded_check,
  output logic [7:0]   decoded_parity_error,
  output logic         decoded_valid
);

  logic [40:0][7:0] logical;
  logic [255:0]     data_next;
  logic [31:0]      check_next;
  logic [7:0]       parity_next;

  // Repair steering
  for (genvar lane = 0; lane < 41; lane++) begin : g_repair
    assign logical[lane] = repair_shift[lane] ? slipped_data[8*lane+8 +: 8] : slipped_data[8*lane +: 8];
  end

  // Parity and DBI per beat
  for (genvar beat = 0; beat < 8; beat++) begin : g_beat
    logic [31:0] received;
    logic [3:0]  inversion;
    logic [3:0]  check_lanes;

    for (genvar lane = 0; lane < 32; lane++) begin : g_dq
      assign received[lane] = logical[lane][beat];
    end

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_dbi
      assign inversion[byte_index] = logical[32+byte_index][beat];
      assign check_lanes[byte_index] = logical[36+byte_index][beat];
    end

    assign parity_next[beat] = ^{received, inversion, logical[40][beat]};

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      assign data_next[32*beat + 8*byte_index +: 8] =
        received[8*byte_index +: 8] ^ {8{dbi_enable & inversion[byte_index]}};
    end

    // Check bits: beat 2c gives bits 0..3 of code c, beat 2c+1 bits 4..7
    assign check_next[8*(beat/2) + 4*(beat%2) +: 4] = check_lanes;
  end

  always_ff @(posedge rck_clock) begin
    decoded_data <= data_next;
    decoded_check <= check_next;
    decoded_parity_error <= parity_next;
  end

  always_ff @(posedge rck_clock) begin
    if (!rck_run) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= slipped_valid;
    end
  end

endmodule
