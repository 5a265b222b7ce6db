// Clocks and resets of the partition. The rck side runs on rck, or on core_clk in test mode, and
// each side has its own reset synchronizer. Each side also sees the other side's reset through a
// two-flop synchronizer, and only runs (pointers, handshake, pipeline valids) while both are out
// of reset, so the two FIFO pointers always restart together.

module rdp_pc_clock_reset (
  input  logic rck,
  input  logic rck_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic rck_clock,
  output logic rck_run,
  output logic core_run
);

  logic rck_reset_n;
  logic core_reset_n;
  logic core_alive_rck;
  logic rck_alive_core;

  // rck test mux
  rdp_clock_mux u_rck_mux (
    .select(test_mode),
    .clock_0(rck),
    .clock_1(core_clk),
    .clock_out(rck_clock)
  );

  // Own resets
  rdp_reset_sync u_rck_reset (
    .clock(rck_clock),
    .reset_n_in(rck_rst_n),
    .reset_n_out(rck_reset_n)
  );

  rdp_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .reset_n_out(core_reset_n)
  );

  // Cross-resets
  rdp_sync2 u_core_alive_rck (
    .clock(rck_clock),
    .reset_n(rck_reset_n),
    .data_in(core_reset_n),
    .data_out(core_alive_rck)
  );

  rdp_sync2 u_rck_alive_core (
    .clock(core_clk),
    .reset_n(core_reset_n),
    .data_in(rck_reset_n),
    .data_out(rck_alive_core)
  );

  assign rck_run = rck_reset_n & core_alive_rck;
  assign core_run = core_reset_n & rck_alive_core;

endmodule
