// Tag pipeline and its reference on shared inputs, every output equal after reset

// Registers start at any value, so a register without reset covers every X it could hold in
// simulation. One solver step is one core clock cycle.

module tag_error_count_miter (
  input logic              clock,
  input logic              reset_n,
  input logic [1:0]        tag0_valid,
  input logic [3:0]        tag0_pc,
  input logic [13:0]       tag0_slot,
  input logic [11:0]       tag0_pos,
  input logic [1:0]        tag1_valid,
  input logic [3:0]        tag1_pc,
  input logic [13:0]       tag1_slot,
  input logic [11:0]       tag1_pos,
  input logic [511:0]      slot_busy,
  input logic [1:0][63:0]  position_valid,
  input logic [3:0]        blocked,
  input logic [3:0][5:0]   fifo_count,
  input logic [3:0]        fifo_pop
);

  logic [1:0]       ready;
  logic [3:0]       push_valid;
  logic [3:0][1:0]  push_pc;
  logic [3:0][14:0] push_entry;
  logic [3:0]       busy_set_valid;
  logic [3:0][8:0]  busy_set_index;
  logic [3:0]       queue_write_valid;
  logic [3:0][5:0]  queue_write_position;
  logic [3:0][12:0] queue_write_entry;
  logic [3:0]       tag_busy_event;
  logic [3:0]       tag_position_event;
  logic [2:0]       tag_error_count;

  logic [1:0]       reference_ready;
  logic [3:0]       reference_push_valid;
  logic [3:0][1:0]  reference_push_pc;
  logic [3:0][14:0] reference_push_entry;
  logic [3:0]       reference_busy_set_valid;
  logic [3:0][8:0]  reference_busy_set_index;
  logic [3:0]       reference_queue_write_valid;
  logic [3:0][5:0]  reference_queue_write_position;
  logic [3:0][12:0] reference_queue_write_entry;
  logic [3:0]       reference_tag_busy_event;
  logic [3:0]       reference_tag_position_event;
  logic [2:0]       reference_tag_error_count;

  rdp_tag_pipeline u_pipeline (
    .clock(clock),
    .reset_n(reset_n),
    .tag0_valid(tag0_valid),
    .tag0_pc(tag0_pc),
    .tag0_slot(tag0_slot),
    .tag0_pos(tag0_pos),
    .tag0_ready(ready[0]),
    .tag1_valid(tag1_valid),
    .tag1_pc(tag1_pc),
    .tag1_slot(tag1_slot),
    .tag1_pos(tag1_pos),
    .tag1_ready(ready[1]),
    .slot_busy(slot_busy),
    .position_valid(position_valid),
    .blocked(blocked),
    .fifo_count(fifo_count),
    .fifo_pop(fifo_pop),
    .push_valid(push_valid),
    .push_pc(push_pc),
    .push_entry(push_entry),
    .busy_set_valid(busy_set_valid),
    .busy_set_index(busy_set_index),
    .queue_write_valid(queue_write_valid),
    .queue_write_position(queue_write_position),
    .queue_write_entry(queue_write_entry),
    .tag_busy_event(tag_busy_event),
    .tag_position_event(tag_position_event),
    .tag_error_count(tag_error_count)
  );

  rdp_tag_pipeline_reference u_reference (
    .clock(clock),
    .reset_n(reset_n),
    .tag0_valid(tag0_valid),
    .tag0_pc(tag0_pc),
    .tag0_slot(tag0_slot),
    .tag0_pos(tag0_pos),
    .tag0_ready(reference_ready[0]),
    .tag1_valid(tag1_valid),
    .tag1_pc(tag1_pc),
    .tag1_slot(tag1_slot),
    .tag1_pos(tag1_pos),
    .tag1_ready(reference_ready[1]),
    .slot_busy(slot_busy),
    .position_valid(position_valid),
    .blocked(blocked),
    .fifo_count(fifo_count),
    .fifo_pop(fifo_pop),
    .push_valid(reference_push_valid),
    .push_pc(reference_push_pc),
    .push_entry(reference_push_entry),
    .busy_set_valid(reference_busy_set_valid),
    .busy_set_index(reference_busy_set_index),
    .queue_write_valid(reference_queue_write_valid),
    .queue_write_position(reference_queue_write_position),
    .queue_write_entry(reference_queue_write_entry),
    .tag_busy_event(reference_tag_busy_event),
    .tag_position_event(reference_tag_position_event),
    .tag_error_count(reference_tag_error_count)
  );

  // Valid bits, events, count and ready are checked from the cycle after the first reset edge on,
  // reset cycles included. The slot, position and entry fields come from registers without reset,
  // which start at different values in the two copies here but at the same X in the design, so
  // they are checked one edge later, once both copies have loaded them from the shared inputs.
  logic reset_seen = 1'b0;
  logic loaded = 1'b0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    loaded <= reset_seen;
  end

  always @* begin
    if (reset_seen) begin
      assert (ready == reference_ready);
      assert (push_valid == reference_push_valid);
      assert (busy_set_valid == reference_busy_set_valid);
      assert (queue_write_valid == reference_queue_write_valid);
      assert (tag_busy_event == reference_tag_busy_event);
      assert (tag_position_event == reference_tag_position_event);
      assert (tag_error_count == reference_tag_error_count);
    end
    if (loaded) begin
      assert (push_pc == reference_push_pc);
      assert (push_entry == reference_push_entry);
      assert (busy_set_index == reference_busy_set_index);
      assert (queue_write_position == reference_queue_write_position);
      assert (queue_write_entry == reference_queue_write_entry);
    end
  end

endmodule
