// Tag pipeline against its reference, in lockstep on random tags and core resets

// Every output of the two is compared in every cycle from the first reset edge on, reset cycles
// included. Tag fields of idle lanes and all inputs in reset are driven X now and then, so that
// the registers without reset carry X into the first cycles after a release.

`timescale 1ns/1ps

module tag_error_count_tb;

  int unsigned cycles = 200000;
  int unsigned seed = 1;
  int rng;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  logic [1:0]       tag0_valid = 'x;
  logic [3:0]       tag0_pc = 'x;
  logic [13:0]      tag0_slot = 'x;
  logic [11:0]      tag0_pos = 'x;
  logic [1:0]       tag1_valid = 'x;
  logic [3:0]       tag1_pc = 'x;
  logic [13:0]      tag1_slot = 'x;
  logic [11:0]      tag1_pos = 'x;
  logic [511:0]     slot_busy = 'x;
  logic [1:0][63:0] position_valid = 'x;
  logic [3:0]       blocked = 'x;
  logic [3:0][5:0]  fifo_count = 'x;
  logic [3:0]       fifo_pop = 'x;

  // Design outputs
  logic             tag0_ready;
  logic             tag1_ready;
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

  // Reference outputs
  logic             reference_tag0_ready;
  logic             reference_tag1_ready;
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
    .tag0_ready(tag0_ready),
    .tag1_valid(tag1_valid),
    .tag1_pc(tag1_pc),
    .tag1_slot(tag1_slot),
    .tag1_pos(tag1_pos),
    .tag1_ready(tag1_ready),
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
    .tag0_ready(reference_tag0_ready),
    .tag1_valid(tag1_valid),
    .tag1_pc(tag1_pc),
    .tag1_slot(tag1_slot),
    .tag1_pos(tag1_pos),
    .tag1_ready(reference_tag1_ready),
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

  always #5 clock = ~clock;

  function automatic logic [31:0] random32();
    return $random(rng);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int unsigned ones(input logic [3:0] value);
    return int'(value[0] === 1'b1) + int'(value[1] === 1'b1) + int'(value[2] === 1'b1)
         + int'(value[3] === 1'b1);
  endfunction

  // Checks, sampled at the falling edge before the inputs move
  int unsigned cycle = 0;
  int unsigned checked = 0;
  int unsigned checked_in_reset = 0;
  int unsigned checked_after_release = 0;
  int unsigned mismatch_cycles = 0;
  int unsigned mismatch_fields = 0;
  int unsigned count_errors = 0;
  int unsigned unknown_counts = 0;
  int unsigned coverage_holes = 0;
  bit armed = 1'b0;
  bit differs;

  task automatic compare(input string name, input logic [63:0] value, input logic [63:0] reference_value);
    if (value !== reference_value) begin
      differs = 1'b1;
      mismatch_fields++;
      if (mismatch_fields <= 12) begin
        $display("ERROR cycle %0d (reset_n %b): %s %h, reference %h", cycle, reset_n, name, value,
                 reference_value);
      end
    end
  endtask

  // Coverage
  int unsigned tags_decided = 0;
  int unsigned tags_blocked = 0;
  int unsigned busy_errors = 0;
  int unsigned position_errors = 0;
  int unsigned errors_counted = 0;
  int unsigned count_cycles [5] = '{0, 0, 0, 0, 0};
  int unsigned resets = 0;
  int unsigned short_resets = 0;
  int unsigned resets_on_errors = 0;
  int unsigned resets_on_lookup = 0;
  int unsigned release_tags = 0;
  int unsigned unknown_decisions = 0;
  bit reset_before = 1'b0;
  bit released = 1'b0;
  int unsigned reset_length = 0;

  always @(negedge clock) begin
    cycle++;
    if (armed) begin
      checked++;
      if (!reset_n) begin
        checked_in_reset++;
      end
      if (released) begin
        checked_after_release++;
      end
      differs = 1'b0;
      compare("tag0_ready", tag0_ready, reference_tag0_ready);
      compare("tag1_ready", tag1_ready, reference_tag1_ready);
      compare("push_valid", push_valid, reference_push_valid);
      compare("push_pc", push_pc, reference_push_pc);
      compare("push_entry", push_entry, reference_push_entry);
      compare("busy_set_valid", busy_set_valid, reference_busy_set_valid);
      compare("busy_set_index", busy_set_index, reference_busy_set_index);
      compare("queue_write_valid", queue_write_valid, reference_queue_write_valid);
      compare("queue_write_position", queue_write_position, reference_queue_write_position);
      compare("queue_write_entry", queue_write_entry, reference_queue_write_entry);
      compare("tag_busy_event", tag_busy_event, reference_tag_busy_event);
      compare("tag_position_event", tag_position_event, reference_tag_position_event);
      compare("tag_error_count", tag_error_count, reference_tag_error_count);
      if (differs) begin
        mismatch_cycles++;
      end

      // The count must be known and equal the events of the same cycle
      if ($isunknown(tag_error_count)) begin
        unknown_counts++;
        if (unknown_counts <= 5) begin
          $display("ERROR cycle %0d: tag_error_count unknown", cycle);
        end
      end else if (32'(tag_error_count) != ones(tag_busy_event) + ones(tag_position_event)
                   || $isunknown({tag_busy_event, tag_position_event})) begin
        count_errors++;
        if (count_errors <= 5) begin
          $display("ERROR cycle %0d: tag_error_count %0d, busy events %b, position events %b", cycle,
                   tag_error_count, tag_busy_event, tag_position_event);
        end
      end

      tags_decided += ones(u_reference.decide_valid);
      tags_blocked += ones(u_reference.decide_valid & u_reference.decide_blocked);
      busy_errors += ones(reference_tag_busy_event);
      position_errors += ones(reference_tag_position_event);
      if (!$isunknown(reference_tag_error_count)) begin
        errors_counted += reference_tag_error_count;
        count_cycles[reference_tag_error_count > 4 ? 4 : reference_tag_error_count]++;
      end
      if ($isunknown(u_reference.decide_busy & ~u_reference.decide_valid)) begin
        unknown_decisions++;
      end
    end
  end

  bit first_ready_pending = 1'b0;

  always @(posedge clock) begin
    if (!reset_n) begin
      armed <= 1'b1;
      first_ready_pending <= 1'b1;
      reset_length <= reset_length + 1;
      if (!reset_before) begin
        resets++;
        if (u_reference.tag_error_count != 0) begin
          resets_on_errors++;
        end
        if (u_reference.error_count_next != 0) begin
          resets_on_lookup++;
        end
      end
    end else begin
      reset_length <= 0;
      if (reset_before && reset_length == 1) begin
        short_resets++;
      end
      if (first_ready_pending && tag0_ready === 1'b1) begin
        first_ready_pending <= 1'b0;
        if (u_pipeline.lane_valid_in != 0) begin
          release_tags++;
        end
      end
    end
    released <= reset_before && reset_n;
    reset_before <= !reset_n;
  end

  // Stimulus
  int unsigned valid_percent = 30;
  int unsigned busy_density = 2;
  int unsigned position_density = 2;
  int unsigned idle_unknown_percent = 0;
  logic [3:0] blocked_mask = '0;

  // DENSITY 0 to 4 sets about 12, 25, 50, 75 or 88 percent of the bits
  function automatic logic [31:0] dense32(input int unsigned density);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = random32();
    b = random32();
    c = random32();
    case (density)
      0: return a & b & c;
      1: return a & b;
      2: return a;
      3: return a | b;
      default: return a | b | c;
    endcase
  endfunction

  // Few slots and positions, so that lanes collide with each other and with the bitmaps
  function automatic logic [6:0] pick_slot();
    return chance(85) ? 7'(random32() % 4) : 7'(random32());
  endfunction

  function automatic logic [5:0] pick_position();
    return chance(85) ? 6'(random32() % 4) : 6'(random32());
  endfunction

  task automatic drive_lane(input int lane, input bit in_reset);
    logic       valid;
    logic [1:0] pc;
    logic [6:0] slot;
    logic [5:0] position;
    valid = chance(valid_percent);
    pc = chance(40) ? 2'd0 : 2'(random32());
    slot = pick_slot();
    position = pick_position();
    if ((in_reset && chance(50)) || (!valid && chance(idle_unknown_percent))) begin
      pc = 'x;
      slot = 'x;
      position = 'x;
    end
    if (in_reset && chance(30)) begin
      valid = 1'bx;
    end
    case (lane)
      0: begin
        tag0_valid[0] = valid;
        tag0_pc[1:0] = pc;
        tag0_slot[6:0] = slot;
        tag0_pos[5:0] = position;
      end
      1: begin
        tag0_valid[1] = valid;
        tag0_pc[3:2] = pc;
        tag0_slot[13:7] = slot;
        tag0_pos[11:6] = position;
      end
      2: begin
        tag1_valid[0] = valid;
        tag1_pc[1:0] = pc;
        tag1_slot[6:0] = slot;
        tag1_pos[5:0] = position;
      end
      default: begin
        tag1_valid[1] = valid;
        tag1_pc[3:2] = pc;
        tag1_slot[13:7] = slot;
        tag1_pos[11:6] = position;
      end
    endcase
  endtask

  task automatic drive(input bit in_reset);
    for (int lane = 0; lane < 4; lane++) begin
      drive_lane(lane, in_reset);
    end
    for (int word = 0; word < 16; word++) begin
      slot_busy[32 * word +: 32] = dense32(busy_density);
    end
    position_valid = {dense32(position_density), dense32(position_density), dense32(position_density),
                      dense32(position_density)};
    if (chance(5)) begin
      blocked_mask = 4'(random32()) & 4'(random32());
    end
    blocked = blocked_mask;
    for (int pc = 0; pc < 4; pc++) begin
      if (chance(75)) begin
        fifo_count[pc] = 6'(random32() % 16);
      end else if (chance(70)) begin
        fifo_count[pc] = 6'(16 + random32() % 16);
      end else begin
        fifo_count[pc] = 6'(random32());
      end
    end
    fifo_pop = 4'(random32());
    if (in_reset && chance(50)) begin
      slot_busy = 'x;
      position_valid = 'x;
      blocked = 'x;
      fifo_count = 'x;
      fifo_pop = 'x;
    end
  endtask

  task automatic random_run(input int unsigned total);
    int unsigned phase_left = 0;
    int unsigned reset_left = 0;
    for (int unsigned index = 0; index < total; index++) begin
      @(negedge clock);
      #1;
      if (phase_left == 0) begin
        phase_left = 16 + random32() % 400;
        case (random32() % 4)
          0: valid_percent = 30;
          1: valid_percent = 70;
          2: valid_percent = 95;
          default: valid_percent = 5;
        endcase
        busy_density = random32() % 5;
        position_density = random32() % 5;
        idle_unknown_percent = chance(50) ? 0 : 30;
      end
      phase_left--;

      // Core reset now and then, often for one cycle
      if (reset_left == 0 && (random32() % 400) == 0) begin
        reset_left = chance(50) ? 1 : 2 + random32() % 7;
      end
      reset_n = reset_left == 0;
      if (reset_left != 0) begin
        reset_left--;
      end
      drive(!reset_n);
    end
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    rng = seed;

    // Reset with every input unknown, then released with idle lanes
    repeat (3) @(posedge clock);
    @(negedge clock);
    #1;
    valid_percent = 0;
    drive(1'b0);
    @(negedge clock);
    #1;
    reset_n = 1'b1;
    @(negedge clock);
    if (tag_error_count !== 3'd0 || reference_tag_error_count !== 3'd0) begin
      unknown_counts++;
      $display("ERROR first cycle after the unknown reset: count %b, reference %b", tag_error_count,
               reference_tag_error_count);
    end else begin
      $display("first cycle after the unknown reset: count %b, reference %b, push_pc %b", tag_error_count,
               reference_tag_error_count, push_pc);
    end

    // One position error, looked up in the cycle after its handshake edge and counted in the next
    forever begin
      @(negedge clock);
      #1;
      drive(1'b0);
      if (tag0_ready === 1'b1) begin
        break;
      end
    end
    tag0_valid[0] = 1'b1;
    position_valid = '1;
    for (int step = 1; step <= 3; step++) begin
      @(negedge clock);
      if (tag_error_count !== 3'(step == 2) || tag_position_event !== 4'(step == 2)) begin
        count_errors++;
        $display("ERROR cycle %0d after the handshake edge: count %0d, position events %b", step,
                 tag_error_count, tag_position_event);
      end else begin
        $display("cycle %0d after the handshake edge: count %0d, position events %b", step,
                 tag_error_count, tag_position_event);
      end
      #1;
      drive(1'b0);
      position_valid = '1;
    end

    random_run(cycles);

    $display("cycles %0d, seed %0d", cycle, seed);
    $display("checked cycles %0d (in reset %0d, first after a release %0d), core resets %0d (one cycle %0d)",
             checked, checked_in_reset, checked_after_release, resets, short_resets);
    $display("tags decided %0d (blocked %0d), busy errors %0d, position errors %0d, counted %0d",
             tags_decided, tags_blocked, busy_errors, position_errors, errors_counted);
    $display("cycles counting 0, 1, 2, 3, 4 errors: %0d %0d %0d %0d %0d", count_cycles[0], count_cycles[1],
             count_cycles[2], count_cycles[3], count_cycles[4]);
    $display("resets on errors in decision %0d, in lookup %0d, tags at the first ready after reset %0d",
             resets_on_errors, resets_on_lookup, release_tags);
    $display("cycles with unknown decisions behind idle lanes %0d", unknown_decisions);
    $display("mismatches: cycles %0d, fields %0d; count against events %0d, unknown counts %0d",
             mismatch_cycles, mismatch_fields, count_errors, unknown_counts);

    // Coverage holes fail the run as well
    if (busy_errors < 1000 || position_errors < 1000 || count_cycles[4] == 0 || short_resets == 0
        || resets_on_errors == 0 || resets_on_lookup == 0 || release_tags == 0 || unknown_decisions == 0
        || checked_after_release == 0) begin
      $display("coverage hole");
      coverage_holes++;
    end
    if (mismatch_cycles == 0 && count_errors == 0 && unknown_counts == 0 && coverage_holes == 0) begin
      $display("TAG-ERROR-COUNT PASS");
    end else begin
      $display("TAG-ERROR-COUNT FAIL");
    end
    $finish;
  end

endmodule
