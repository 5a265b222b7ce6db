// PHY black-box view of one pseudo-channel: launches a word after each rck rise
`timescale 1ns/1ps
module rdp_phy_model (
  input  logic         rck,
  output logic [335:0] phy_data,
  output logic         phy_valid
);

  localparam int DEPTH = 4096;

  // lane settings as the PHY trains them
  int unsigned slip [42];
  bit repair_enable;
  int unsigned repair_lane;

  // Loop bounds kept in variables, so that Verilator keeps these loops as loops and the
  // model's process stays short enough to be compiled with optimisation
  int unsigned physical_lanes = 42;
  int unsigned logical_lanes = 41;
  int unsigned beats = 8;
  int unsigned word_chunks = 11;

  // bursts waiting for the DRAM, in tag order
  logic [327:0] burst_lanes [DEPTH];
  realtime burst_ready [DEPTH];
  int unsigned burst_head;
  int unsigned burst_tail;

  // raw words from vector files
  logic [336:0] raw_word [DEPTH];
  int unsigned raw_head;
  int unsigned raw_tail;

  // launch record per burst, for the reset runs
  realtime launch_time [DEPTH];
  int unsigned launched;
  realtime last_valid_time;

  // rck rise that sent the last word of each burst, and that clock's period then
  realtime last_word_time [DEPTH];
  realtime last_word_period [DEPTH];
  realtime previous_edge;

  // words being built, index = word number mod 4
  logic [335:0] future_data [4];
  logic future_valid [4];
  bit future_ends_burst [4];
  int unsigned future_burst [4];
  longint unsigned word_number;

  initial begin
    for (int l = 0; l < 42; l++)
      slip[l] = 0;
    repair_enable = 0;
    repair_lane = 0;
    burst_head = 0;
    burst_tail = 0;
    raw_head = 0;
    raw_tail = 0;
    launched = 0;
    last_valid_time = 0.0;
    previous_edge = 0.0;
    word_number = 0;
    for (int i = 0; i < 4; i++) begin
      future_data[i] = random_word();
      future_valid[i] = 0;
      future_ends_burst[i] = 0;
      future_burst[i] = 0;
    end
    phy_data = '0;
    phy_valid = 0;
  end

  function automatic logic [335:0] random_word();
    logic [335:0] word;
    for (int i = 0; i < word_chunks; i++)
      word[32*i +: 32] = $urandom;
    word[335:320] = 16'($urandom);
    return word;
  endfunction

  // queue access from the testbench

  task automatic set_lanes(input int unsigned slips [42], input bit repair, input int unsigned lane);
    for (int l = 0; l < 42; l++)
      slip[l] = slips[l];
    repair_enable = repair;
    repair_lane = lane;
  endtask

  task automatic push_burst(input logic [327:0] lanes, input realtime ready);
    burst_lanes[burst_tail % DEPTH] = lanes;
    burst_ready[burst_tail % DEPTH] = ready;
    burst_tail++;
  endtask

  task automatic push_raw(input logic [336:0] word);
    raw_word[raw_tail % DEPTH] = word;
    raw_tail++;
  endtask

  function automatic bit idle();
    return burst_head == burst_tail && raw_head == raw_tail && !future_valid[0] && !future_valid[1]
           && !future_valid[2] && !future_valid[3];
  endfunction

  function automatic int unsigned queued();
    return burst_tail - burst_head;
  endfunction

  // repair steering and slip: lane l with slip s carries its burst bits s UI early
  function automatic void place(logic [327:0] lanes, longint unsigned word);
    logic [7:0] physical [42];
    int unsigned lane;
    int offset;
    longint unsigned target;

    for (int l = 0; l < physical_lanes; l++)
      physical[l] = 8'($urandom);
    for (int j = 0; j < logical_lanes; j++) begin
      lane = (repair_enable && j >= repair_lane) ? j + 1 : j;
      physical[lane] = lanes[8*j +: 8];
    end

    for (int l = 0; l < physical_lanes; l++)
      for (int u = 0; u < beats; u++) begin
        offset = u - int'(slip[l]);
        target = word - longint'((offset < 0) ? (7 - offset) / 8 : 0);
        future_data[target % 4][8*l + ((offset % 8) + 8) % 8] = physical[l][u];
      end
    future_valid[word % 4] = 1;
  endfunction

  // word n goes out now, the burst for word n+2 is placed before it
  always @(posedge rck) begin
    logic [335:0] word;
    logic valid;
    real delay;
    realtime period;

    period = $realtime - previous_edge;
    previous_edge = $realtime;

    future_data[(word_number + 2) % 4] = random_word();
    future_valid[(word_number + 2) % 4] = 0;
    future_ends_burst[(word_number + 2) % 4] = 0;
    if (burst_head != burst_tail && burst_ready[burst_head % DEPTH] <= $realtime + 2.0) begin
      place(burst_lanes[burst_head % DEPTH], word_number + 2);
      launch_time[burst_head % DEPTH] = $realtime + 2.0;
      future_ends_burst[(word_number + 2) % 4] = 1;
      future_burst[(word_number + 2) % 4] = burst_head;
      burst_head++;
    end

    if (raw_head != raw_tail) begin
      word = raw_word[raw_head % DEPTH][335:0];
      valid = raw_word[raw_head % DEPTH][336];
      raw_head++;
    end else begin
      word = future_data[word_number % 4];
      valid = future_valid[word_number % 4];
      if (future_ends_burst[word_number % 4]) begin
        last_word_time[future_burst[word_number % 4] % DEPTH] = $realtime;
        last_word_period[future_burst[word_number % 4] % DEPTH] = period;
      end
    end
    future_valid[word_number % 4] = 0;
    future_ends_burst[word_number % 4] = 0;
    if (valid) begin
      launched++;
      last_valid_time = $realtime;
    end
    word_number++;

    // tCO at the PHY pins is 60 to 380 ps
    delay = 0.06 + real'($urandom % 321) / 1000.0;
    #(delay);
    phy_data = word;
    phy_valid = valid;
  end

endmodule
