// Busy bit of each of the 512 reorder slots, set by the tag lanes and cleared once per bank

module rdp_slot_busy (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [3:0]       set_valid,
  input  logic [3:0][8:0]  set_index,
  input  logic [3:0]       clear_valid,
  input  logic [3:0][6:0]  clear_slot,
  output logic [511:0]     busy
);

  logic [511:0] set_hit;
  logic [511:0] clear_hit;

  always_comb begin
    set_hit = '0;
    clear_hit = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (set_valid[lane]) begin
        set_hit[set_index[lane]] = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (clear_valid[bank]) begin
        clear_hit[{2'(bank), clear_slot[bank]}] = 1'b1;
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
