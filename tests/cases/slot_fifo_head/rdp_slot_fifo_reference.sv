// Write-slot FIFO with the combinational head, the reference for the registered head

// Holds, in tag order, the slots that the pseudo-channel's next bursts go to. Up to four tags
// are written in one cycle, each at the write pointer plus the number of earlier lanes that write
// this FIFO in the same cycle. One entry is popped per cycle, by a burst or by a flush.

module rdp_slot_fifo_reference (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic [3:0]        push_valid,
  input  logic [3:0][14:0]  push_entry,
  input  logic              pop,
  output logic [14:0]       head,
  output logic              empty,
  output logic [5:0]        count
);

  localparam int DEPTH = 32;

  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic [14:0] entry [DEPTH];

  // Write positions
  // The k-th pushing lane of a cycle goes to entry write_pointer + k. Entries that share index
  // mod 4 therefore take the same ranked lane in a cycle, so the lanes are ranked and rotated
  // once per FIFO instead of being selected at every entry.
  logic [2:0]        push_count;
  logic [3:0][14:0]  ranked;
  logic [3:0][14:0]  rotated;
  logic [DEPTH-1:0]  entry_enable;

  always_comb begin
    push_count = '0;
    ranked = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (push_valid[lane]) begin
        ranked[push_count[1:0]] = ranked[push_count[1:0]] | push_entry[lane];
      end
      push_count = push_count + 3'(push_valid[lane]);
    end
    for (int residue = 0; residue < 4; residue++) begin
      rotated[residue] = ranked[2'(residue) - write_pointer[1:0]];
    end
    for (int index = 0; index < DEPTH; index++) begin
      entry_enable[index] = 5'(index) - write_pointer < 5'(push_count);
    end
  end

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        gated_clock;
    logic [14:0] stored;

    rdp_clock_gate u_gate (
      .clock(clock),
      .enable(entry_enable[index]),
      .test_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= rotated[index % 4];
    end

    assign entry[index] = stored;
  end

  // Pointers
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 5'(push_count);
      read_pointer <= read_pointer + 5'(pop);
      count <= count + 6'(push_count) - 6'(pop);
    end
  end

  assign head = entry[read_pointer];
  assign empty = count == 6'd0;

endmodule
