// Reset synchronizer: asynchronous assertion, release after two clock edges

module rdp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      reset_n_out <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      reset_n_out <= stage1;
    end
  end

endmodule
