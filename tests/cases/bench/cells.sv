// Models of the two kit cells in the RTL, from their Liberty functions, for Verilator builds
module HB4xp67_ASAP7_75t_L (
  output wire Y,
  input  wire A
);
  assign Y = A;
endmodule

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
