// Registered head of the write-slot FIFO against the combinational reference

// With scan_en high the RTL clock gates pass every edge and each entry loads its lane's value,
// while in the netlist the chains shift instead. The cycle after such an edge is counted but
// not checked.

`timescale 1ns/1ps

module slot_fifo_head_tb;

  int unsigned cycles = 200000;
  int unsigned seed = 1;
  int unsigned scan_pulses = 0;
  int rng;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_enable = 1'b0;
  logic [3:0] push_valid = '0;
  logic [3:0][14:0] push_entry = '0;
  logic pop = 1'b0;
  logic write_enable = 1'b0;
  logic [255:0] write_data = '0;

  logic [14:0] head;
  logic [14:0] head_next;
  logic [14:0] reference_head;
  logic empty;
  logic reference_empty;
  logic [5:0] count;
  logic [5:0] reference_count;
  logic [255:0] read_data;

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
    .count(count)
  );

  rdp_slot_fifo_reference u_reference (
    .clock(clock),
    .reset_n(reset_n),
    .scan_enable(scan_enable),
    .push_valid(push_valid),
    .push_entry(push_entry),
    .pop(pop),
    .head(reference_head),
    .empty(reference_empty),
    .count(reference_count)
  );

  rdp_reorder_bank u_bank (
    .clock(clock),
    .write_enable(write_enable),
    .write_address_next(head_next[6:0]),
    .write_data(write_data),
    .read_enable(1'b0),
    .read_address(7'd0),
    .read_data(read_data)
  );

  always #5 clock = ~clock;

  function automatic logic [31:0] random32();
    return $random(rng);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  // Reference bank, written at the reference head
  logic [255:0] reference_memory [128];

  always @(posedge clock) begin
    if (write_enable) begin
      reference_memory[reference_head[6:0]] <= write_data;
    end
  end

  // Checks, sampled at the falling edge before the inputs move
  int unsigned errors = 0;
  int unsigned copy_errors = 0;
  int unsigned memory_errors = 0;
  int unsigned checked = 0;
  int unsigned checked_nonempty = 0;
  int unsigned scan_cycles = 0;
  int unsigned scan_differences = 0;
  int unsigned cycle = 0;
  bit armed = 1'b0;
  bit scan_before = 1'b0;

  // Coverage of the cases that the registered head must forward
  int unsigned hit_bypass = 0;
  int unsigned hit_bypass_reset = 0;
  int unsigned hit_overwrite = 0;
  int unsigned hit_pop_empty = 0;
  int unsigned hit_push_pop_same = 0;
  int unsigned hit_release_push = 0;
  int unsigned hit_reset_push = 0;
  int unsigned hit_flush_run = 0;
  int unsigned hit_full = 0;
  int unsigned resets = 0;
  int unsigned pop_run = 0;
  bit reset_before = 1'b0;

  task automatic report_error(string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s: head %h reference %h, count %0d reference %0d, rp %0d wp %0d",
               cycle, what, head, reference_head, count, reference_count,
               u_reference.read_pointer, u_reference.write_pointer);
    end
  endtask

  always @(negedge clock) begin
    cycle++;
    if (armed && !scan_before) begin
      checked++;
      if (reference_count != 0) begin
        checked_nonempty++;
      end
      if (head !== reference_head) begin
        report_error("head differs");
      end
      if (count !== reference_count || empty !== reference_empty) begin
        report_error("count or empty differs");
      end
    end else if (armed) begin
      scan_cycles++;
      if (head !== reference_head) begin
        scan_differences++;
      end
    end
    if (armed) begin
      if (u_bank.g_sram[0].write_address !== head[6:0] || u_bank.g_sram[1].write_address !== head[6:0] ||
          u_bank.g_sram[2].write_address !== head[6:0] || u_bank.g_sram[3].write_address !== head[6:0]) begin
        copy_errors++;
        if (copy_errors <= 10) begin
          $display("ERROR cycle %0d: an address copy differs from the head %h", cycle, head[6:0]);
        end
      end
    end
  end

  // Coverage, taken at the rising edge from the inputs of the cycle
  always @(posedge clock) begin
    if (!reset_n) begin
      armed <= 1'b1;
    end
    scan_before <= scan_enable;
    reset_before <= !reset_n;
    if (!scan_enable && u_fifo.entry_enable[u_fifo.read_target] === 1'b1) begin
      if (reset_n) begin
        hit_bypass++;
      end else begin
        hit_bypass_reset++;
      end
    end
    if (reset_n && armed) begin
      if (u_reference.push_count != 0 && reference_count >= 6'd32 && reference_count < 6'd40) begin
        hit_overwrite++;
      end
      if (reference_count == 6'd32) begin
        hit_full++;
      end
      if (pop && reference_count == 0) begin
        hit_pop_empty++;
      end
      if (pop && u_reference.entry_enable[u_reference.read_pointer] === 1'b1) begin
        hit_push_pop_same++;
      end
      if (reset_before && push_valid != 0) begin
        hit_release_push++;
      end
      if (pop && reference_count != 0) begin
        pop_run <= pop_run + 1;
      end else begin
        if (pop_run >= 8) begin
          hit_flush_run++;
        end
        pop_run <= 0;
      end
    end
    if (!reset_n && push_valid != 0) begin
      hit_reset_push++;
    end
    if (!reset_n && reset_before == 1'b0) begin
      resets++;
    end
  end

  task automatic compare_memory();
    for (int address = 0; address < 128; address++) begin
      logic [255:0] word;
      word = {u_bank.g_sram[3].u_sram.u_sram.memory[address], u_bank.g_sram[2].u_sram.u_sram.memory[address],
              u_bank.g_sram[1].u_sram.u_sram.memory[address], u_bank.g_sram[0].u_sram.u_sram.memory[address]};
      if (word !== reference_memory[address]) begin
        memory_errors++;
        if (memory_errors <= 10) begin
          $display("ERROR cycle %0d: bank slot %0d differs from the reference", cycle, address);
        end
      end
    end
  endtask

  // Stimulus
  int unsigned serial = 0;

  function automatic logic [14:0] next_entry();
    serial++;
    return 15'(serial * 15'd4663) ^ 15'(random32() & 32'h0400);
  endfunction

  task automatic step(input logic reset_value, input logic scan_value, input logic [3:0] valid,
                      input logic pop_value);
    @(negedge clock);
    #1;
    reset_n = reset_value;
    scan_enable = scan_value;
    push_valid = valid;
    for (int lane = 0; lane < 4; lane++) begin
      push_entry[lane] = valid[lane] ? next_entry() : 15'(random32());
    end
    pop = pop_value;
    write_enable = 1'b0;
    @(posedge clock);
    #1;
  endtask

  task automatic expect_head(input logic [14:0] value, input int unsigned expected_count, input string label);
    if (head !== value || count !== 6'(expected_count)) begin
      errors++;
      $display("ERROR %s: head %h count %0d, expected %h count %0d (reference %h)",
               label, head, count, value, expected_count, reference_head);
    end else begin
      $display("case %-38s head %h count %0d", label, head, count);
    end
  endtask

  task automatic directed();
    logic [14:0] first;
    logic [14:0] second;
    logic [14:0] queue [$];

    // Reset with four pushes in each reset cycle
    step(1'b0, 1'b0, 4'b1111, 1'b0);
    step(1'b0, 1'b0, 4'b1111, 1'b1);
    first = push_entry[0];
    expect_head(first, 0, "reset with pushes");

    // Reset released in a cycle with pushes
    step(1'b1, 1'b0, 4'b0101, 1'b0);
    first = push_entry[0];
    second = push_entry[2];
    expect_head(first, 2, "release with two pushes");

    // Pop, then pop and push at the new head's place
    step(1'b1, 1'b0, 4'b0000, 1'b1);
    expect_head(second, 1, "pop");
    step(1'b1, 1'b0, 4'b1000, 1'b1);
    first = push_entry[3];
    expect_head(first, 1, "pop and push behind the head");

    // Fill to 32, then a 33rd entry overwrites the head
    while (count < 32) begin
      step(1'b1, 1'b0, count <= 28 ? 4'b1111 : 4'b0001, 1'b0);
    end
    expect_head(first, 32, "full");
    step(1'b1, 1'b0, 4'b0010, 1'b0);
    expect_head(push_entry[1], 33, "33rd entry over the head");

    // Full FIFO, pop and push to the popped entry
    step(1'b0, 1'b0, 4'b0000, 1'b0);
    queue = {};
    while (count < 32) begin
      step(1'b1, 1'b0, 4'b1111, 1'b0);
      for (int lane = 0; lane < 4; lane++) begin
        queue.push_back(push_entry[lane]);
      end
    end
    step(1'b1, 1'b0, 4'b0100, 1'b1);
    void'(queue.pop_front());
    queue.push_back(push_entry[2]);
    expect_head(queue[0], 32, "full, pop and push to the popped entry");

    // Blocked flush, one pop a cycle with pushes behind it
    for (int index = 0; index < 40; index++) begin
      step(1'b1, 1'b0, index < 4 ? 4'b0001 : 4'b0000, 1'b1);
      void'(queue.pop_front());
      if (index < 4) begin
        queue.push_back(push_entry[0]);
      end
      if (count == 0) begin
        break;
      end
      if (head !== queue[0]) begin
        errors++;
        $display("ERROR flush %0d: head %h, expected %h", index, head, queue[0]);
      end
    end
    expect_head(head, 0, "flush to empty");

    // Pop with the FIFO empty, alone and with a push
    step(1'b1, 1'b0, 4'b0000, 1'b1);
    expect_head(reference_head, 63, "pop with empty FIFO");
    step(1'b0, 1'b0, 4'b0000, 1'b0);
    step(1'b1, 1'b0, 4'b0001, 1'b1);
    expect_head(reference_head, 0, "pop and push with empty FIFO");

    // Reset in the middle of pushes
    step(1'b0, 1'b0, 4'b0000, 1'b0);
    step(1'b1, 1'b0, 4'b0111, 1'b0);
    step(1'b1, 1'b0, 4'b1111, 1'b1);
    step(1'b0, 1'b0, 4'b1111, 1'b1);
    expect_head(u_reference.entry[0], 0, "reset in the middle of pushes");
    step(1'b1, 1'b0, 4'b1000, 1'b0);
    expect_head(push_entry[3], 1, "push after that reset");

    // Scan enable for one cycle, shown but not checked
    step(1'b1, 1'b0, 4'b0011, 1'b0);
    step(1'b1, 1'b1, 4'b0000, 1'b0);
    $display("scan cycle: head %h reference %h", head, reference_head);
    step(1'b1, 1'b0, 4'b0000, 1'b0);
    $display("first cycle after scan: head %h reference %h", head, reference_head);
    step(1'b0, 1'b0, 4'b0000, 1'b0);
  endtask

  // Random phases
  task automatic random_run(input int unsigned total);
    int unsigned phase = 0;
    int unsigned phase_left = 0;
    int unsigned reset_left = 0;
    int unsigned scan_left = 0;
    for (int unsigned index = 0; index < total; index++) begin
      @(negedge clock);
      #1;
      if (phase_left == 0) begin
        phase = random32() % 6;
        phase_left = 16 + random32() % 400;
      end
      phase_left--;

      // Core reset now and then, inputs running through it
      if (reset_left == 0 && (random32() % 1500) == 0) begin
        reset_left = 1 + random32() % 4;
      end
      reset_n = reset_left == 0;
      if (reset_left != 0) begin
        reset_left--;
      end

      if (scan_pulses != 0 && scan_left == 0 && (random32() % 3000) == 0) begin
        scan_left = 1 + random32() % 8;
      end
      scan_enable = scan_left != 0;
      if (scan_left != 0) begin
        scan_left--;
      end

      // 0 steady, 1 unconstrained, 2 fill past full, 3 flush, 4 one in one out, 5 idle
      for (int lane = 0; lane < 4; lane++) begin
        case (phase)
          0: push_valid[lane] = chance(25);
          1: push_valid[lane] = chance(50);
          2: push_valid[lane] = chance(70);
          3: push_valid[lane] = chance(3);
          4: push_valid[lane] = lane == (random32() % 4);
          default: push_valid[lane] = chance(1);
        endcase
        push_entry[lane] = push_valid[lane] ? next_entry() : 15'(random32());
      end
      case (phase)
        0: pop = chance(60) && count != 0;
        1: pop = chance(50);
        2: pop = chance(10) && count != 0;
        3: pop = count != 0;
        4: pop = count != 0 || chance(20);
        default: pop = chance(5) && count != 0;
      endcase
      write_enable = pop && !scan_enable && !scan_before && (count != 0 || chance(5)) && chance(80);
      write_data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(),
                    random32()};
      if (index % 4096 == 4095) begin
        compare_memory();
      end
    end
    @(negedge clock);
    #1;
    write_enable = 1'b0;
    @(negedge clock);
    compare_memory();
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("scan=%d", scan_pulses)) begin end
    rng = seed;
    for (int address = 0; address < 128; address++) begin
      reference_memory[address] = 'x;
    end

    directed();
    random_run(cycles);

    $display("cycles %0d, seed %0d, scan pulses %0s", cycle, seed, scan_pulses != 0 ? "on" : "off");
    $display("checked cycles %0d (FIFO not empty in %0d), core resets %0d", checked, checked_nonempty, resets);
    $display("coverage: bypass %0d, bypass in reset %0d, push in reset %0d, push at release %0d",
             hit_bypass, hit_bypass_reset, hit_reset_push, hit_release_push);
    $display("coverage: full %0d, push past full %0d, push and pop of one entry %0d, pop when empty %0d, flush runs %0d",
             hit_full, hit_overwrite, hit_push_pop_same, hit_pop_empty, hit_flush_run);
    $display("scan: %0d cycles not checked, %0d of them with the heads different", scan_cycles, scan_differences);
    $display("errors: head or count %0d, address copies %0d, bank slots %0d", errors, copy_errors, memory_errors);
    if (errors == 0 && copy_errors == 0 && memory_errors == 0) begin
      $display("SLOT-FIFO-HEAD PASS");
    end else begin
      $display("SLOT-FIFO-HEAD FAIL");
    end
    $finish;
  end

endmodule
