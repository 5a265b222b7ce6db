// R0: PHY word capture through the matched delay

module rdp_pc_capture (
  input  logic         rck_clock,
  input  logic [335:0] phy_data,
  input  logic         phy_valid,
  output logic [335:0] captured_data,
  output logic         captured_valid
);

  logic [335:0] delayed_data;
  logic         delayed_valid;

  for (genvar bit_index = 0; bit_index < 336; bit_index++) begin : g_data
    rdp_capture_delay u_delay (
      .data_in(phy_data[bit_index]),
      .data_out(delayed_data[bit_index])
    );
  end

  rdp_capture_delay u_valid_delay (
    .data_in(phy_valid),
    .data_out(delayed_valid)
  );

  // Capture flops take the delayed pin with no logic in front and no reset, so every bit sees
  // exactly the same path. R1 qualifies the valid.
  always_ff @(posedge rck_clock) begin
    captured_data <= delayed_data;
    captured_valid <= delayed_valid;
  end

endmodule
