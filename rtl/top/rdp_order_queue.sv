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

  // Position decoders, shared by all entries
  logic [DEPTH-1:0]      write_select [2];
  logic [DEPTH-1:0]      mark_select [4];
  logic [DEPTH-1:0]      head_select;
  logic [DEPTH-1:0]      drain_select;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      for (int lane = 0; lane < 2; lane++) begin
        write_select[lane][index] = write_valid[lane] && write_position[lane] == 6'(index);
      end
      for (int pc = 0; pc < 4; pc++) begin
        mark_select[pc][index] = mark_here[pc] && mark_position[pc] == 6'(index);
      end
      head_select[index] = head == 6'(index);
    end
    drain_select = '0;
    if (drain_count != 2'd0) begin
      drain_select = drain_select | head_select;
    end
    if (drain_count == 2'd2) begin
      drain_select = drain_select | {head_select[DEPTH-2:0], head_select[DEPTH-1]};
    end
  end

  // Entries
  // The status bits {valid, full, poison} and the payload {owns, pc, slot} have their own clock
  // gates, so the payload takes a tag's write without a hold path and has no reset.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        written;
    logic        marked;
    logic        mark_poisoned;
    logic        drained;
    logic [12:0] write_value;
    logic [2:0]  status_next;
    logic        status_clock;
    logic        payload_clock;
    logic [2:0]  status;
    logic [9:0]  payload;

    always_comb begin
      written = write_select[0][index] | write_select[1][index];
      marked = 1'b0;
      mark_poisoned = 1'b0;
      for (int pc = 0; pc < 4; pc++) begin
        marked = marked | mark_select[pc][index];
        mark_poisoned = mark_poisoned | (mark_select[pc][index] & mark_poison[pc]);
      end
      drained = drain_select[index];
      // The two lanes of a port never write one position in the same cycle
      write_value = ({13{write_select[0][index]}} & write_entry[0])
                  | ({13{write_select[1][index]}} & write_entry[1]);

      status_next = written ? write_value[VALID:POISON] : status;
      if (marked) begin
        status_next[1] = 1'b1;
        status_next[0] = status_next[0] | mark_poisoned;
      end
      if (drained || !reset_n) begin
        status_next[2] = 1'b0;
        status_next[1] = 1'b0;
      end
    end

    rdp_clock_gate u_status_gate (
      .clock(clock),
      .enable(written || marked || drained || !reset_n),
      .test_enable(scan_enable),
      .gated_clock(status_clock)
    );

    always_ff @(posedge status_clock) begin
      status <= status_next;
    end

    rdp_clock_gate u_payload_gate (
      .clock(clock),
      .enable(written),
      .test_enable(scan_enable),
      .gated_clock(payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      payload <= write_value[9:0];
    end

    assign entry[index] = {status, payload};
    assign position_valid[index] = status[2];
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
