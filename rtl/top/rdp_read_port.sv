// Crossbar, port register and skid entries of one read port

// The banks read in the pick cycle deliver in the next cycle, when each lane of the port takes
// the bank of its pick and the beat lands in the port register, or in a skid entry when the port
// register is held or the skid already holds older beats. Picks are allowed only while the beats
// held plus the beat in flight leave room for one more, so rd_ready only enables registers.

module rdp_read_port (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_enable,

  input  logic [1:0]            picked_valid,
  input  logic [1:0][1:0]       picked_pc,
  input  logic [1:0][3:0]       picked_bank,
  input  logic [1:0][6:0]       picked_slot,
  input  logic [1:0]            picked_poison,
  input  logic [3:0][255:0]     bank_read_data,

  input  logic                  rd_ready,
  output logic [1:0]            rd_valid,
  output logic [511:0]          rd_data,
  output logic [17:0]           rd_id,
  output logic [1:0]            rd_poison,

  output logic                  allow
);

  localparam int SKID = 2;
  localparam int PAYLOAD = 2 + 2 + 18 + 512;

  // Arriving beat {valid, poison, id, data}
  logic [PAYLOAD-1:0] arriving;
  logic               incoming;

  assign incoming = picked_valid[0];

  assign arriving[533:532] = picked_valid;
  assign arriving[531:530] = picked_poison;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign arriving[512 + 9*lane +: 9] = {picked_pc[lane], picked_slot[lane]};
    assign arriving[256*lane +: 256] = ({256{picked_bank[lane][0]}} & bank_read_data[0])
                                     | ({256{picked_bank[lane][1]}} & bank_read_data[1])
                                     | ({256{picked_bank[lane][2]}} & bank_read_data[2])
                                     | ({256{picked_bank[lane][3]}} & bank_read_data[3]);
  end

  // Occupancy
  logic [1:0] skid_count;
  logic       skid_read;
  logic       port_busy;
  logic       port_free;
  logic       from_skid;
  logic       load_port;
  logic       skid_push;
  logic       skid_write;

  assign port_busy = rd_valid[0];
  assign from_skid = skid_count != 2'd0;
  assign port_free = ~port_busy | rd_ready;
  assign load_port = port_free & (from_skid | incoming);
  assign skid_push = incoming & (from_skid | ~port_free);
  assign skid_write = skid_read ^ skid_count[0];
  assign allow = 3'(port_busy) + 3'(skid_count) + 3'(incoming) <= 3'd2;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skid_count <= '0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(port_free & from_skid);
      skid_read <= skid_read ^ (port_free & from_skid);
    end
  end

  // Skid entries
  logic [PAYLOAD-1:0] skid [SKID];

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic               gated_clock;
    logic [PAYLOAD-1:0] stored;

    rdp_clock_gate u_gate (
      .clock(clock),
      .enable(skid_push && skid_write == 1'(entry)),
      .test_enable(scan_enable),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored <= arriving;
    end

    assign skid[entry] = stored;
  end

  // Port register
  logic [PAYLOAD-1:0] port_next;
  logic               port_clock;

  // One-hot source select from registers only
  logic take_arriving;
  logic take_skid0;
  logic take_skid1;

  assign take_arriving = ~from_skid;
  assign take_skid0 = from_skid & ~skid_read;
  assign take_skid1 = from_skid & skid_read;
  assign port_next = ({PAYLOAD{take_arriving}} & arriving)
                   | ({PAYLOAD{take_skid0}} & skid[0])
                   | ({PAYLOAD{take_skid1}} & skid[1]);

  rdp_clock_gate u_port_gate (
    .clock(clock),
    .enable(load_port),
    .test_enable(scan_enable),
    .gated_clock(port_clock)
  );

  always_ff @(posedge port_clock) begin
    rd_id <= port_next[529:512];
    rd_data <= port_next[511:0];
  end

  // Poison is a control output, so it is reset and held at 0 on lanes that are not valid
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rd_valid <= '0;
      rd_poison <= '0;
    end else if (port_free) begin
      rd_valid <= port_next[533:532];
      rd_poison <= port_next[531:530] & port_next[533:532];
    end
  end

endmodule
