// Busy bit of each of the 512 reorder slots

module rdp_slot_busy (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0]       set_valid,
  input  logic [3:0][8:0]  set_index,
  input  logic [3:0]       clear_valid,
  input  logic [3:0][8:0]  clear_index,
  output logic [511:0]     busy
);

  logic [511:0] set_hit;
  logic [511:0] clear_hit;

  always_comb begin
    set_hit = '0;
    clear_hit = '0;
    for (int port = 0; port < 4; port++) begin
      if (set_valid[port]) begin
        set_hit[set_index[port]] = 1'b1;
      end
      if (clear_valid[port]) begin
        clear_hit[clear_index[port]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~clear_hit) | set_hit;
    end
  end

endmodule
