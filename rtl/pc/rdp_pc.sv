// Pseudo-channel partition. PHY words are captured, slipped, repaired and DBI-decoded on rck
// (R0 to R2) and written to a six-entry Gray-pointer FIFO (R3). The core side reads the FIFO
// (C0), forms the four SEC-DED syndromes (C1) and corrects them into the burst_* registers (C2).
// Settings come from the top's registers through a request and acknowledge crossing.

module rdp_pc #(
  parameter int DESKEW_UI = 4,
  localparam int SLIP_WIDTH = $clog2(DESKEW_UI)
) (
  // South edge
  input  logic                     rck,
  input  logic                     rck_rst_n,
  input  logic [335:0]             phy_data,
  input  logic                     phy_valid,

  // North edge
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  output logic                     burst_valid,
  output logic                     burst_lost,
  output logic                     burst_poison,
  output logic [255:0]             burst_data,
  input  logic [42*SLIP_WIDTH-1:0] cfg_slip,
  input  logic                     cfg_repair_en,
  input  logic [5:0]               cfg_repair_lane,
  input  logic                     cfg_dbi_en,
  input  logic                     cfg_update,
  output logic                     stat_live,
  output logic                     stat_parity,
  output logic                     stat_corrected,
  output logic                     stat_uncorrectable,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  import rdp_pc_pkg::*;

  logic rck_clock;
  logic rck_run;
  logic core_run;

  // Settings
  logic                     settings_request;
  logic                     settings_acknowledge;
  logic                     settings_loaded;
  logic [42*SLIP_WIDTH-1:0] held_slip;
  logic                     held_repair_enable;
  logic [5:0]               held_repair_lane;
  logic                     held_dbi_enable;
  logic [42*SLIP_WIDTH-1:0] slip;
  logic [40:0]              repair_shift;
  logic                     dbi_enable;

  // rck pipeline
  logic [335:0] captured_data;
  logic         captured_valid;
  logic [335:0] slipped_data;
  logic         slipped_valid;
  logic [255:0] decoded_data;
  logic [31:0]  decoded_check;
  logic [7:0]   decoded_parity_error;
  logic         decoded_valid;

  // FIFO
  logic                   write_enable;
  logic [2:0]             write_index;
  logic                   write_has_data;
  logic [5:0]             write_lost;
  logic                   write_parity_error;
  logic [3:0]             write_code;
  logic [FIFO_DEPTH-1:0]  read_select;
  logic [3:0]             read_code;
  logic [ENTRY_WIDTH-1:0] read_entry;

  // core pipeline
  logic         beat_valid;
  logic         beat_lost;
  logic         beat_parity_error;
  logic [255:0] beat_data;
  logic [31:0]  beat_check;
  logic         syndrome_valid;
  logic         syndrome_lost;
  logic         syndrome_parity_error;
  logic [255:0] syndrome_data;
  logic [31:0]  syndrome;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  rdp_pc_clock_reset u_clock_reset (
    .rck(rck),
    .rck_rst_n(rck_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rck_clock(rck_clock),
    .rck_run(rck_run),
    .core_run(core_run)
  );

  rdp_pc_settings_core #(
    .DESKEW_UI(DESKEW_UI)
  ) u_settings_core (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .core_run(core_run),
    .cfg_slip(cfg_slip),
    .cfg_repair_en(cfg_repair_en),
    .cfg_repair_lane(cfg_repair_lane),
    .cfg_dbi_en(cfg_dbi_en),
    .cfg_update(cfg_update),
    .settings_acknowledge(settings_acknowledge),
    .settings_loaded(settings_loaded),
    .settings_request(settings_request),
    .held_slip(held_slip),
    .held_repair_enable(held_repair_enable),
    .held_repair_lane(held_repair_lane),
    .held_dbi_enable(held_dbi_enable),
    .stat_live(stat_live)
  );

  rdp_pc_settings_rck #(
    .DESKEW_UI(DESKEW_UI)
  ) u_settings_rck (
    .rck_clock(rck_clock),
    .scan_en(scan_en),
    .rck_run(rck_run),
    .settings_request(settings_request),
    .held_slip(held_slip),
    .held_repair_enable(held_repair_enable),
    .held_repair_lane(held_repair_lane),
    .held_dbi_enable(held_dbi_enable),
    .settings_acknowledge(settings_acknowledge),
    .settings_loaded(settings_loaded),
    .slip(slip),
    .repair_shift(repair_shift),
    .dbi_enable(dbi_enable)
  );

  // R0
  rdp_pc_capture u_capture (
    .rck_clock(rck_clock),
    .phy_data(phy_data),
    .phy_valid(phy_valid),
    .captured_data(captured_data),
    .captured_valid(captured_valid)
  );

  // R1
  rdp_pc_slip #(
    .DESKEW_UI(DESKEW_UI)
  ) u_slip (
    .rck_clock(rck_clock),
    .rck_run(rck_run),
    .captured_data(captured_data),
    .captured_valid(captured_valid),
    .settings_loaded(settings_loaded),
    .slip(slip),
    .slipped_data(slipped_data),
    .slipped_valid(slipped_valid)
  );

  // R2
  rdp_pc_lane_decode u_lane_decode (
    .rck_clock(rck_clock),
    .rck_run(rck_run),
    .slipped_data(slipped_data),
    .slipped_valid(slipped_valid),
    .repair_shift(repair_shift),
    .dbi_enable(dbi_enable),
    .decoded_data(decoded_data),
    .decoded_check(decoded_check),
    .decoded_parity_error(decoded_parity_error),
    .decoded_valid(decoded_valid)
  );

  // R3
  rdp_pc_fifo_write u_fifo_write (
    .rck_clock(rck_clock),
    .rck_run(rck_run),
    .decoded_valid(decoded_valid),
    .decoded_parity_error(decoded_parity_error),
    .read_code(read_code),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_has_data(write_has_data),
    .write_lost(write_lost),
    .write_parity_error(write_parity_error),
    .write_code(write_code)
  );

  rdp_pc_fifo_storage u_fifo_storage (
    .rck_clock(rck_clock),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_entry({write_has_data, write_lost, write_parity_error, decoded_check, decoded_data}),
    .read_select(read_select),
    .read_entry(read_entry)
  );

  // C0
  rdp_pc_fifo_read u_fifo_read (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .core_run(core_run),
    .write_code(write_code),
    .read_entry(read_entry),
    .read_select(read_select),
    .read_code(read_code),
    .beat_valid(beat_valid),
    .beat_lost(beat_lost),
    .beat_parity_error(beat_parity_error),
    .beat_data(beat_data),
    .beat_check(beat_check)
  );

  // C1
  rdp_pc_ecc_syndrome u_ecc_syndrome (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .core_run(core_run),
    .beat_valid(beat_valid),
    .beat_lost(beat_lost),
    .beat_parity_error(beat_parity_error),
    .beat_data(beat_data),
    .beat_check(beat_check),
    .syndrome_valid(syndrome_valid),
    .syndrome_lost(syndrome_lost),
    .syndrome_parity_error(syndrome_parity_error),
    .syndrome_data(syndrome_data),
    .syndrome(syndrome)
  );

  // C2
  rdp_pc_ecc_correct u_ecc_correct (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .core_run(core_run),
    .syndrome_valid(syndrome_valid),
    .syndrome_lost(syndrome_lost),
    .syndrome_parity_error(syndrome_parity_error),
    .syndrome_data(syndrome_data),
    .syndrome(syndrome),
    .burst_valid(burst_valid),
    .burst_lost(burst_lost),
    .burst_poison(burst_poison),
    .burst_data(burst_data),
    .stat_parity(stat_parity),
    .stat_corrected(stat_corrected),
    .stat_uncorrectable(stat_uncorrectable)
  );

endmodule
