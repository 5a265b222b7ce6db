// 16-bit saturating event counter, cleared by a register write that keeps the cycle's events

module rdp_event_counter (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(increment);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 16'(increment);
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
