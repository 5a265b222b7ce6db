// Six-entry FIFO storage, one clock gate per entry, and its read select

module rdp_pc_fifo_storage
  import rdp_pc_pkg::*;
(
  input  logic                   rck_clock,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic [2:0]             write_index,
  input  logic [ENTRY_WIDTH-1:0] write_entry,
  input  logic [FIFO_DEPTH-1:0]  read_select,
  output logic [ENTRY_WIDTH-1:0] read_entry
);

  logic [ENTRY_WIDTH-1:0] entries [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] stored;

    rdp_clock_gate u_gate (
      .clock(rck_clock),
      .enable(write_enable && write_index == 3'(entry)),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_entry;
    end

    assign entries[entry] = stored;
  end

  // Read select, one-hot
  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      read_entry = read_entry | (entries[entry] & {ENTRY_WIDTH{read_select[entry]}});
    end
  end

endmodule
