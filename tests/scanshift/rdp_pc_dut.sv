// rdp_pc in shift mode, with every functional input held low
module scan_shift_dut (
  input wire clock,
  input wire rst_n,
  input wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  // The rck mux selects core_clk in test mode, so rck stays low
  rdp_pc u_pc (
    .rck(1'b0),
    .rck_rst_n(rst_n),
    .phy_data('0),
    .phy_valid(1'b0),
    .core_clk(clock),
    .core_rst_n(rst_n),
    .burst_valid(),
    .burst_lost(),
    .burst_poison(),
    .burst_data(),
    .cfg_slip('0),
    .cfg_repair_en(1'b0),
    .cfg_repair_lane('0),
    .cfg_dbi_en(1'b0),
    .cfg_update(1'b0),
    .stat_live(),
    .stat_parity(),
    .stat_corrected(),
    .stat_uncorrectable(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
