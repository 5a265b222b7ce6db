// Kit scan flop with a clock-to-output delay
// The kit models switch in zero time, so a flop whose clock arrives through fewer buffers could
// update its QN before the next flop of the chain sees the same edge. The delay removes that race.
module scan_flop #(
  parameter int DRIVE = 1
) (
  output wire QN,
  input wire D,
  input wire SE,
  input wire SI,
  input wire CLK
);

  wire stored;

  assign #0.02 QN = stored;

  if (DRIVE == 1) begin : g_x1
    SDFHx1_ASAP7_75t_R u_flop (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else if (DRIVE == 2) begin : g_x2
    SDFHx2_ASAP7_75t_R u_flop (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else if (DRIVE == 3) begin : g_x3
    SDFHx3_ASAP7_75t_R u_flop (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else begin : g_x4
    SDFHx4_ASAP7_75t_R u_flop (.QN(stored), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end

endmodule
