// Burst intake and blocking of one pseudo-channel

// Every beat from the partition pops the head of the write-slot FIFO. A data beat for a
// non-discard head writes the bank at the head's slot and marks the head's order-queue entry full
// in the same cycle. A blocked pseudo-channel drops its beats and
// flushes its FIFO one entry per cycle, marking each flushed entry full and poisoned. Blocking
// ends on a resume request once the partition is live, the FIFO is empty and no beat has arrived
// for 32 cycles. Becoming blocked, and a fall of live while blocked, raise a block event that
// cancels any resume request still waiting.

module rdp_pc_control (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        burst_valid,
  input  logic        burst_lost,
  input  logic        burst_poison,
  input  logic        stat_live,
  input  logic        resume,

  input  logic [14:0] fifo_head,
  input  logic        fifo_empty,
  output logic        fifo_pop,

  output logic        write_enable,

  output logic        mark_valid,
  output logic        mark_port,
  output logic [5:0]  mark_position,
  output logic        mark_poison,

  output logic        blocked,
  output logic        dropped_event,
  output logic        no_tag_event,
  output logic        lost_event,
  output logic        blocked_event
);

  localparam int QUIET_CYCLES = 32;

  logic       head_discard;
  logic       head_port;
  logic [5:0] head_position;

  assign head_discard = fifo_head[14];
  assign head_port = fifo_head[13];
  assign head_position = fifo_head[12:7];

  // Pop, bank write and mark
  always_comb begin
    fifo_pop = 1'b0;
    write_enable = 1'b0;
    mark_valid = 1'b0;
    mark_poison = 1'b1;
    if (blocked) begin
      fifo_pop = ~fifo_empty;
      mark_valid = ~fifo_empty & ~head_discard;
    end else if (burst_valid && !fifo_empty) begin
      fifo_pop = 1'b1;
      write_enable = ~head_discard & ~burst_lost;
      mark_valid = ~head_discard;
      mark_poison = burst_poison | burst_lost;
    end
  end

  assign mark_port = head_port;
  assign mark_position = head_position;

  // Events
  assign no_tag_event = burst_valid & ~blocked & fifo_empty;
  assign dropped_event = burst_valid & (blocked | fifo_empty | burst_lost);
  assign lost_event = burst_valid & burst_lost & ~blocked;

  // Quiet timer
  logic [5:0] quiet_count;
  logic       quiet;

  assign quiet = quiet_count == 6'(QUIET_CYCLES);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      quiet_count <= '0;
    end else if (burst_valid || (resume && blocked)) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 6'd1;
    end
  end

  // Block events
  logic block;
  logic live_before;

  assign block = ~stat_live | no_tag_event;
  assign blocked_event = (block & ~blocked) | (blocked & live_before & ~stat_live);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      live_before <= 1'b0;
    end else begin
      live_before <= stat_live;
    end
  end

  // Blocked flag
  // A resume arms the flag's release, which waits for live, an empty FIFO and a quiet partition.
  // A block event in the cycle of the resume write wins, because the controller answers every
  // event with a new resume.
  logic resume_pending;
  logic release_block;

  assign release_block = resume_pending & stat_live & fifo_empty & quiet & ~burst_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      blocked <= 1'b1;
      resume_pending <= 1'b0;
    end else begin
      if (block) begin
        blocked <= 1'b1;
      end else if (blocked && release_block) begin
        blocked <= 1'b0;
      end
      if (!blocked || release_block || blocked_event) begin
        resume_pending <= 1'b0;
      end else if (resume) begin
        resume_pending <= 1'b1;
      end
    end
  end

endmodule
