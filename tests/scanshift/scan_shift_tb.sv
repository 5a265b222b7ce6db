// Shift through every scan chain of the design under test
`timescale 1ns/10ps

module scan_shift_tb #(
  parameter int CHAINS = 8
);

  localparam int LONGEST = 800;
  localparam int MARGIN = 64;
  localparam int FLUSH = LONGEST + 4 * MARGIN;
  localparam int CHECK = LONGEST + MARGIN;
  localparam int CYCLES = FLUSH + CHECK;
  localparam real PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  always #(PERIOD / 2) core_clk = ~core_clk;

  scan_shift_dut u_dut (
    .clock(core_clk),
    .rst_n(rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern source, one xorshift state per chain
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  int length [CHAINS];
  bit polarity [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    end

    // Reset synchronizers released under the shift clock
    repeat (8) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (8) @(negedge core_clk);

    // Inputs change and outputs are sampled at the falling edge, half a period from the shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == FLUSH) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] = 32'h8765_4321 + 32'h7f4a_7c15 * chain;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Length and polarity from the flush: the shortest delay at which every known output follows
    // the input
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      for (int delay = 1; delay <= LONGEST && length[chain] < 0; delay++) begin
        bit match;
        bit flip;
        match = 1'b1;
        flip = sent[chain][0] ^ seen[chain][delay];
        for (int cycle = delay; cycle < FLUSH && match; cycle++) begin
          match = (seen[chain][cycle] === (sent[chain][cycle - delay] ^ flip));
        end
        if (match) begin
          length[chain] = delay;
          polarity[chain] = flip;
        end
      end
    end

    // Second pattern compared bit by bit
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int wrong;
      int unknown;
      compared = 0;
      wrong = 0;
      unknown = 0;
      if (length[chain] < 0) begin
        for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
          unknown += (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1);
        end
        $display("chain %0d length none unknown %0d of %0d", chain, unknown, CHECK);
        continue;
      end
      for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
        compared++;
        wrong += (seen[chain][cycle] !== (sent[chain][cycle - length[chain]] ^ polarity[chain]));
      end
      $display("chain %0d length %0d polarity %0d compared %0d wrong %0d", chain, length[chain],
               polarity[chain], compared, wrong);
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
