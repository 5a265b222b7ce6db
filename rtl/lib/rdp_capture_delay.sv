// Matched capture delay: the same string of kit buffers on every PHY bit

module rdp_capture_delay (
  input  logic data_in,
  output logic data_out
);

  localparam int STAGES = 4;

  logic [STAGES:0] chain;

  assign chain[0] = data_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    HB4xp67_ASAP7_75t_L u_cell (
      .A(chain[stage]),
      .Y(chain[stage+1])
    );
  end

  assign data_out = chain[STAGES];

endmodule
