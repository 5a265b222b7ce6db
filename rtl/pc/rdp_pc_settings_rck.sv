// rck side of the settings crossing: shadows loaded on the synchronized request

module rdp_pc_settings_rck #(
  parameter int DESKEW_UI = 8,
  localparam int SLIP_WIDTH = $clog2(DESKEW_UI)
) (
  input  logic                     rck_clock,
  input  logic                     scan_en,
  input  logic                     rck_run,
  input  logic                     settings_request,
  input  logic [42*SLIP_WIDTH-1:0] held_slip,
  input  logic                     held_repair_enable,
  input  logic [5:0]               held_repair_lane,
  input  logic                     held_dbi_enable,
  output logic                     settings_acknowledge,
  output logic                     settings_loaded,
  output logic [42*SLIP_WIDTH-1:0] slip,
  output logic [40:0]              repair_shift,
  output logic                     dbi_enable
);

  logic        request_sync;
  logic        load;
  logic        shadow_clock;
  logic [40:0] shift_next;

  rdp_sync2 u_request_sync (
    .clock(rck_clock),
    .reset_n(rck_run),
    .data_in(settings_request),
    .data_out(request_sync)
  );

  assign load = request_sync & ~settings_acknowledge;

  // Handshake
  always_ff @(posedge rck_clock) begin
    if (!rck_run) begin
      settings_acknowledge <= 1'b0;
      settings_loaded <= 1'b0;
    end else begin
      settings_acknowledge <= request_sync;
      settings_loaded <= settings_loaded | load;
    end
  end

  // Repair steering per logical lane
  // The lane compare is done here, once per load, so that R2 starts from a flop per lane.
  for (genvar lane = 0; lane < 41; lane++) begin : g_shift
    assign shift_next[lane] = held_repair_enable & (6'(lane) >= held_repair_lane);
  end

  // Shadows
  rdp_clock_gate u_shadow_gate (
    .clock(rck_clock),
    .enable(load),
    .test_enable(scan_en),
    .gated_clock(shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    slip <= held_slip;
    repair_shift <= shift_next;
    dbi_enable <= held_dbi_enable;
  end

endmodule
