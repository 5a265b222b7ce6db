// Tag pipeline before the tag-error count was summed from the decision registers, the reference

// The four tag lanes are registered at the pins, looked up in the next stage against the slot busy
// bitmap and the order queues' valid bits, and decided in the stage after that, which writes the
// write-slot FIFOs, the bitmap and the order queues. The lookup forwards the decision stage's
// writes, and a lane also sees the earlier lanes of its own cycle. Lanes are ordered port 0 lane 0,
// port 0 lane 1, port 1 lane 0, port 1 lane 1.

module rdp_tag_pipeline_reference (
  input  logic              clock,
  input  logic              reset_n,

  input  logic [1:0]        tag0_valid,
  input  logic [3:0]        tag0_pc,
  input  logic [13:0]       tag0_slot,
  input  logic [11:0]       tag0_pos,
  output logic              tag0_ready,
  input  logic [1:0]        tag1_valid,
  input  logic [3:0]        tag1_pc,
  input  logic [13:0]       tag1_slot,
  input  logic [11:0]       tag1_pos,
  output logic              tag1_ready,

  input  logic [511:0]      slot_busy,
  input  logic [1:0][63:0]  position_valid,
  input  logic [3:0]        blocked,
  input  logic [3:0][5:0]   fifo_count,
  input  logic [3:0]        fifo_pop,

  output logic [3:0]        push_valid,
  output logic [3:0][1:0]   push_pc,
  output logic [3:0][14:0]  push_entry,
  output logic [3:0]        busy_set_valid,
  output logic [3:0][8:0]   busy_set_index,
  output logic [3:0]        queue_write_valid,
  output logic [3:0][5:0]   queue_write_position,
  output logic [3:0][12:0]  queue_write_entry,
  output logic [3:0]        tag_busy_event,
  output logic [3:0]        tag_position_event,
  output logic [2:0]        tag_error_count
);

  localparam int FIFO_DEPTH = 32;
  localparam int LANE_LIMIT = 4;

  // Pin lanes
  logic [3:0]      lane_valid_in;
  logic [3:0][1:0] lane_pc_in;
  logic [3:0][6:0] lane_slot_in;
  logic [3:0][5:0] lane_position_in;

  assign lane_valid_in[0] = tag0_valid[0] & tag0_ready;
  assign lane_valid_in[1] = tag0_valid[1] & tag0_ready;
  assign lane_valid_in[2] = tag1_valid[0] & tag1_ready;
  assign lane_valid_in[3] = tag1_valid[1] & tag1_ready;
  assign lane_pc_in[0] = tag0_pc[1:0];
  assign lane_pc_in[1] = tag0_pc[3:2];
  assign lane_pc_in[2] = tag1_pc[1:0];
  assign lane_pc_in[3] = tag1_pc[3:2];
  assign lane_slot_in[0] = tag0_slot[6:0];
  assign lane_slot_in[1] = tag0_slot[13:7];
  assign lane_slot_in[2] = tag1_slot[6:0];
  assign lane_slot_in[3] = tag1_slot[13:7];
  assign lane_position_in[0] = tag0_pos[5:0];
  assign lane_position_in[1] = tag0_pos[11:6];
  assign lane_position_in[2] = tag1_pos[5:0];
  assign lane_position_in[3] = tag1_pos[11:6];

  // Input registers
  logic [3:0]      input_valid;
  logic [3:0][1:0] input_pc;
  logic [3:0][6:0] input_slot;
  logic [3:0][5:0] input_position;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= lane_valid_in;
    end
  end

  always_ff @(posedge clock) begin
    input_pc <= lane_pc_in;
    input_slot <= lane_slot_in;
    input_position <= lane_position_in;
  end

  // Lookup
  // Every state a tag depends on is read in this stage, as it stands at the start of the cycle,
  // with the writes of the decision stage forwarded.
  logic [3:0]      lookup_busy;
  logic [3:0]      lookup_position;
  logic [3:0]      lookup_blocked;
  logic [3:0][8:0] input_index;
  logic [127:0]    position_flat;

  assign position_flat = position_valid;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      input_index[lane] = {input_pc[lane], input_slot[lane]};
    end
    for (int lane = 0; lane < 4; lane++) begin
      lookup_blocked[lane] = blocked[input_pc[lane]];
      lookup_busy[lane] = slot_busy[input_index[lane]];
      lookup_position[lane] = position_flat[{1'(lane / 2), input_position[lane]}];
      for (int older = 0; older < 4; older++) begin
        if (busy_set_valid[older] && busy_set_index[older] == input_index[lane]) begin
          lookup_busy[lane] = 1'b1;
        end
        if (queue_write_valid[older] && (older / 2) == (lane / 2)
            && queue_write_position[older] == input_position[lane]) begin
          lookup_position[lane] = 1'b1;
        end
      end
      for (int earlier = 0; earlier < 3; earlier++) begin
        if (earlier < lane && input_valid[earlier] && input_index[earlier] == input_index[lane]) begin
          lookup_busy[lane] = 1'b1;
        end
        if (earlier < lane && input_valid[earlier] && (earlier / 2) == (lane / 2)
            && input_position[earlier] == input_position[lane]) begin
          lookup_position[lane] = 1'b1;
        end
      end
    end
  end

  // Decision registers
  logic [3:0]      decide_valid;
  logic [3:0][1:0] decide_pc;
  logic [3:0][6:0] decide_slot;
  logic [3:0][5:0] decide_position;
  logic [3:0]      decide_busy;
  logic [3:0]      decide_position_hit;
  logic [3:0]      decide_blocked;
  logic [2:0]      error_count_next;

  // Errors of the decision stage, counted one stage early to keep the counter's adder alone
  always_comb begin
    error_count_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      error_count_next = error_count_next
                       + 3'(input_valid[lane] && (lookup_position[lane] || (lookup_busy[lane] && !lookup_blocked[lane])));
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decide_valid <= '0;
      tag_error_count <= '0;
    end else begin
      decide_valid <= input_valid;
      tag_error_count <= error_count_next;
    end
  end

  always_ff @(posedge clock) begin
    decide_pc <= input_pc;
    decide_slot <= input_slot;
    decide_position <= input_position;
    decide_busy <= lookup_busy;
    decide_position_hit <= lookup_position;
    decide_blocked <= lookup_blocked;
  end

  // Decision
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      push_valid[lane] = decide_valid[lane] & ~decide_blocked[lane];
      push_pc[lane] = decide_pc[lane];
      push_entry[lane] = {decide_busy[lane] | decide_position_hit[lane], 1'(lane / 2),
                          decide_position[lane], decide_slot[lane]};

      busy_set_valid[lane] = decide_valid[lane] & ~decide_busy[lane] & ~decide_position_hit[lane];
      busy_set_index[lane] = {decide_pc[lane], decide_slot[lane]};

      // entry {valid, full, poison, owns, pc, slot}
      queue_write_valid[lane] = decide_valid[lane] & ~decide_position_hit[lane];
      queue_write_position[lane] = decide_position[lane];
      queue_write_entry[lane] = {1'b1,
                                 decide_busy[lane] | decide_blocked[lane],
                                 decide_busy[lane] | decide_blocked[lane],
                                 ~decide_busy[lane],
                                 decide_pc[lane],
                                 decide_slot[lane]};

      tag_busy_event[lane] = decide_valid[lane] & decide_busy[lane] & ~decide_position_hit[lane]
                           & ~decide_blocked[lane];
      tag_position_event[lane] = decide_valid[lane] & decide_position_hit[lane];
    end
  end

  // Ready
  // Ready for the next cycle counts every tag past the pins against the room of its FIFO,
  // including the tags of this cycle's handshake. Those are taken straight from the pins through a
  // few gates, because reserving room for them blindly costs four entries of tag lead per FIFO.
  // This cycle's pop is late, so both outcomes are compared and the pop selects one.
  logic [3:0] fifo_allows;
  logic       ready_next;

  for (genvar pc = 0; pc < 4; pc++) begin : g_room
    logic [3:0]          incoming;
    logic [LANE_LIMIT:1] incoming_at_least;
    logic [2:0]          waiting_next;
    logic [2:0]          pushing_next;
    logic [2:0]          waiting_count;
    logic [2:0]          pushing_count;
    logic [6:0]          used;
    logic [LANE_LIMIT:0] room_kept;
    logic [LANE_LIMIT:0] room_popped;
    logic [LANE_LIMIT:0] room;

    // Tags for this FIFO in the input and decision registers, counted as they are captured
    always_comb begin
      waiting_next = '0;
      pushing_next = '0;
      for (int lane = 0; lane < 4; lane++) begin
        incoming[lane] = lane_valid_in[lane] & (lane_pc_in[lane] == 2'(pc));
        waiting_next = waiting_next + 3'(incoming[lane]);
        pushing_next = pushing_next
                     + 3'(input_valid[lane] && !lookup_blocked[lane] && input_pc[lane] == 2'(pc));
      end
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        waiting_count <= '0;
        pushing_count <= '0;
      end else begin
        waiting_count <= waiting_next;
        pushing_count <= pushing_next;
      end
    end

    always_comb begin
      used = 7'(fifo_count[pc]) + 7'(waiting_count) + 7'(pushing_count);
      for (int more = 0; more <= LANE_LIMIT; more++) begin
        room_kept[more] = used <= 7'(FIFO_DEPTH - LANE_LIMIT - more);
        room_popped[more] = used <= 7'(FIFO_DEPTH + 1 - LANE_LIMIT - more);
      end
    end

    assign room = fifo_pop[pc] ? room_popped : room_kept;

    assign incoming_at_least[1] = |incoming;
    assign incoming_at_least[2] = (incoming[0] & incoming[1]) | (incoming[0] & incoming[2])
                                | (incoming[0] & incoming[3]) | (incoming[1] & incoming[2])
                                | (incoming[1] & incoming[3]) | (incoming[2] & incoming[3]);
    assign incoming_at_least[3] = (incoming[0] & incoming[1] & incoming[2])
                                | (incoming[0] & incoming[1] & incoming[3])
                                | (incoming[0] & incoming[2] & incoming[3])
                                | (incoming[1] & incoming[2] & incoming[3]);
    assign incoming_at_least[4] = &incoming;

    assign fifo_allows[pc] = room[0] & ~|(incoming_at_least & ~room[LANE_LIMIT:1]);
  end

  assign ready_next = &fifo_allows;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tag0_ready <= 1'b0;
      tag1_ready <= 1'b0;
    end else begin
      tag0_ready <= ready_next;
      tag1_ready <= ready_next;
    end
  end

endmodule
