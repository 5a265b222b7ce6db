// Core side of the settings crossing. The partition keeps its own held copy of the slip, repair
// and DBI settings and sends it to the rck side with a four-phase request and acknowledge. A
// settings write marks the copy dirty, and an idle, dirty crossing reloads the copy and starts a
// transfer, so the top's register port never waits. Dirty is set while either side is in reset,
// which reloads every setting after each reset.

module rdp_pc_settings_core #(
  parameter int DESKEW_UI = 8,
  localparam int SLIP_WIDTH = $clog2(DESKEW_UI)
) (
  input  logic                     core_clk,
  input  logic                     scan_en,
  input  logic                     core_run,
  input  logic [42*SLIP_WIDTH-1:0] cfg_slip,
  input  logic                     cfg_repair_en,
  input  logic [5:0]               cfg_repair_lane,
  input  logic                     cfg_dbi_en,
  input  logic                     cfg_update,
  input  logic                     settings_acknowledge,
  input  logic                     settings_loaded,
  output logic                     settings_request,
  output logic [42*SLIP_WIDTH-1:0] held_slip,
  output logic                     held_repair_enable,
  output logic [5:0]               held_repair_lane,
  output logic                     held_dbi_enable,
  output logic                     stat_live
);

  logic acknowledge_sync;
  logic loaded_sync;
  logic dirty;
  logic start;
  logic held_clock;

  rdp_sync2 u_acknowledge_sync (
    .clock(core_clk),
    .reset_n(core_run),
    .data_in(settings_acknowledge),
    .data_out(acknowledge_sync)
  );

  rdp_sync2 u_loaded_sync (
    .clock(core_clk),
    .reset_n(core_run),
    .data_in(settings_loaded),
    .data_out(loaded_sync)
  );

  assign start = dirty & ~settings_request & ~acknowledge_sync;

  // Handshake
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      dirty <= 1'b1;
      settings_request <= 1'b0;
    end else begin
      dirty <= cfg_update | (dirty & ~start);
      if (start) begin
        settings_request <= 1'b1;
      end else if (acknowledge_sync) begin
        settings_request <= 1'b0;
      end
    end
  end

  // Held copy, stable from the request until the acknowledge has fallen
  rdp_clock_gate u_held_gate (
    .clock(core_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_slip <= cfg_slip;
    held_repair_enable <= cfg_repair_en;
    held_repair_lane <= cfg_repair_lane;
    held_dbi_enable <= cfg_dbi_en;
  end

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      stat_live <= 1'b0;
    end else begin
      stat_live <= loaded_sync;
    end
  end

endmodule
