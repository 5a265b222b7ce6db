// Proof that the registered head equals entry[read_pointer] after every edge with scan_en low

// The run script adds one output to a copy of rdp_slot_fifo, old_head = entry[read_pointer],
// which is the head as it was before the register. The property needs no reset, so k-induction
// covers every state, not only those reached from reset.

module head_property (
  input logic             clock,
  input logic             reset_n,
  input logic             scan_enable,
  input logic [3:0]       push_valid,
  input logic [3:0][14:0] push_entry,
  input logic             pop
);

  logic [14:0] head;
  logic [14:0] head_next;
  logic [14:0] old_head;
  logic        empty;
  logic [5:0]  count;

  rdp_slot_fifo u_fifo (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(scan_enable),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .pop(pop),
    .head(head),
    .head_next(head_next),
    .empty(empty),
    .count(count),
    .old_head(old_head)
  );

  // The clock toggles on every solver step, and the inputs move only while it is low
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @($global_clock) begin
    if (started) begin
      assume (clock != $past(clock));
      if (clock) begin
        assume (reset_n == $past(reset_n) && scan_enable == $past(scan_enable) &&
                push_valid == $past(push_valid) && push_entry == $past(push_entry) &&
                pop == $past(pop));
      end
    end
  end

  // Checked from the first edge with scan_en low on
  logic scan_at_edge = 1'b1;

  always_ff @(posedge clock) begin
    scan_at_edge <= scan_enable;
  end

  always @* begin
    if (!scan_at_edge) begin
      assert (head == old_head);
    end
  end

endmodule
