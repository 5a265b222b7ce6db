// Two-port model of the 128 x 64 register-file SRAM

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the address written on the same edge returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Both ports of every SRAM in this block run on core_clk and take the same rising edge
  // (specification, Reorder banks). A write port clocked on another edge writes the same word
  // half a cycle early, which the returned data of a zero-delay run do not show, so the model
  // checks the edges: at each fall of the read clock, the two clocks' last rises must coincide.
  realtime read_rise = -1.0;
  realtime write_rise = -1.0;

  always @(posedge rclk) read_rise = $realtime;
  always @(posedge wclk) write_rise = $realtime;

  always @(negedge rclk) begin
    assert (write_rise == read_rise)
      else $error("fakeregfile_128x64: the write clock last rose at %0t and the read clock at %0t, not on one edge",
                  write_rise, read_rise);
  end

endmodule
