// Picks of both read ports and the bank reads

// Each port asks for the first entry of its window when it is full, and for the second too when
// that is full and in another bank. First picks are served before second picks. Two first picks,
// or two second picks, for one bank go to the port that holds the bank's turn bit, and the turn
// passes to the loser. A second pick is denied when its own first pick is denied or its bank went
// to the other port's first pick. The SRAM read enable and address are driven from here in the
// pick cycle, and the picks are registered for the crossbar, the returned id and the slot
// release in the next cycle.

module rdp_pick (
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic [1:0][1:0][12:0]  head_entry,
  input  logic [1:0]             allow,

  output logic [1:0][1:0]        drain_count,
  output logic [3:0]             bank_read_enable,
  output logic [3:0][6:0]        bank_read_address,

  output logic [1:0][1:0]        picked_valid,
  output logic [1:0][1:0][1:0]   picked_pc,
  output logic [1:0][1:0][3:0]   picked_bank,
  output logic [1:0][1:0][6:0]   picked_slot,
  output logic [1:0][1:0]        picked_poison,

  output logic [3:0]             clear_valid,
  output logic [3:0][6:0]        clear_slot
);

  // entry {valid, full, poison, owns, pc, slot}
  localparam int VALID = 12;
  localparam int FULL = 11;
  localparam int POISON = 10;
  localparam int OWNS = 9;

  logic [1:0][1:0]      ready_entry;
  logic [1:0][1:0][1:0] entry_pc;
  logic [1:0][1:0][6:0] entry_slot;
  logic [1:0][1:0][3:0] entry_bank;
  logic [1:0][1:0]      entry_poison;
  logic [1:0][1:0]      entry_owns;
  logic [1:0][1:0]      request;
  logic [1:0][1:0]      grant;
  logic [1:0]           second_open;
  logic [3:0]           turn;
  logic [3:0]           conflict;
  logic                 first_conflict;
  logic                 second_conflict;

  // Requests
  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar index = 0; index < 2; index++) begin : g_index
      assign ready_entry[port][index] = head_entry[port][index][VALID] & head_entry[port][index][FULL];
      assign entry_pc[port][index] = head_entry[port][index][8:7];
      assign entry_slot[port][index] = head_entry[port][index][6:0];
      assign entry_bank[port][index] = 4'b0001 << head_entry[port][index][8:7];
      assign entry_poison[port][index] = head_entry[port][index][POISON];
      assign entry_owns[port][index] = head_entry[port][index][OWNS];
    end

    assign request[port][0] = allow[port] & ready_entry[port][0];
    assign request[port][1] = request[port][0] & ready_entry[port][1]
                            & (entry_pc[port][1] != entry_pc[port][0]);
    assign drain_count[port] = 2'(grant[port][0]) + 2'(grant[port][1]);
  end

  // First picks, then second picks
  assign first_conflict = request[0][0] & request[1][0] & (entry_pc[0][0] == entry_pc[1][0]);
  assign grant[0][0] = request[0][0] & ~(first_conflict & turn[entry_pc[0][0]]);
  assign grant[1][0] = request[1][0] & ~(first_conflict & ~turn[entry_pc[1][0]]);

  assign second_open[0] = request[0][1] & grant[0][0]
                        & ~(grant[1][0] & (entry_pc[1][0] == entry_pc[0][1]));
  assign second_open[1] = request[1][1] & grant[1][0]
                        & ~(grant[0][0] & (entry_pc[0][0] == entry_pc[1][1]));
  assign second_conflict = second_open[0] & second_open[1] & (entry_pc[0][1] == entry_pc[1][1]);
  assign grant[0][1] = second_open[0] & ~(second_conflict & turn[entry_pc[0][1]]);
  assign grant[1][1] = second_open[1] & ~(second_conflict & ~turn[entry_pc[1][1]]);

  assign conflict = ({4{first_conflict}} & entry_bank[0][0]) | ({4{second_conflict}} & entry_bank[0][1]);

  // A turn bit of 0 gives port 0 the bank
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      turn <= '0;
    end else begin
      turn <= turn ^ conflict;
    end
  end

  // Bank reads
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0] reads;

    assign reads[0] = grant[0][0] & entry_bank[0][0][bank];
    assign reads[1] = grant[0][1] & entry_bank[0][1][bank];
    assign reads[2] = grant[1][0] & entry_bank[1][0][bank];
    assign reads[3] = grant[1][1] & entry_bank[1][1][bank];
    assign bank_read_enable[bank] = |reads;
    assign bank_read_address[bank] = ({7{reads[0]}} & entry_slot[0][0]) | ({7{reads[1]}} & entry_slot[0][1])
                                   | ({7{reads[2]}} & entry_slot[1][0]) | ({7{reads[3]}} & entry_slot[1][1]);
  end

  // Pick registers
  // The bank is also kept one-hot, as the crossbar select.
  logic [1:0][1:0] picked_owns;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      picked_valid <= '0;
    end else begin
      picked_valid <= grant;
    end
  end

  always_ff @(posedge clock) begin
    picked_pc <= entry_pc;
    picked_bank <= entry_bank;
    picked_slot <= entry_slot;
    picked_poison <= entry_poison;
    picked_owns <= entry_owns;
  end

  // Slot release, one per bank
  // A bank is read at most once per cycle, so its release takes the slot of the one pick that
  // read it and the bitmap needs only one clear decoder per bank.
  for (genvar bank = 0; bank < 4; bank++) begin : g_release
    logic [3:0] releases;

    assign releases[0] = picked_valid[0][0] & picked_owns[0][0] & picked_bank[0][0][bank];
    assign releases[1] = picked_valid[0][1] & picked_owns[0][1] & picked_bank[0][1][bank];
    assign releases[2] = picked_valid[1][0] & picked_owns[1][0] & picked_bank[1][0][bank];
    assign releases[3] = picked_valid[1][1] & picked_owns[1][1] & picked_bank[1][1][bank];
    assign clear_valid[bank] = |releases;
    assign clear_slot[bank] = ({7{releases[0]}} & picked_slot[0][0]) | ({7{releases[1]}} & picked_slot[0][1])
                            | ({7{releases[2]}} & picked_slot[1][0]) | ({7{releases[3]}} & picked_slot[1][1]);
  end

endmodule
