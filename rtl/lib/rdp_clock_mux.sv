// Clock select, clock_1 when select is high

module rdp_clock_mux (
  input  logic select,
  input  logic clock_0,
  input  logic clock_1,
  output logic clock_out
);

  assign clock_out = select ? clock_1 : clock_0;

endmodule
