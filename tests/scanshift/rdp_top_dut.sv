// rdp_top in shift mode, with every functional input held low
module scan_shift_dut (
  input wire clock,
  input wire rst_n,
  input wire [43:0] scan_in,
  output wire [43:0] scan_out
);

  // The top's mux puts scan_clk at the root of the core tree in test mode, so core_clk and the
  // rck clocks stay low
  rdp_top u_top (
    .core_clk(1'b0),
    .core_rst_n(rst_n),
    .rck0(1'b0),
    .rck1(1'b0),
    .rck2(1'b0),
    .rck3(1'b0),
    .rck0_rst_n(rst_n),
    .rck1_rst_n(rst_n),
    .rck2_rst_n(rst_n),
    .rck3_rst_n(rst_n),
    .phy0_data('0),
    .phy1_data('0),
    .phy2_data('0),
    .phy3_data('0),
    .phy0_valid(1'b0),
    .phy1_valid(1'b0),
    .phy2_valid(1'b0),
    .phy3_valid(1'b0),
    .tag0_valid('0),
    .tag1_valid('0),
    .tag0_pc('0),
    .tag1_pc('0),
    .tag0_slot('0),
    .tag1_slot('0),
    .tag0_pos('0),
    .tag1_pos('0),
    .tag0_ready(),
    .tag1_ready(),
    .rd0_valid(),
    .rd1_valid(),
    .rd0_data(),
    .rd1_data(),
    .rd0_id(),
    .rd1_id(),
    .rd0_poison(),
    .rd1_poison(),
    .rd0_ready(1'b0),
    .rd1_ready(1'b0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(),
    .cfg_rdata(),
    .irq(),
    .scan_clk(clock),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
