// Order queue of one read port, with its head window

// The queue has one entry per request position, written by the tag pipeline at the tag's
// position and marked full by the burst intake. It drains in position order from the head. The
// window holds registered copies of the entries at head..head+3, refreshed by the same cycle's
// writes, so that an entry marked full in one cycle can be picked in the next. The window is kept
// by position mod 4, one entry per bank of 16 positions, so a drained window entry is refilled
// from the next row of its own bank through a 16:1 select instead of a 64:1 one.

module rdp_order_queue #(
  parameter logic PORT = 1'b0
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,

  input  logic [1:0]        write_valid,
  input  logic [1:0][5:0]   write_position,
  input  logic [1:0][12:0]  write_entry,

  input  logic [3:0]        mark_valid,
  input  logic [3:0]        mark_port,
  input  logic [3:0][5:0]   mark_position,
  input  logic [3:0]        mark_poison,

  input  logic [1:0]        drain_count,

  output logic [1:0][12:0]  head_entry,
  output logic [63:0]       position_valid
);

  localparam int DEPTH = 64;
  localparam int WINDOW = 4;
  localparam int ROWS = DEPTH / WINDOW;

  // entry {valid, full, poison, owns, pc, slot}
  localparam int VALID = 12;
  localparam int FULL = 11;
  localparam int POISON = 10;

  logic [5:0]  head;
  logic [12:0] entry [DEPTH];
  logic [WINDOW-1:0][12:0] window;
  logic [WINDOW-1:0][3:0]  window_row;

  // Writes at a position
  logic [3:0] mark_here;

  assign mark_here = mark_valid & (PORT ? mark_port : ~mark_port);

  function automatic logic [12:0] updated(input logic [12:0] current, input logic [5:0] position);
    logic [12:0] result;
    result = current;
    for (int lane = 0; lane < 2; lane++) begin
      if (write_valid[lane] && write_position[lane] == position) begin
        result = write_entry[lane];
      end
    end
    for (int pc = 0; pc < 4; pc++) begin
      if (mark_here[pc] && mark_position[pc] == position) begin
        result[FULL] = 1'b1;
        result[POISON] = result[POISON] | mark_poison[pc];
      end
    end
    return result;
  endfunction

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        hit;
    logic        drained;
    logic [12:0] next;
    logic        gated_clock;
    logic [12:0] stored;

    always_comb begin
      hit = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        hit = hit | (write_valid[lane] && write_position[lane] == 6'(index));
      end
      for (int pc = 0; pc < 4; pc++) begin
        hit = hit | (mark_here[pc] && mark_position[pc] == 6'(index));
      end
      drained = (drain_count != 2'd0 && head == 6'(index))
              || (drain_count == 2'd2 && head + 6'd1 == 6'(index));
      next = updated(stored, 6'(index));
      if (drained || !reset_n) begin
        next[VALID] = 1'b0;
        next[FULL] = 1'b0;
      end
    end

    rdp_clock_gate u_gate (
      .clock(clock),
      .enable(hit || drained || !reset_n),
      .test_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= next;
    end

    assign entry[index] = stored;
    assign position_valid[index] = stored[VALID];
  end

  // Window, by bank
  logic [1:0]              first_bank;
  logic [1:0]              second_bank;
  logic [WINDOW-1:0]       drained_bank;
  logic [WINDOW-1:0][12:0] window_next;
  logic [WINDOW-1:0][3:0]  refill_row;
  logic [WINDOW-1:0][12:0] refill;

  assign first_bank = head[1:0];
  assign second_bank = head[1:0] + 2'd1;

  always_comb begin
    for (int bank = 0; bank < WINDOW; bank++) begin
      refill_row[bank] = window_row[bank] + 4'd1;
      refill[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (refill_row[bank] == 4'(row)) begin
          refill[bank] = entry[WINDOW * row + bank];
        end
      end
      drained_bank[bank] = (drain_count != 2'd0 && first_bank == 2'(bank))
                         || (drain_count == 2'd2 && second_bank == 2'(bank));
      if (drained_bank[bank]) begin
        window_next[bank] = updated(refill[bank], {refill_row[bank], 2'(bank)});
      end else begin
        window_next[bank] = updated(window[bank], {window_row[bank], 2'(bank)});
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head <= '0;
      window <= '0;
      window_row <= '0;
    end else begin
      head <= head + 6'(drain_count);
      window <= window_next;
      for (int bank = 0; bank < WINDOW; bank++) begin
        window_row[bank] <= window_row[bank] + 4'(drained_bank[bank]);
      end
    end
  end

  assign head_entry[0] = window[first_bank];
  assign head_entry[1] = window[second_bank];

endmodule
