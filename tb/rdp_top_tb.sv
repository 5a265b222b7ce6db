// Self-checking testbench of rdp_top, one run per +test=NAME
`timescale 1ns/1ps
module rdp_top_tb;
  import rdp_bench_pkg::*;

  // expected outcome of a position, as in rdp_port_scoreboard
  localparam int CLEAN = 0;
  localparam int POISON = 1;
  localparam int EITHER = 2;
  localparam int POISON_DATA = 3;

  // register map
  localparam logic [9:0] INFO = 10'h000;
  localparam logic [9:0] IRQ_STATUS = 10'h001;
  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] PC_STATUS = 10'h003;
  localparam logic [9:0] PC_RESUME = 10'h004;
  localparam logic [9:0] PC_EVENT = 10'h005;
  localparam logic [9:0] CNT_TAG_ERRORS = 10'h020;

  localparam int CNT_PARITY = 0;
  localparam int CNT_CORRECTED = 1;
  localparam int CNT_UNCORRECTABLE = 2;
  localparam int CNT_DROPPED = 3;

  localparam logic [7:0] IRQ_TAG_BUSY = 8'h01;
  localparam logic [7:0] IRQ_TAG_POSITION = 8'h02;
  localparam logic [7:0] IRQ_BURST_NO_TAG = 8'h04;
  localparam logic [7:0] IRQ_BURST_LOST = 8'h08;
  localparam logic [7:0] IRQ_PC_BLOCKED = 8'h10;
  localparam logic [7:0] IRQ_PARITY = 8'h20;
  localparam logic [7:0] IRQ_UNCORRECTABLE = 8'h40;
  localparam logic [7:0] IRQ_CORRECTED = 8'h80;

  // Tag lead as the bench counts it, from the tag handshake to the word's launch at the PHY
  // pins. A word needs about 9 ns more to reach the top, and the launch waits for the next
  // rck rise, so 17 ns here stays inside the 28 ns rule and 40 ns is well beyond it.
  localparam real LEAD_RULE_NS = 17.0;
  localparam real LEAD_BEYOND_NS = 40.0;

  localparam int PATTERN_ALTERNATE = 0;
  localparam int PATTERN_RANDOM = 1;

  // what disturbs a resume in the reset runs
  localparam int RESUME_QUIET = 0;
  localparam int RESUME_REBLOCK_AFTER_CLEAR = 1;
  localparam int RESUME_REBLOCK_WHILE_ARMED = 2;

  typedef struct packed {
    int unsigned  pc;
    int unsigned  slot;
    int unsigned  pos;
    logic [255:0] data;
    logic [327:0] lanes;
    int           mode;
    int unsigned  lead_ps;
    bit           deliver;
    bit [3:0]     flags;
  } request_t;

  // clocks and resets
  real core_period;
  real core_hold_ns;
  logic core_clk;
  logic test_mode;
  logic rck0;
  logic rck1;
  logic rck2;
  logic rck3;
  logic core_rst_n;
  logic rck0_rst_n;
  logic rck1_rst_n;
  logic rck2_rst_n;
  logic rck3_rst_n;

  // bench-side port arrays
  logic [335:0] phy_data [4];
  logic         phy_valid [4];
  logic [1:0]   tag_valid [2];
  logic [3:0]   tag_pc [2];
  logic [13:0]  tag_slot [2];
  logic [11:0]  tag_pos [2];
  logic         tag_ready [2];
  logic [1:0]   rd_valid [2];
  logic [511:0] rd_data [2];
  logic [17:0]  rd_id [2];
  logic [1:0]   rd_poison [2];
  logic         rd_ready [2];
  logic         cfg_req;
  logic         cfg_write;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         irq;
  logic [43:0]  scan_out;

  rdp_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rck0        (rck0),
    .rck1        (rck1),
    .rck2        (rck2),
    .rck3        (rck3),
    .rck0_rst_n  (rck0_rst_n),
    .rck1_rst_n  (rck1_rst_n),
    .rck2_rst_n  (rck2_rst_n),
    .rck3_rst_n  (rck3_rst_n),
    .phy0_data   (phy_data[0]),
    .phy1_data   (phy_data[1]),
    .phy2_data   (phy_data[2]),
    .phy3_data   (phy_data[3]),
    .phy0_valid  (phy_valid[0]),
    .phy1_valid  (phy_valid[1]),
    .phy2_valid  (phy_valid[2]),
    .phy3_valid  (phy_valid[3]),
    .tag0_valid  (tag_valid[0]),
    .tag1_valid  (tag_valid[1]),
    .tag0_pc     (tag_pc[0]),
    .tag1_pc     (tag_pc[1]),
    .tag0_slot   (tag_slot[0]),
    .tag1_slot   (tag_slot[1]),
    .tag0_pos    (tag_pos[0]),
    .tag1_pos    (tag_pos[1]),
    .tag0_ready  (tag_ready[0]),
    .tag1_ready  (tag_ready[1]),
    .rd0_valid   (rd_valid[0]),
    .rd1_valid   (rd_valid[1]),
    .rd0_data    (rd_data[0]),
    .rd1_data    (rd_data[1]),
    .rd0_id      (rd_id[0]),
    .rd1_id      (rd_id[1]),
    .rd0_poison  (rd_poison[0]),
    .rd1_poison  (rd_poison[1]),
    .rd0_ready   (rd_ready[0]),
    .rd1_ready   (rd_ready[1]),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .irq         (irq),
    .scan_clk    (core_clk),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (44'h0),
    .scan_out    (scan_out)
  );

  // In capture mode the rck side runs on core_clk, so the PHY launches from it too
  logic phy_clock [4];
  assign phy_clock[0] = test_mode ? core_clk : rck0;
  assign phy_clock[1] = test_mode ? core_clk : rck1;
  assign phy_clock[2] = test_mode ? core_clk : rck2;
  assign phy_clock[3] = test_mode ? core_clk : rck3;

  rdp_phy_model u_phy0 (.rck(phy_clock[0]), .phy_data(phy_data[0]), .phy_valid(phy_valid[0]));
  rdp_phy_model u_phy1 (.rck(phy_clock[1]), .phy_data(phy_data[1]), .phy_valid(phy_valid[1]));
  rdp_phy_model u_phy2 (.rck(phy_clock[2]), .phy_data(phy_data[2]), .phy_valid(phy_valid[2]));
  rdp_phy_model u_phy3 (.rck(phy_clock[3]), .phy_data(phy_data[3]), .phy_valid(phy_valid[3]));

  rdp_port_scoreboard #(.PORT(0)) u_board0 (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .rd_valid(rd_valid[0]), .rd_data(rd_data[0]),
    .rd_id(rd_id[0]), .rd_poison(rd_poison[0]), .rd_ready(rd_ready[0]));
  rdp_port_scoreboard #(.PORT(1)) u_board1 (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .rd_valid(rd_valid[1]), .rd_data(rd_data[1]),
    .rd_id(rd_id[1]), .rd_poison(rd_poison[1]), .rd_ready(rd_ready[1]));

  // bench state
  string test_name;
  int unsigned errors;
  longint unsigned core_cycles;
  int unsigned deskew_ui;

  // lane settings that the PHY of each pseudo-channel uses
  int unsigned lane_slip [4][42];
  bit lane_dbi [4];
  bit lane_repair [4];
  int unsigned lane_repair_lane [4];

  // controller: requests waiting for a tag handshake, per port
  request_t pending [2][256];
  int unsigned pending_head [2];
  int unsigned pending_tail [2];
  int unsigned next_pos [2];
  int unsigned positions_used [2];
  int unsigned log_seen [2];

  // slots the controller has handed out, and slots that an accepted tag owns
  bit slot_allocated [4][128];
  bit slot_owned [4][128];
  int unsigned slot_pointer [4];
  logic [255:0] slot_last_data [4][128];

  // bursts sent per pseudo-channel, and the rate limit of one per rck cycle
  int unsigned burst_sequence [4];
  int unsigned accepted_count [4];
  int unsigned credit [4];
  int unsigned credit_cap;
  bit hold_pc [4];
  bit blocked_model [4];
  // the controller's own view: it has seen the block and sends no tag for the pc
  bit seen_blocked [4];
  bit tag_hold [4];
  bit stop_traffic;
  bit tags_enabled;

  // what the registers must show
  int unsigned expect_count [4][4];
  int unsigned expect_tag_errors;
  logic [7:0] expect_irq;
  bit count_flags [4];

  // Bursts that raise a chosen set of event flags, by kind and variant, and the bursts of each
  // kind still to be sent to each pseudo-channel
  localparam int KIND_ALL = 0;
  localparam int KIND_PARITY_CORRECTED = 1;
  localparam int KIND_CORRECTED = 2;
  localparam int KIND_CLEAN = 3;
  logic [327:0] flagged_lanes [4][8];
  logic [3:0] flagged_flags [4][8];
  int unsigned feed_left [4][4];

  bit cfg_busy;
  int unsigned reset_low_edges;

  // Loop bounds kept in variables, so that Verilator keeps these loops as loops instead of
  // unrolling them at every call site. Unrolled, they made the bench take minutes to build, and
  // the per-cycle processes grew past the size that sign-off compiles with optimisation.
  int unsigned positions = 64;
  int unsigned pseudo_channels = 4;
  int unsigned counters = 4;
  int unsigned slip_registers = 6;
  int unsigned ports = 2;
  int unsigned tag_lanes = 2;
  int unsigned rck_episodes = 8;
  int unsigned fill_episodes = 5;
  int unsigned fill_cycles = 10;
  int unsigned saturation_steps = 5;
  int unsigned held_requests = 16;
  int unsigned burst_kinds = 4;
  int unsigned burst_variants = 8;

  // clocks: core_clk from +period_ns, rck at 1 ns with its own phase each. A run can stretch
  // one low phase of core_clk by core_hold_ns, which stops the core side for that time.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9412;
    core_hold_ns = 0.0;
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
      if (core_clk == 1'b0 && core_hold_ns > 0.0) begin
        #(core_hold_ns);
        core_hold_ns = 0.0;
      end
    end
  end

  initial begin
    rck0 = 0;
    #0.137;
    forever #0.5 rck0 = ~rck0;
  end

  initial begin
    rck1 = 0;
    #0.291;
    forever #0.5 rck1 = ~rck1;
  end

  initial begin
    rck2 = 0;
    #0.613;
    forever #0.5 rck2 = ~rck2;
  end

  initial begin
    rck3 = 0;
    #0.829;
    forever #0.5 rck3 = ~rck3;
  end

  always @(posedge rck0) if (credit[0] < credit_cap) credit[0]++;
  always @(posedge rck1) if (credit[1] < credit_cap) credit[1]++;
  always @(posedge rck2) if (credit[2] < credit_cap) credit[2]++;
  always @(posedge rck3) if (credit[3] < credit_cap) credit[3]++;

  // reporting

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors + u_board0.errors + u_board1.errors > 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  function automatic int unsigned total_errors();
    return errors + u_board0.errors + u_board1.errors;
  endfunction

  task automatic finish_run();
    $display("latency: %0d returns timed, least margin %0.3f ns over %0d rck and %0d core periods (core %0.4f ns)",
             latency_returns, latency_margin_least, WRITE_RCK_EDGES, PORT_CORE_EDGES, core_period_least);
    if (latency_returns == 0)
      fail("no return was timed against the launch of its burst");
    $display("FIGURE cycles %0d", core_cycles);
    if (total_errors() != 0)
      $display("BENCH FAIL: %s, %0d errors", test_name, total_errors());
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // helpers that pick an instance by index

  task automatic phy_push(input int unsigned pc, input logic [327:0] lanes, input realtime ready);
    burst_sequence[pc]++;
    case (pc)
      0: u_phy0.push_burst(lanes, ready);
      1: u_phy1.push_burst(lanes, ready);
      2: u_phy2.push_burst(lanes, ready);
      default: u_phy3.push_burst(lanes, ready);
    endcase
  endtask

  task automatic phy_push_raw(input int unsigned pc, input logic [336:0] word);
    case (pc)
      0: u_phy0.push_raw(word);
      1: u_phy1.push_raw(word);
      2: u_phy2.push_raw(word);
      default: u_phy3.push_raw(word);
    endcase
  endtask

  function automatic bit phy_idle(int unsigned pc);
    case (pc)
      0: return u_phy0.idle();
      1: return u_phy1.idle();
      2: return u_phy2.idle();
      default: return u_phy3.idle();
    endcase
  endfunction

  function automatic int unsigned phy_raw_queued(int unsigned pc);
    case (pc)
      0: return u_phy0.raw_tail - u_phy0.raw_head;
      1: return u_phy1.raw_tail - u_phy1.raw_head;
      2: return u_phy2.raw_tail - u_phy2.raw_head;
      default: return u_phy3.raw_tail - u_phy3.raw_head;
    endcase
  endfunction

  function automatic int unsigned phy_launched(int unsigned pc);
    case (pc)
      0: return u_phy0.launched;
      1: return u_phy1.launched;
      2: return u_phy2.launched;
      default: return u_phy3.launched;
    endcase
  endfunction

  function automatic realtime phy_launch_time(int unsigned pc, int unsigned burst_number);
    case (pc)
      0: return u_phy0.launch_time[burst_number % 4096];
      1: return u_phy1.launch_time[burst_number % 4096];
      2: return u_phy2.launch_time[burst_number % 4096];
      default: return u_phy3.launch_time[burst_number % 4096];
    endcase
  endfunction

  function automatic int unsigned phy_bursts_placed(int unsigned pc);
    case (pc)
      0: return u_phy0.burst_head;
      1: return u_phy1.burst_head;
      2: return u_phy2.burst_head;
      default: return u_phy3.burst_head;
    endcase
  endfunction

  task automatic phy_apply_lanes(input int unsigned pc);
    int unsigned slips [42];
    for (int l = 0; l < 42; l++)
      slips[l] = lane_slip[pc][l];
    case (pc)
      0: u_phy0.set_lanes(slips, lane_repair[pc], lane_repair_lane[pc]);
      1: u_phy1.set_lanes(slips, lane_repair[pc], lane_repair_lane[pc]);
      2: u_phy2.set_lanes(slips, lane_repair[pc], lane_repair_lane[pc]);
      default: u_phy3.set_lanes(slips, lane_repair[pc], lane_repair_lane[pc]);
    endcase
  endtask

  task automatic board_add(input int unsigned port, input int unsigned pos, input logic [8:0] id,
                           input logic [255:0] data, input int mode, input bit owns,
                           input int unsigned burst_number, input bit sent);
    if (port == 0)
      u_board0.add(pos, id, data, mode, owns, burst_number, sent);
    else
      u_board1.add(pos, id, data, mode, owns, burst_number, sent);
  endtask

  task automatic phy_last_word(input int unsigned pc, input int unsigned burst_number, output realtime sent_at,
                               output realtime period);
    case (pc)
      0: begin
        sent_at = u_phy0.last_word_time[burst_number % 4096];
        period = u_phy0.last_word_period[burst_number % 4096];
      end
      1: begin
        sent_at = u_phy1.last_word_time[burst_number % 4096];
        period = u_phy1.last_word_period[burst_number % 4096];
      end
      2: begin
        sent_at = u_phy2.last_word_time[burst_number % 4096];
        period = u_phy2.last_word_period[burst_number % 4096];
      end
      default: begin
        sent_at = u_phy3.last_word_time[burst_number % 4096];
        period = u_phy3.last_word_period[burst_number % 4096];
      end
    endcase
  endtask

  function automatic bit board_busy(int unsigned port, int unsigned pos);
    return (port == 0) ? u_board0.busy(pos) : u_board1.busy(pos);
  endfunction

  function automatic int unsigned board_returned(int unsigned port);
    return (port == 0) ? u_board0.returned : u_board1.returned;
  endfunction

  function automatic int unsigned board_outstanding(int unsigned port);
    return (port == 0) ? u_board0.outstanding : u_board1.outstanding;
  endfunction

  task automatic wait_rck(input int unsigned pc);
    case (pc)
      0: @(posedge rck0);
      1: @(posedge rck1);
      2: @(posedge rck2);
      default: @(posedge rck3);
    endcase
  endtask

  function automatic logic [335:0] random_word();
    logic [335:0] word;
    for (int i = 0; i < 11; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // register port: four-phase handshake, address and data held stop_time acknowledge

  // one process drives the port, callers queue behind it
  bit cfg_job_pending;
  bit cfg_job_write;
  logic [9:0] cfg_job_address;
  logic [31:0] cfg_job_wdata;
  logic [31:0] cfg_job_rdata;

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    while (cfg_busy)
      @(posedge core_clk);
    cfg_busy = 1;
    cfg_job_write = write;
    cfg_job_address = address;
    cfg_job_wdata = wdata;
    cfg_job_pending = 1;
    wait (!cfg_job_pending);
    rdata = cfg_job_rdata;
    cfg_busy = 0;
  endtask

  always begin
    int cycles;
    wait (cfg_job_pending);
    cfg_write = cfg_job_write;
    cfg_addr = cfg_job_address;
    cfg_wdata = cfg_job_wdata;
    #0.23;
    cfg_req = 1;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("register port: no acknowledge for address %03h", cfg_job_address));
    #0.05;
    cfg_job_rdata = cfg_rdata;
    #0.31;
    cfg_req = 0;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < 400) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("register port: acknowledge stays high for address %03h", cfg_job_address));
    cfg_write = $urandom;
    cfg_addr = $urandom;
    cfg_wdata = $urandom;
    #0.17;
    cfg_job_pending = 0;
  end

  task automatic write_reg(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] unused;
    cfg_access(1, address, value, unused);
  endtask

  task automatic read_reg(input logic [9:0] address, output logic [31:0] value);
    cfg_access(0, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] seen;
    read_reg(address, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, seen, value, mask));
  endtask

  function automatic logic [9:0] counter_address(int unsigned pc, int unsigned which);
    return 10'(16 + 4 * pc + which);
  endfunction

  function automatic logic [9:0] slip_address(int unsigned pc, int unsigned n);
    return 10'(256 + 16 * pc + n);
  endfunction

  function automatic logic [9:0] lane_ctrl_address(int unsigned pc);
    return 10'(256 + 16 * pc + 6);
  endfunction

  function automatic logic [31:0] slip_mask();
    logic [31:0] mask;
    int unsigned width;
    width = $clog2(deskew_ui);
    mask = '0;
    for (int n = 0; n < 8; n++)
      mask[4*n +: 4] = 4'((1 << width) - 1);
    return mask;
  endfunction

  // write the lane settings of one pseudo-channel and take them into the PHY model
  task automatic write_lanes(input int unsigned pc);
    logic [31:0] value;
    for (int n = 0; n < slip_registers; n++) begin
      value = '0;
      for (int i = 0; i < 8; i++)
        if (8 * n + i < 42)
          value[4*i +: 4] = 4'(lane_slip[pc][8*n + i]);
      write_reg(slip_address(pc, n), value);
    end
    value = {10'h0, 6'(lane_repair_lane[pc]), 7'h0, lane_repair[pc], 7'h0, lane_dbi[pc]};
    write_reg(lane_ctrl_address(pc), value);
    phy_apply_lanes(pc);
  endtask

  task automatic random_lanes(input int unsigned pc);
    for (int l = 0; l < 42; l++)
      lane_slip[pc][l] = $urandom % deskew_ui;
    lane_dbi[pc] = $urandom;
    lane_repair[pc] = $urandom;
    lane_repair_lane[pc] = $urandom % 42;
  endtask

  task automatic default_lanes(input int unsigned pc);
    for (int l = 0; l < 42; l++)
      lane_slip[pc][l] = 0;
    lane_dbi[pc] = 0;
    lane_repair[pc] = 0;
    lane_repair_lane[pc] = 0;
  endtask

  // wait for PC_STATUS to show the pseudo-channels live and not blocked, writing the resume
  task automatic resume(input logic [3:0] mask);
    logic [31:0] status;
    for (int attempt = 0; attempt < 3; attempt++) begin
      write_reg(PC_RESUME, {28'h0, mask});
      for (int poll = 0; poll < 40; poll++) begin
        read_reg(PC_STATUS, status);
        if ((status[3:0] & mask) == 4'h0 && (status[7:4] & mask) == mask) begin
          for (int pc = 0; pc < pseudo_channels; pc++)
            if (mask[pc]) begin
              blocked_model[pc] = 0;
              seen_blocked[pc] = 0;
              tag_hold[pc] = 0;
            end
          drive_tags();
          return;
        end
      end
    end
    fail($sformatf("pseudo-channels %04b still blocked or not live after resume, PC_STATUS %08h",
                   mask, status));
  endtask

  // requests

  task automatic take_slot(input int unsigned pc, output int slot);
    slot = -1;
    for (int i = 0; i < 128; i++) begin
      if (!slot_allocated[pc][slot_pointer[pc]]) begin
        slot = int'(slot_pointer[pc]);
        slot_allocated[pc][slot_pointer[pc]] = 1;
        slot_pointer[pc] = (slot_pointer[pc] + 1) % 128;
        return;
      end
      slot_pointer[pc] = (slot_pointer[pc] + 1) % 128;
    end
  endtask

  // a directed request waits for room, so that no port has more than 64 outstanding
  task automatic wait_position(input int unsigned port, input int unsigned count);
    while (positions_used[port] + count > 64)
      @(posedge core_clk);
  endtask

  function automatic int unsigned take_position(int unsigned port);
    int unsigned pos;
    pos = next_pos[port];
    next_pos[port] = (next_pos[port] + 1) % 64;
    positions_used[port]++;
    return pos;
  endfunction

  // A request with stored errors and link flips on its logical lanes. Its expected result
  // comes from the reference decode, so a miscorrected triple error is predicted exactly.
  function automatic request_t make_request(int unsigned pc, int unsigned slot, int unsigned pos,
                                            logic [255:0] data, real lead,
                                            logic [255:0] data_errors, logic [31:0] check_errors,
                                            logic [327:0] link_flips);
    request_t request;
    logic [3:0] flags;
    request.pc = pc;
    request.slot = slot;
    request.pos = pos;
    request.lanes = encode_burst(data, lane_dbi[pc], data_errors, check_errors) ^ link_flips;
    request.data = decode_burst(request.lanes, lane_dbi[pc], flags);
    request.flags = flags;
    request.mode = flags[FLAG_POISON] ? POISON_DATA : CLEAN;
    if (flags == 4'b0000 && request.data !== data)
      $display("ERROR bench: clean decode changed the data");
    request.lead_ps = int'(lead * 1000.0);
    request.deliver = 1;
    return request;
  endfunction

  task automatic push_request(input int unsigned port, input request_t request);
    pending[port][pending_tail[port] % 256] = request;
    pending_tail[port]++;
  endtask

  function automatic int unsigned pending_count(int unsigned port);
    return pending_tail[port] - pending_head[port];
  endfunction

  // A plain request on a free slot and the next position
  task automatic new_request(input int unsigned port, input int unsigned pc, input real lead,
                             input bit shuffle, output bit made);
    int slot;
    request_t request;
    logic [255:0] data;
    made = 0;
    take_slot(pc, slot);
    if (slot < 0)
      return;
    data = random_data();
    request = make_request(pc, slot, take_position(port), data, lead, '0, '0, '0);
    push_request(port, request);
    // a controller may issue reads in another order than it numbered them
    if (shuffle && pending_count(port) >= 4 && ($urandom % 3) == 0) begin
      request_t other;
      other = pending[port][(pending_tail[port] - 2) % 256];
      pending[port][(pending_tail[port] - 2) % 256] = pending[port][(pending_tail[port] - 1) % 256];
      pending[port][(pending_tail[port] - 1) % 256] = other;
    end
    made = 1;
  endtask

  // tag handshake: what the top must do with each accepted tag
  task automatic accept(input int unsigned port, input request_t request);
    logic [8:0] id;
    int unsigned burst_number;
    bit sent;
    id = {2'(request.pc), 7'(request.slot)};
    burst_number = burst_sequence[request.pc];
    sent = request.deliver && !seen_blocked[request.pc];
    accepted_count[request.pc]++;
    if (tag_hold[request.pc])
      fail($sformatf("bench: tag sent for pseudo-channel %0d while the controller holds it", request.pc));

    if (board_busy(port, request.pos)) begin
      expect_tag_errors++;
      expect_irq |= IRQ_TAG_POSITION;
      slot_allocated[request.pc][request.slot] = slot_owned[request.pc][request.slot];
    end else if (blocked_model[request.pc]) begin
      // a busy slot of a blocked pc is not a tag error
      board_add(port, request.pos, id, request.data, POISON, !slot_owned[request.pc][request.slot], burst_number,
                sent);
      slot_owned[request.pc][request.slot] = 1;
    end else if (slot_owned[request.pc][request.slot]) begin
      board_add(port, request.pos, id, request.data, POISON, 0, burst_number, sent);
      expect_tag_errors++;
      expect_irq |= IRQ_TAG_BUSY;
    end else begin
      slot_owned[request.pc][request.slot] = 1;
      slot_last_data[request.pc][request.slot] = request.data;
      board_add(port, request.pos, id, request.data, request.mode, 1, burst_number, sent);
    end

    // The controller issues the read only after the handshake, and never for a pc that it
    // has seen blocked. A tag accepted before it looked still gets its read.
    if (sent) begin
      phy_push(request.pc, request.lanes, $realtime + real'(request.lead_ps) / 1000.0);
      if (count_flags[request.pc]) begin
        if (request.flags[FLAG_PARITY]) begin
          expect_count[request.pc][CNT_PARITY]++;
          expect_irq |= IRQ_PARITY;
        end
        if (request.flags[FLAG_CORRECTED]) begin
          expect_count[request.pc][CNT_CORRECTED]++;
          expect_irq |= IRQ_CORRECTED;
        end
        if (request.flags[FLAG_UNCORRECTABLE]) begin
          expect_count[request.pc][CNT_UNCORRECTABLE]++;
          expect_irq |= IRQ_UNCORRECTABLE;
        end
      end
    end
  endtask

  // Least latency. A burst is written to the clock-crossing FIFO four rck edges after the rise
  // that launched its last word, and the read port hands it over no sooner than eight core edges
  // after the first core edge at or after that write. Queueing only adds to this, so any return
  // sooner than the sum was captured early.
  localparam int WRITE_RCK_EDGES = 4;
  localparam int PORT_CORE_EDGES = 8;

  realtime core_rise;
  realtime core_period_least;
  int unsigned latency_returns;
  real latency_margin_least;

  always @(posedge core_clk) begin
    if (core_rise > 0.0 && $realtime - core_rise < core_period_least)
      core_period_least = $realtime - core_rise;
    core_rise = $realtime;
  end

  task automatic check_latency(input int unsigned port, input int unsigned index);
    logic [8:0] id;
    int unsigned burst_number;
    realtime returned_at;
    realtime sent_at;
    realtime period;
    real least;
    real margin;

    id = (port == 0) ? u_board0.log_id[index % 1024] : u_board1.log_id[index % 1024];
    burst_number = (port == 0) ? u_board0.log_burst_number[index % 1024] : u_board1.log_burst_number[index % 1024];
    returned_at = (port == 0) ? u_board0.log_time[index % 1024] : u_board1.log_time[index % 1024];
    phy_last_word(id[8:7], burst_number, sent_at, period);
    if (burst_number >= phy_bursts_placed(id[8:7]) || sent_at <= 0.0 || sent_at > returned_at) begin
      fail($sformatf("bench: id %03h returned on port %0d with no launch of its burst %0d on record", id, port,
                     burst_number));
      return;
    end

    // whole picoseconds, so that an edge that meets the write exactly gives 0
    least = real'(WRITE_RCK_EDGES) * period + real'(PORT_CORE_EDGES) * core_period_least;
    margin = $floor((returned_at - sent_at - least) * 1000.0 + 0.5) / 1000.0;
    latency_returns++;
    if (margin < latency_margin_least)
      latency_margin_least = margin;
    if (margin < 0.0)
      fail($sformatf("id %03h on port %0d came %0.3f ns after its last word left the PHY at %0.3f ns, under %0.3f ns",
                     id, port, returned_at - sent_at, sent_at, least));
  endtask

  // returned slots free their owners and their positions
  task automatic collect_returns();
    for (int port = 0; port < ports; port++) begin
      int unsigned count;
      count = (port == 0) ? u_board0.log_count : u_board1.log_count;
      while (log_seen[port] != count) begin
        logic [8:0] id;
        bit owns;
        id = (port == 0) ? u_board0.log_id[log_seen[port] % 1024] : u_board1.log_id[log_seen[port] % 1024];
        owns = (port == 0) ? u_board0.log_owns[log_seen[port] % 1024] : u_board1.log_owns[log_seen[port] % 1024];
        if ((port == 0) ? u_board0.log_carried_burst[log_seen[port] % 1024]
                        : u_board1.log_carried_burst[log_seen[port] % 1024])
          check_latency(port, log_seen[port]);
        if (owns) begin
          slot_owned[id[8:7]][id[6:0]] = 0;
          slot_allocated[id[8:7]][id[6:0]] = 0;
        end
        if (positions_used[port] > 0)
          positions_used[port]--;
        log_seen[port]++;
      end
    end
  endtask

  // tag lanes: handshake on the edge, new lanes driven 100 ps after it
  always @(posedge core_clk) begin
    core_cycles++;
    for (int port = 0; port < ports; port++)
      if (core_rst_n && tag_ready[port] === 1'b1)
        for (int lane = 0; lane < tag_lanes; lane++)
          if (tag_valid[port][lane]) begin
            accept(port, pending[port][pending_head[port] % 256]);
            pending_head[port]++;
          end

    #0.1;
    collect_returns();
    drive_tags();
  end

  // lanes stop at the first request for a pc that the controller holds back
  task automatic drive_tags();
    for (int port = 0; port < ports; port++) begin
      logic [1:0] valid;
      valid = 2'b00;
      for (int lane = 0; lane < tag_lanes; lane++) begin
        if (tags_enabled && pending_count(port) > lane && (lane == 0 || valid[0])
            && !tag_hold[pending[port][(pending_head[port] + lane) % 256].pc]) begin
          request_t request;
          request = pending[port][(pending_head[port] + lane) % 256];
          valid[lane] = 1;
          tag_pc[port][2*lane +: 2] = 2'(request.pc);
          tag_slot[port][7*lane +: 7] = 7'(request.slot);
          tag_pos[port][6*lane +: 6] = 6'(request.pos);
        end else begin
          tag_pc[port][2*lane +: 2] = 2'($urandom);
          tag_slot[port][7*lane +: 7] = 7'($urandom);
          tag_pos[port][6*lane +: 6] = 6'($urandom);
        end
      end
      tag_valid[port] = valid;
    end
  endtask

  // nothing is offered while the core side is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low_edges++;
      if (reset_low_edges >= 2) begin
        if (tag_ready[0] !== 1'b0 || tag_ready[1] !== 1'b0)
          fail("tag_ready high during core reset");
        if (rd_valid[0] !== 2'b00 || rd_valid[1] !== 2'b00)
          fail("read port valid during core reset");
        if (cfg_ack !== 1'b0)
          fail("cfg_ack high during core reset");
        if (irq !== 1'b0)
          fail("irq high during core reset");
      end
    end else
      reset_low_edges = 0;
  end

  // tag_ready is high again within two cycles after a core reset ends inside the top
  int unsigned release_edges;
  always @(posedge core_clk) begin
    if (!core_rst_n)
      release_edges = 0;
    else if (release_edges < 10) begin
      release_edges++;
      if (release_edges == 6 && (tag_ready[0] !== 1'b1 || tag_ready[1] !== 1'b1))
        fail($sformatf("tag_ready %b%b six cycles after the core reset pin rose", tag_ready[1], tag_ready[0]));
    end
  end

  // traffic sources

  // one traffic source and one ready pattern per port, set up by the runs
  bit traffic_active [2];
  int traffic_pattern [2];
  logic [3:0] traffic_pcs [2];
  realtime traffic_stop [2];
  real traffic_lead [2];
  bit traffic_shuffle [2];
  realtime ready_stop [2];

  task automatic send_traffic(input int unsigned port, input int pattern, input logic [3:0] pcs,
                              input realtime stop_time, input real lead, input bit shuffle, input bit use_credit);
    traffic_pattern[port] = pattern;
    traffic_pcs[port] = pcs;
    traffic_stop[port] = stop_time;
    traffic_lead[port] = lead;
    traffic_shuffle[port] = shuffle;
    traffic_active[port] = 1;
    wait (!traffic_active[port]);
  endtask

  for (genvar port = 0; port < 2; port++) begin : source
    int unsigned turn;
    always begin
      wait (traffic_active[port]);
      turn = 0;
      while ($realtime < traffic_stop[port] && !stop_traffic) begin
        @(posedge core_clk);
        #0.05;
        if (stop_traffic)
          break;
        for (int k = 0; k < 2; k++) begin
          int unsigned pc;
          bit made;
          if (pending_count(port) >= 4 || positions_used[port] >= 64)
            break;
          pc = 0;
          if (traffic_pattern[port] == PATTERN_ALTERNATE) begin
            int unsigned seen;
            seen = 0;
            for (int i = 0; i < 4; i++)
              if (traffic_pcs[port][i]) begin
                if (seen == turn % $countones(traffic_pcs[port]))
                  pc = i;
                seen++;
              end
          end else begin
            do
              pc = $urandom % 4;
            while (!traffic_pcs[port][pc]);
          end
          if (hold_pc[pc] || credit[pc] == 0)
            break;
          new_request(port, pc, traffic_lead[port], traffic_shuffle[port], made);
          if (!made)
            break;
          credit[pc]--;
          turn++;
        end
      end
      traffic_active[port] = 0;
    end

    always begin
      wait ($realtime < ready_stop[port]);
      while ($realtime < ready_stop[port]) begin
        int lengths [4];
        lengths = '{1, 2, 3, 10};
        repeat (1 + $urandom % 20) @(posedge core_clk);
        #0.2;
        rd_ready[port] = 0;
        repeat (lengths[$urandom % 4]) @(posedge core_clk);
        #0.2;
        rd_ready[port] = 1;
      end
      rd_ready[port] = 1;
    end
  end

  task automatic ready_pattern(input int unsigned port, input realtime stop_time);
    ready_stop[port] = stop_time;
    if (stop_time > $realtime)
      #(stop_time - $realtime);
    while (rd_ready[port] !== 1'b1)
      @(posedge core_clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic wait_phy_idle(input logic [3:0] pcs);
    bit busy;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int pc = 0; pc < pseudo_channels; pc++)
        if (pcs[pc] && !phy_idle(pc))
          busy = 1;
    end while (busy);
    repeat (4) @(posedge core_clk);
  endtask

  // every accepted tag must come back
  task automatic drain(input real limit_ns);
    realtime start;
    start = $realtime;
    while ((pending_count(0) != 0 || pending_count(1) != 0 || board_outstanding(0) != 0
            || board_outstanding(1) != 0) && $realtime - start < limit_ns)
      @(posedge core_clk);
    if (pending_count(0) != 0 || pending_count(1) != 0)
      fail($sformatf("tags not accepted: %0d on port 0, %0d on port 1", pending_count(0), pending_count(1)));
    for (int pos = 0; pos < positions; pos++) begin
      if (u_board0.expect_valid[pos])
        fail($sformatf("port 0 position %0d (id %03h) never returned", pos, u_board0.expect_id[pos]));
      if (u_board1.expect_valid[pos])
        fail($sformatf("port 1 position %0d (id %03h) never returned", pos, u_board1.expect_id[pos]));
    end
    repeat (4) @(posedge core_clk);
  endtask

  // expected reading of a 16-bit counter after count events
  function automatic logic [31:0] counted(int unsigned count);
    return (count > 32'h0000ffff) ? 32'h0000ffff : count;
  endfunction

  // counters and interrupt bits against what the run caused
  task automatic check_registers(input logic [7:0] irq_ignore, input bit [3:0] dropped_ignore,
                                 input bit [3:0] counters_ignore);
    logic [31:0] status;
    for (int pc = 0; pc < pseudo_channels; pc++)
      for (int which = 0; which < counters; which++)
        if ((which != CNT_DROPPED || !dropped_ignore[pc]) && !counters_ignore[pc])
          expect_reg(counter_address(pc, which), 32'hffffffff, counted(expect_count[pc][which]),
                     $sformatf("counter %0d of pseudo-channel %0d", which, pc));
    expect_reg(CNT_TAG_ERRORS, 32'hffffffff, counted(expect_tag_errors), "CNT_TAG_ERRORS");
    read_reg(IRQ_STATUS, status);
    if ((status[7:0] & ~irq_ignore) !== (expect_irq & ~irq_ignore) || status[31:8] !== 24'h0)
      fail($sformatf("IRQ_STATUS %08h, expected %02h (bits %02h not judged)", status, expect_irq, irq_ignore));
    repeat (4) @(posedge core_clk);
    if (irq !== (status[7:0] != 8'h00))
      fail($sformatf("irq is %b with IRQ_STATUS %02h and every interrupt enabled", irq, status[7:0]));
  endtask

  task automatic clear_registers();
    for (int pc = 0; pc < pseudo_channels; pc++)
      for (int which = 0; which < counters; which++) begin
        write_reg(counter_address(pc, which), $urandom);
        expect_count[pc][which] = 0;
      end
    write_reg(CNT_TAG_ERRORS, 32'h0);
    expect_tag_errors = 0;
    write_reg(IRQ_STATUS, 32'hffffffff);
    expect_irq = 8'h00;
  endtask

  // resets and the start of every run
  task automatic reset_bench_state();
    for (int port = 0; port < 2; port++) begin
      pending_head[port] = 0;
      pending_tail[port] = 0;
      next_pos[port] = 0;
      positions_used[port] = 0;
    end
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      for (int slot = 0; slot < 128; slot++) begin
        slot_allocated[pc][slot] = 0;
        slot_owned[pc][slot] = 0;
      end
      blocked_model[pc] = 1;
      seen_blocked[pc] = 1;
      tag_hold[pc] = 0;
      for (int which = 0; which < 4; which++)
        expect_count[pc][which] = 0;
    end
    expect_tag_errors = 0;
    expect_irq = 8'h00;
    u_board0.clear();
    u_board1.clear();
  endtask

  task automatic startup();
    logic [31:0] info;
    core_rst_n = 0;
    rck0_rst_n = 0;
    rck1_rst_n = 0;
    rck2_rst_n = 0;
    rck3_rst_n = 0;
    #8.31;
    rck2_rst_n = 1;
    #0.77;
    rck0_rst_n = 1;
    #1.13;
    rck3_rst_n = 1;
    #0.41;
    rck1_rst_n = 1;
    #2.09;
    core_rst_n = 1;
    repeat (3) @(posedge core_clk);
    read_reg(INFO, info);
    if (info[15:8] !== 8'h01 || info[4:0] < 5'd4 || info[4:0] > 5'd16 || info[31:16] !== 16'h0 || info[7:5] !== 3'h0)
      fail($sformatf("INFO reads %08h", info));
    deskew_ui = (info[4:0] >= 5'd4 && info[4:0] <= 5'd16) ? int'(info[4:0]) : 8;
    write_reg(IRQ_ENABLE, 32'h000000ff);
    tags_enabled = 1;
  endtask

  // model vectors: settings, PHY words and the bursts that must come out
  task automatic run_vectors(input string name, input int unsigned pc);
    logic [31:0] settings [43];
    logic [343:0] words [4096];
    logic [263:0] bursts [1024];
    int word_count;
    int burst_count;
    int valid_count;
    int unsigned parity_count;
    int unsigned corrected_count;
    int unsigned uncorrectable_count;
    int unsigned issued;
    int unsigned accepted_start;
    logic [31:0] value;

    for (int i = 0; i < 43; i++)
      settings[i] = 32'hdeadbeef;
    for (int i = 0; i < 4096; i++)
      words[i] = {1'b1, 343'h0};
    for (int i = 0; i < 1024; i++)
      bursts[i] = {1'b1, 263'h0};
    $readmemh({"tests/cases/vectors/", name, "_settings.hex"}, settings);
    $readmemh({"tests/cases/vectors/", name, "_words.hex"}, words);
    $readmemh({"tests/cases/vectors/", name, "_bursts.hex"}, bursts);

    word_count = 0;
    valid_count = 0;
    while (word_count < 4096 && words[word_count][343] == 1'b0) begin
      if (words[word_count][336])
        valid_count++;
      word_count++;
    end
    burst_count = 0;
    while (burst_count < 1024 && bursts[burst_count][263] == 1'b0)
      burst_count++;
    if (settings[42] === 32'hdeadbeef || word_count == 0 || burst_count == 0 || valid_count != burst_count) begin
      fail($sformatf("vectors %s: %0d words with %0d valid, %0d bursts, settings %s",
                     name, word_count, valid_count, burst_count,
                     settings[42] === 32'hdeadbeef ? "missing" : "read"));
      return;
    end
    $display("vectors %s: %0d words, %0d bursts on pseudo-channel %0d", name, word_count, burst_count, pc);

    // settings through the register port, as the model's registers
    for (int l = 0; l < 42; l++)
      lane_slip[pc][l] = settings[l] % deskew_ui;
    lane_dbi[pc] = settings[42][0];
    lane_repair[pc] = settings[42][8];
    lane_repair_lane[pc] = settings[42][21:16];
    write_lanes(pc);
    for (int n = 0; n < slip_registers; n++) begin
      value = '0;
      for (int i = 0; i < 8; i++)
        if (8 * n + i < 42)
          value[4*i +: 4] = 4'(settings[8*n + i]);
      expect_reg(slip_address(pc, n), slip_mask(), value, "slip register read back");
    end
    expect_reg(lane_ctrl_address(pc), 32'hffffffff, settings[42] & 32'h003f0101, "LANE_CTRL read back");
    repeat (40) @(posedge core_clk);

    // tags first, alternating ports, in burst order
    parity_count = 0;
    corrected_count = 0;
    uncorrectable_count = 0;
    accepted_start = accepted_count[pc];
    fork
      begin
        issued = 0;
        while (issued < burst_count) begin
          int unsigned port;
          int slot;
          request_t request;
          @(posedge core_clk);
          #0.05;
          // the two ports are taken in port order within a cycle, so a tag waits until
          // the tag before it has been accepted, which keeps the burst order
          port = issued % 2;
          if (pending_count(0) != 0 || pending_count(1) != 0 || positions_used[port] >= 64)
            continue;
          take_slot(pc, slot);
          if (slot < 0)
            continue;
          request.pc = pc;
          request.slot = slot;
          request.pos = take_position(port);
          request.data = bursts[issued][255:0];
          request.lanes = '0;
          request.flags = bursts[issued][259:256];
          request.mode = bursts[issued][256] ? POISON_DATA : CLEAN;
          request.lead_ps = 0;
          request.deliver = 0;
          push_request(port, request);
          parity_count += bursts[issued][259];
          corrected_count += bursts[issued][257];
          uncorrectable_count += bursts[issued][258];
          issued++;
        end
      end
      begin
        // a word goes out only after the tags of its burst group were accepted, and a
        // pause can only come before an idle word, which keeps the slip history intact
        int burst_index;
        burst_index = 0;
        for (int w = 0; w < word_count; w++) begin
          if (!words[w][336] || w == 0) begin
            int group;
            group = 0;
            for (int k = words[w][336] ? w : w + 1; k < word_count && words[k][336]; k++)
              group++;
            while (accepted_count[pc] - accepted_start < burst_index + group)
              wait_rck(pc);
          end
          if (words[w][336])
            burst_index++;
          while (phy_raw_queued(pc) >= 2)
            wait_rck(pc);
          phy_push_raw(pc, words[w][336:0]);
        end
      end
    join

    drain(2000.0);
    expect_count[pc][CNT_PARITY] += parity_count;
    expect_count[pc][CNT_CORRECTED] += corrected_count;
    expect_count[pc][CNT_UNCORRECTABLE] += uncorrectable_count;
    if (parity_count != 0)
      expect_irq |= IRQ_PARITY;
    if (corrected_count != 0)
      expect_irq |= IRQ_CORRECTED;
    if (uncorrectable_count != 0)
      expect_irq |= IRQ_UNCORRECTABLE;
    check_registers(8'h00, 4'h0, 4'h0);
    clear_registers();
  endtask


  // runs

  realtime window_start;
  realtime window_end;
  int unsigned window_first;
  int unsigned window_last;

  task automatic measure_window(input realtime from_time, input realtime to_time);
    if (from_time > $realtime)
      wait_ns(from_time - $realtime);
    window_start = $realtime;
    window_first = board_returned(0) + board_returned(1);
    if (to_time > $realtime)
      wait_ns(to_time - $realtime);
    window_end = $realtime;
    window_last = board_returned(0) + board_returned(1);
  endtask

  task automatic print_rate();
    real gbps;
    gbps = real'(window_last - window_first) * 256.0 / (window_end - window_start);
    $display("returned %0d slots in %0.1f ns", window_last - window_first, window_end - window_start);
    $display("FIGURE return_gbps %0.1f", gbps);
  endtask

  task automatic run_sustained(input real lead);
    realtime start;
    startup();
    resume(4'hf);
    clear_registers();
    start = $realtime;
    fork
      send_traffic(0, PATTERN_ALTERNATE, 4'b0011, start + 3000.0, lead, 0, 1);
      send_traffic(1, PATTERN_ALTERNATE, 4'b1100, start + 3000.0, lead, 0, 1);
      measure_window(start + 500.0, start + 2900.0);
    join
    drain(1000.0);
    print_rate();
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  // Write-slot FIFO fill. The bench counts a FIFO's entries from the tag handshakes, exactly
  // until the first of its bursts leaves the PHY and as a lower bound after that (a word takes
  // several ns to reach the top). tagP_ready must be high exactly when every FIFO has room for
  // four more, and low whenever the lower bound leaves less.
  localparam real FILL_LEAD_NS = 20.0;

  bit fill_check;
  int unsigned fill_pc;
  int unsigned fill_tags;
  int unsigned fill_launched;
  int fill_most;
  int unsigned fill_full_cycles;

  always @(posedge core_clk) begin
    if (fill_check && core_rst_n) begin
      int held;
      bit exact;
      exact = phy_launched(fill_pc) == fill_launched;
      held = int'(fill_tags) - int'(phy_launched(fill_pc) - fill_launched);
      if (held > fill_most)
        fill_most = held;
      if (exact && fill_tags > 28)
        fill_full_cycles++;
      for (int port = 0; port < 2; port++) begin
        if (exact && tag_ready[port] !== (fill_tags <= 28))
          fail($sformatf("tag%0d_ready %b with %0d entries in write-slot FIFO %0d", port, tag_ready[port],
                         fill_tags, fill_pc));
        else if (!exact && held > 28 && tag_ready[port] !== 1'b0)
          fail($sformatf("tag%0d_ready %b with at least %0d entries in write-slot FIFO %0d", port,
                         tag_ready[port], held, fill_pc));
      end
      for (int port = 0; port < 2; port++)
        for (int lane = 0; lane < 2; lane++)
          if (tag_ready[port] === 1'b1 && tag_valid[port][lane]) begin
            if (tag_pc[port][2*lane +: 2] !== 2'(fill_pc))
              fail("bench: a tag of another pseudo-channel during a FIFO fill");
            fill_tags++;
          end
    end
  end

  // Tags for pc offered by a schedule of tags per cycle, port 0 taking the first two of a
  // cycle. The bursts wait FILL_LEAD_NS in the PHY model, beyond the lead rule, which costs
  // only rate. Every return is checked by the scoreboards.
  task automatic fill_episode(input int unsigned pc, input int schedule [10], input int unsigned length,
                              input int most);
    fill_pc = pc;
    fill_tags = 0;
    fill_launched = phy_launched(pc);
    fill_most = 0;
    fill_full_cycles = 0;
    wait_position(0, 24);
    wait_position(1, 24);
    @(posedge core_clk);
    #0.05;
    fill_check = 1;
    for (int cycle = 0; cycle < length; cycle++) begin
      for (int k = 0; k < schedule[cycle]; k++) begin
        int unsigned port;
        int slot;
        port = (k < 2) ? 0 : 1;
        take_slot(pc, slot);
        push_request(port, make_request(pc, slot, take_position(port), random_data(), FILL_LEAD_NS,
                                        '0, '0, '0));
      end
      @(posedge core_clk);
      #0.05;
    end
    drain(1000.0);
    fill_check = 0;
    $display("write-slot FIFO %0d: %0d entries at most, %0d cycles above 28 before the first burst left the PHY",
             pc, fill_most, fill_full_cycles);
    if (fill_most != most || fill_full_cycles < 5)
      fail($sformatf("bench: write-slot FIFO %0d held %0d entries at most, for %0d cycles, expected %0d",
                     pc, fill_most, fill_full_cycles, most));
  endtask

  // Each FIFO to its 32 entries from 28 by four tags in one cycle, reaching 28 on different
  // paths, with a 33rd tag waiting on port 0 until four bursts have left. Then FIFO 2 to 29 by
  // one tag after 28, with four more waiting.
  task automatic run_lead();
    int fill_pc_of [5] = '{0, 1, 2, 3, 2};
    int schedules [5][10] = '{'{4, 4, 4, 4, 4, 4, 4, 4, 1, 0},
                              '{3, 4, 4, 4, 4, 4, 4, 1, 4, 1},
                              '{1, 3, 4, 4, 4, 4, 4, 4, 4, 1},
                              '{2, 4, 4, 4, 4, 4, 4, 2, 4, 1},
                              '{4, 4, 4, 4, 4, 4, 4, 1, 4, 0}};
    int most [5] = '{32, 32, 32, 32, 29};
    run_sustained(LEAD_BEYOND_NS);
    for (int n = 0; n < fill_episodes; n++)
      fill_episode(fill_pc_of[n], schedules[n], fill_cycles, most[n]);
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  task automatic run_backpressure();
    realtime start;
    startup();
    resume(4'hf);
    clear_registers();
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b1111, start + 2000.0, LEAD_RULE_NS * (0.2 + 0.8 * real'($urandom % 100) / 100.0), 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1111, start + 2000.0, LEAD_RULE_NS * (0.2 + 0.8 * real'($urandom % 100) / 100.0), 1, 1);
      ready_pattern(0, start + 2000.0);
      ready_pattern(1, start + 2000.0);
      measure_window(start + 300.0, start + 1900.0);
    join
    drain(1000.0);
    print_rate();
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  task automatic run_deskew();
    realtime start;
    startup();
    resume(4'hf);
    clear_registers();
    run_vectors("deskew", 1);
    run_vectors("plain", 3);

    // random slip, repair and DBI on every pseudo-channel, with repair on in the first six
    // rounds (lanes 0, 4, 20, 31, 32 and 37 on every pc)
    for (int round = 0; round < 7; round++) begin
      int repair_sweep [6] = '{0, 20, 37, 4, 31, 32};
      wait_phy_idle(4'hf);
      for (int pc = 0; pc < pseudo_channels; pc++) begin
        random_lanes(pc);
        if (round < 6) begin
          lane_repair[pc] = 1;
          lane_repair_lane[pc] = repair_sweep[(round + pc) % 6];
        end
        write_lanes(pc);
      end
      repeat (40) @(posedge core_clk);
      start = $realtime;
      fork
        send_traffic(0, PATTERN_RANDOM, 4'b1111, start + ((round < 6) ? 300.0 : 500.0), LEAD_RULE_NS, 1, 1);
        send_traffic(1, PATTERN_RANDOM, 4'b1111, start + ((round < 6) ? 300.0 : 500.0), LEAD_RULE_NS, 1, 1);
      join
      drain(1000.0);
    end

    // Every value of the repair lane field, value 4n + pc in step n, with two reads per pc after
    // each. Lane j is shifted when j >= r, which ignores the bits of r below the lowest zero of j
    // (j >= r and j >= r ^ 1 agree for every odd j). Any other bit of r, flipped in the compare
    // of lane j, steers that lane the wrong way for some value here, and its reads then fail
    // parity or ECC.
    for (int step = 0; step < 16; step++) begin
      for (int pc = 0; pc < pseudo_channels; pc++) begin
        lane_dbi[pc] = $urandom;
        lane_repair[pc] = 1;
        lane_repair_lane[pc] = 4 * step + pc;
        write_reg(lane_ctrl_address(pc), {10'h0, 6'(lane_repair_lane[pc]), 7'h0, 1'b1, 7'h0, lane_dbi[pc]});
        phy_apply_lanes(pc);
      end
      wait_ns(20.0);
      for (int pc = 0; pc < pseudo_channels; pc++)
        for (int port = 0; port < ports; port++) begin
          bit made;
          new_request(port, pc, LEAD_RULE_NS, 0, made);
        end
      drain(1000.0);
    end

    // a second LANE_CTRL write while the transfer of the first may still be pending, at a
    // growing distance: the last value must be the one in force
    for (int trial = 0; trial < 16; trial++) begin
      int unsigned pc;
      logic [31:0] first;
      pc = trial % 4;
      wait_phy_idle(4'hf);
      lane_dbi[pc] = $urandom;
      lane_repair[pc] = trial % 2;
      lane_repair_lane[pc] = $urandom % 41;
      first = {10'h0, 6'(($urandom % 20) + 21), 7'h0, ~lane_repair[pc], 7'h0, ~lane_dbi[pc]};
      write_reg(lane_ctrl_address(pc), first);
      repeat (trial) @(posedge core_clk);
      write_reg(lane_ctrl_address(pc), {10'h0, 6'(lane_repair_lane[pc]), 7'h0, lane_repair[pc], 7'h0, lane_dbi[pc]});
      phy_apply_lanes(pc);
      for (int i = 0; i < 3; i++) begin
        bit made;
        new_request(i % 2, pc, LEAD_RULE_NS, 0, made);
      end
      drain(1000.0);
    end
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  task automatic run_ecc();
    realtime start;
    startup();
    resume(4'hf);
    clear_registers();
    run_vectors("ecc", 2);

    // own errors on every pseudo-channel, predicted by the reference decode
    wait_phy_idle(4'hf);
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      default_lanes(pc);
      lane_dbi[pc] = (pc != 1);
      write_lanes(pc);
      count_flags[pc] = 1;
    end
    repeat (40) @(posedge core_clk);
    start = $realtime;
    while ($realtime < start + 700.0) begin
      for (int port = 0; port < 2; port++) begin
        int unsigned pc;
        int slot;
        int unsigned code;
        logic [255:0] data_errors;
        logic [31:0] check_errors;
        logic [327:0] flips;
        request_t request;
        if (pending_count(port) >= 3 || positions_used[port] >= 64)
          continue;
        pc = $urandom % 4;
        take_slot(pc, slot);
        if (slot < 0)
          continue;
        data_errors = '0;
        check_errors = '0;
        flips = '0;
        code = $urandom % 4;
        case ($urandom % 10)
          0: data_errors[$urandom % 256] = 1;
          1: check_errors[$urandom % 32] = 1;
          2: begin
            data_errors[64*code + $urandom % 64] = 1;
            data_errors[64*code + $urandom % 64] ^= 1;
          end
          3: begin
            data_errors[64*code + $urandom % 64] ^= 1;
            data_errors[64*code + $urandom % 64] ^= 1;
            data_errors[64*code + $urandom % 64] ^= 1;
          end
          4: flips[8*($urandom % 32) + $urandom % 8] = 1;
          5: flips[8*PARITY_LANE + $urandom % 8] = 1;
          6: flips[8*(DBI_LANE + $urandom % 4) + $urandom % 8] = 1;
          7: flips[8*(ECC_LANE + $urandom % 4) + $urandom % 8] = 1;
          default: ;
        endcase
        request = make_request(pc, slot, take_position(port), random_data(), LEAD_RULE_NS,
                               data_errors, check_errors, flips);
        push_request(port, request);
      end
      @(posedge core_clk);
      #0.05;
    end

    // Every data bit and check bit of every code in error once on every pc. Burst k of a pc
    // carries one error in each code, at data bit k, or check bit k - 64 from k = 64 on.
    for (int n = 0; n < 288; ) begin
      for (int port = 0; port < 2 && n < 288; port++) begin
        int unsigned pc;
        int slot;
        logic [255:0] data_errors;
        logic [31:0] check_errors;
        request_t request;
        if (pending_count(port) >= 3 || positions_used[port] >= 64)
          continue;
        pc = n % 4;
        take_slot(pc, slot);
        if (slot < 0)
          continue;
        data_errors = '0;
        check_errors = '0;
        for (int c = 0; c < 4; c++)
          if (n / 4 < 64)
            data_errors[64 * c + n / 4] = 1;
          else
            check_errors[8 * c + n / 4 - 64] = 1;
        request = make_request(pc, slot, take_position(port), random_data(), LEAD_RULE_NS,
                               data_errors, check_errors, '0);
        push_request(port, request);
        n++;
      end
      @(posedge core_clk);
      #0.05;
    end
    drain(1000.0);
    check_registers(8'h00, 4'h0, 4'h0);
    clear_registers();
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  // Outstanding requests of a pseudo-channel at an rck reset. A word launched before the cut
  // may still be inside the partition and come out. A word launched after the reset took
  // hold is dropped at capture, so its position must return poisoned.
  function automatic int outcome_at_reset(int unsigned pc, int unsigned burst_number, realtime cut,
                                          realtime asserted);
    if (burst_number >= phy_bursts_placed(pc) || phy_launch_time(pc, burst_number) > asserted + 1.0)
      return POISON;
    if (phy_launch_time(pc, burst_number) >= cut)
      return EITHER;
    return -1;
  endfunction

  task automatic relax_outstanding(input int unsigned pc, input realtime cut, input realtime asserted);
    int outcome;
    for (int pos = 0; pos < positions; pos++) begin
      if (u_board0.expect_valid[pos] && u_board0.expect_id[pos][8:7] == 2'(pc)
          && u_board0.expect_mode[pos] != POISON) begin
        outcome = outcome_at_reset(pc, u_board0.expect_burst_number[pos], cut, asserted);
        if (outcome >= 0)
          u_board0.relax(pos, outcome);
      end
      if (u_board1.expect_valid[pos] && u_board1.expect_id[pos][8:7] == 2'(pc)
          && u_board1.expect_mode[pos] != POISON) begin
        outcome = outcome_at_reset(pc, u_board1.expect_burst_number[pos], cut, asserted);
        if (outcome >= 0)
          u_board1.relax(pos, outcome);
      end
    end
  endtask

  task automatic set_rck_reset(input int unsigned pc, input logic value);
    case (pc)
      0: rck0_rst_n = value;
      1: rck1_rst_n = value;
      2: rck2_rst_n = value;
      default: rck3_rst_n = value;
    endcase
  endtask

  task automatic rck_pulse(input int unsigned pc, input int unsigned cycles);
    #0.37;
    set_rck_reset(pc, 0);
    blocked_model[pc] = 1;
    repeat (cycles) wait_rck(pc);
    #0.29;
    set_rck_reset(pc, 1);
  endtask

  // every read issued to these pcs has delivered its word at the PHY pins
  task automatic wait_words_launched(input logic [3:0] pcs);
    bit busy;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int pc = 0; pc < pseudo_channels; pc++)
        if (pcs[pc] && !phy_idle(pc))
          busy = 1;
    end while (busy);
  endtask

  // controller: poll PC_EVENT until the pc shows up, then hold its tags and clear the bit
  task automatic wait_event(input int unsigned pc);
    logic [31:0] events;
    events = '0;
    for (int poll = 0; poll < 100 && events[pc] !== 1'b1; poll++)
      read_reg(PC_EVENT, events);
    if (events[pc] !== 1'b1 || events[31:4] !== 28'h0)
      fail($sformatf("PC_EVENT %08h, expected bit %0d set after pseudo-channel %0d was blocked", events, pc, pc));
    seen_blocked[pc] = 1;
    tag_hold[pc] = 1;
    hold_pc[pc] = 1;
    drive_tags();
    write_reg(PC_EVENT, 32'(1 << pc));
  endtask

  // Controller answer to a block event whose PC_EVENT bit it has cleared: a pc found clear
  // was resumed after the event, otherwise drain, resume, then poll PC_STATUS for the clear
  // and PC_EVENT for a new event, which needs a new drain and resume. A re-block can be put
  // after the clear (the controller has not looked yet) or inside the quiet time.
  task automatic recover(input int unsigned pc, input int disturbance);
    logic [31:0] status;
    logic [31:0] events;
    int unsigned rounds;
    bit clear;
    bit answered;

    clear = 0;
    answered = 1;
    rounds = 0;
    events = '0;
    read_reg(PC_STATUS, status);
    if (status[pc] === 1'b0)
      fail($sformatf("PC_STATUS %08h, pseudo-channel %0d clear after its block event without a resume", status, pc));
    while (!clear && answered && rounds < 4) begin
      rounds++;
      wait_words_launched(4'(1 << pc));
      write_reg(PC_RESUME, 32'(1 << pc));

      if (rounds == 1 && disturbance == RESUME_REBLOCK_AFTER_CLEAR) begin
        // the bench looks, the controller does not
        wait_ns(100.0);
        read_reg(PC_STATUS, status);
        if (status[pc] !== 1'b0)
          fail($sformatf("PC_STATUS %08h 100 ns after the resume, expected pc %0d clear", status, pc));
        $display("rck%0d reset at %0.3f ns, after the clear and before the controller polls", pc, $realtime);
        rck_pulse(pc, 3);
      end
      if (rounds == 1 && disturbance == RESUME_REBLOCK_WHILE_ARMED) begin
        repeat (6) @(posedge core_clk);
        $display("rck%0d reset at %0.3f ns, inside the quiet time of a resume", pc, $realtime);
        rck_pulse(pc, 3);
        wait_ns(150.0);
        read_reg(PC_STATUS, status);
        if (status[pc] !== 1'b1 || status[4 + pc] !== 1'b1)
          fail($sformatf("PC_STATUS %08h after an rck reset in the quiet time, expected pc %0d still blocked",
                         status, pc));
      end

      answered = 0;
      for (int poll = 0; poll < 60; poll++) begin
        read_reg(PC_STATUS, status);
        if (status[pc] === 1'b0 && status[4 + pc] === 1'b1) begin
          clear = 1;
          break;
        end
        read_reg(PC_EVENT, events);
        if (events[pc] === 1'b1) begin
          write_reg(PC_EVENT, 32'(1 << pc));
          answered = 1;
          break;
        end
      end
    end

    if (!clear)
      fail($sformatf("pseudo-channel %0d not clear after %0d resume rounds, PC_STATUS %08h, PC_EVENT %08h",
                     pc, rounds, status, events));
    else if (disturbance != RESUME_QUIET && rounds < 2)
      fail($sformatf("pseudo-channel %0d blocked again after its resume without a new PC_EVENT", pc));
    blocked_model[pc] = 0;
    seen_blocked[pc] = 0;
    tag_hold[pc] = 0;
    hold_pc[pc] = 0;
    drive_tags();
    expect_irq |= IRQ_PC_BLOCKED;
  endtask

  // words that reached the top while their pc was blocked, for the CNT_DROPPED checks
  int unsigned dropped_at_least [4];

  // One rck reset in mid-traffic. Two settings writes land while it is held, the PHY launches
  // a word in the first rck cycle after release, and the controller answers the event.
  // Reads tagged before the reset and before the controller looked still deliver their
  // words, some of them after the partition is live again, and all must be dropped.
  task automatic rck_reset_episode(input int unsigned pc, input int unsigned cycles, input int disturbance);
    logic [31:0] status;
    int unsigned launched_before;
    int unsigned placed_at_reset;
    int unsigned tagged_at_reset;
    int unsigned issued_when_seen;
    int unsigned after_release;
    int unsigned reached_top;
    realtime asserted;
    realtime released;

    #0.37;
    asserted = $realtime;
    set_rck_reset(pc, 0);
    blocked_model[pc] = 1;
    relax_outstanding(pc, asserted - 30.0, asserted);
    launched_before = phy_launched(pc);
    placed_at_reset = phy_bursts_placed(pc);
    tagged_at_reset = burst_sequence[pc];
    $display("rck%0d reset asserted at %0.3f ns for %0d cycles", pc, asserted, cycles);

    fork
      begin
        wait_event(pc);
        issued_when_seen = burst_sequence[pc];
      end
      begin
        if (cycles >= 20) begin
          repeat (10) wait_rck(pc);
          read_reg(PC_STATUS, status);
          if (status[pc] !== 1'b1 || status[4 + pc] !== 1'b0)
            fail($sformatf("PC_STATUS %08h during the reset of rck%0d", status, pc));
          for (int l = 0; l < 42; l++)
            lane_slip[pc][l] = $urandom % deskew_ui;
          write_reg(slip_address(pc, 0), $urandom);
          write_lanes(pc);
        end
        while ($realtime < asserted + real'(cycles))
          wait_rck(pc);
        #0.29;
        phy_push_raw(pc, {1'b1, random_word()});
        set_rck_reset(pc, 1);
        released = $realtime;
      end
    join

    recover(pc, disturbance);
    if (cycles >= 20)
      expect_reg(slip_address(pc, 0), slip_mask(), {lane_slip[pc][7][3:0], lane_slip[pc][6][3:0],
                 lane_slip[pc][5][3:0], lane_slip[pc][4][3:0], lane_slip[pc][3][3:0],
                 lane_slip[pc][2][3:0], lane_slip[pc][1][3:0], lane_slip[pc][0][3:0]},
                 "slip register after rck reset");
    if (phy_launched(pc) - launched_before < 1)
      fail("bench: no word launched after the reset");

    // The partition is live again well within 16 ns of the release, so these words reached
    // the top while the pc was blocked
    after_release = 0;
    reached_top = 0;
    for (int unsigned n = placed_at_reset; n < issued_when_seen; n++) begin
      if (n < tagged_at_reset && phy_launch_time(pc, n) > released)
        after_release++;
      if (phy_launch_time(pc, n) > released + 16.0)
        reached_top++;
    end
    dropped_at_least[pc] += reached_top;
    $display("rck%0d reset: %0d reads in the DRAM, %0d more tagged before the event was seen", pc,
             tagged_at_reset - placed_at_reset, issued_when_seen - tagged_at_reset);
    $display("rck%0d reset: %0d words of older reads after release, %0d words reached the top while blocked", pc,
             after_release, reached_top);
    if (disturbance == RESUME_QUIET && cycles < 20 && (after_release == 0 || reached_top == 0))
      fail("bench: no old word came after the release, or none reached the top while blocked");
  endtask

  task automatic run_rck_reset();
    realtime start;
    logic [31:0] dropped;
    logic [31:0] events;
    int unsigned launched_start [4];

    // every partition alone, with a settings write during the long resets and a re-block
    // of each kind on the inner two
    real episode_gap [8] = '{400.0, 300.0, 200.0, 200.0, 200.0, 200.0, 200.0, 200.0};
    int unsigned episode_pc [8] = '{1, 2, 1, 2, 0, 3, 3, 0};
    int unsigned episode_cycles [8] = '{30, 2, 3, 3, 30, 2, 30, 2};
    int episode_disturbance [8] = '{RESUME_QUIET, RESUME_QUIET, RESUME_REBLOCK_AFTER_CLEAR,
                                    RESUME_REBLOCK_WHILE_ARMED, RESUME_QUIET, RESUME_QUIET,
                                    RESUME_QUIET, RESUME_QUIET};
    startup();
    resume(4'hf);
    clear_registers();
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      launched_start[pc] = phy_launched(pc);
      dropped_at_least[pc] = 0;
    end
    start = $realtime;
    fork
      send_traffic(0, PATTERN_ALTERNATE, 4'b0011, start + 3800.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1100, start + 3800.0, LEAD_RULE_NS, 1, 1);
      for (int n = 0; n < rck_episodes; n++) begin
        wait_ns(episode_gap[n]);
        rck_reset_episode(episode_pc[n], episode_cycles[n], episode_disturbance[n]);
      end
    join
    drain(1000.0);
    check_registers(8'h00, 4'b1111, 4'h0);
    expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after every event was answered");
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      read_reg(counter_address(pc, CNT_DROPPED), dropped);
      if (dropped > phy_launched(pc) - launched_start[pc])
        fail($sformatf("CNT_DROPPED_%0d is %0d, more than the %0d words launched", pc, dropped,
                       phy_launched(pc) - launched_start[pc]));
      if (dropped < dropped_at_least[pc])
        fail($sformatf("CNT_DROPPED_%0d is %0d, but %0d words reached the top while it was blocked", pc, dropped,
                       dropped_at_least[pc]));
    end
  endtask

  // One core reset in mid-traffic after some settings writes. The controller resumes as soon
  // as the last word of its old reads has left the PHY. After a short reset that word is
  // still inside the partition then, and the quiet time must cover it.
  task automatic core_reset_episode(input int unsigned writes, input int unsigned reset_cycles);
    logic [31:0] status;
    logic [31:0] dropped;
    realtime asserted;
    realtime released;
    realtime resumed;
    realtime start;
    int unsigned placed_at_reset [4];
    int unsigned issued_at_reset [4];
    int unsigned dropped_after_resume [4];
    realtime resumed_at [4];

    // settings writes before the reset, which the reset must undo
    for (int i = 0; i < writes; i++) begin
      lane_dbi[0] = (i % 2 == 0);
      for (int l = 0; l < 42; l++)
        lane_slip[0][l] = (writes == 4) ? $urandom % deskew_ui : 0;
      if (writes == 4)
        write_lanes(0);
      else
        write_reg(lane_ctrl_address(0), {31'h0, lane_dbi[0]});
    end
    phy_apply_lanes(0);
    repeat (40) @(posedge core_clk);

    start = $realtime;
    fork
      send_traffic(0, PATTERN_ALTERNATE, 4'b0011, start + 400.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b0100, start + 400.0, LEAD_RULE_NS, 1, 1);
    join_none
    wait_ns(300.0);

    // After a short reset every pc gets one old read that the DRAM delivers late, spaced so
    // that each pc's word is still inside its partition when the controller resumes it
    if (reset_cycles < 5)
      for (int pc = 0; pc < pseudo_channels; pc++)
        phy_push(pc, encode_burst(random_data(), 0, '0, '0), $realtime + 40.0 + 90.0 * real'(pc));

    #0.43;
    asserted = $realtime;
    core_rst_n = 0;
    stop_traffic = 1;
    tags_enabled = 0;
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      placed_at_reset[pc] = phy_bursts_placed(pc);
      issued_at_reset[pc] = burst_sequence[pc];
    end
    $display("core reset asserted at %0.3f ns for %0d cycles after %0d settings writes", asserted,
             reset_cycles, writes);
    reset_bench_state();
    for (int pc = 0; pc < pseudo_channels; pc++)
      default_lanes(pc);
    repeat (reset_cycles) @(posedge core_clk);
    stop_traffic = 0;

    // release, and in the first cycle after it a tag, a register read and rd_ready high
    #0.61;
    core_rst_n = 1;
    released = $realtime;
    for (int pc = 0; pc < pseudo_channels; pc++)
      phy_apply_lanes(pc);
    begin
      request_t request;
      int slot;
      take_slot(3, slot);
      request = make_request(3, slot, take_position(1), random_data(), LEAD_RULE_NS, '0, '0, '0);
      request.deliver = 0;
      push_request(1, request);
    end
    tags_enabled = 1;
    rd_ready[0] = 1;
    rd_ready[1] = 1;
    read_reg(PC_STATUS, status);
    if (status[3:0] !== 4'hf)
      fail($sformatf("PC_STATUS %08h after core reset, expected every pseudo-channel blocked", status));

    // old reads still come out of the PHY, then the resume of each pc
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      wait_words_launched(4'(1 << pc));
      resumed_at[pc] = $realtime;
      resume(4'(1 << pc));
    end
    resumed = resumed_at[0];
    wait_ns(60.0);
    expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after core reset and resume");
    expect_reg(PC_STATUS, 32'h000000ff, 32'h000000f0, "PC_STATUS after core reset and resume");
    expect_reg(lane_ctrl_address(0), 32'hffffffff, 32'h0, "LANE_CTRL_0 after core reset");
    expect_reg(slip_address(0, 0), 32'hffffffff, 32'h0, "SLIP_0_0 after core reset");
    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'h0, "IRQ_ENABLE after core reset");
    write_reg(IRQ_ENABLE, 32'h000000ff);
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      expect_reg(counter_address(pc, CNT_PARITY), 32'hffffffff, 32'h0, "parity counter after core reset");
    end

    // Old words launched 14 ns after the release find the partition live and reach the top,
    // where the blocked pc drops them. Words launched before the release never get past R0.
    begin
      int unsigned reached_top;
      int unsigned inside_at_resume;
      int unsigned late_words;
      inside_at_resume = 0;
      for (int pc = 0; pc < pseudo_channels; pc++) begin
        int unsigned words_inside;
        reached_top = 0;
        late_words = 0;
        words_inside = 0;
        for (int unsigned n = placed_at_reset[pc]; n < issued_at_reset[pc]; n++) begin
          if (phy_launch_time(pc, n) > released)
            late_words++;
          if (phy_launch_time(pc, n) > released + 14.0) begin
            reached_top++;
            if (phy_launch_time(pc, n) > resumed_at[pc] - 3.0)
              words_inside++;
          end
        end
        inside_at_resume += words_inside;
        if (reset_cycles < 5 && words_inside == 0)
          fail($sformatf("bench: no old word of pseudo-channel %0d was inside the partition at its resume", pc));
        read_reg(counter_address(pc, CNT_DROPPED), dropped);
        dropped_after_resume[pc] = dropped;
        expect_count[pc][CNT_DROPPED] = dropped;
        if (dropped < reached_top || dropped > late_words)
          fail($sformatf("CNT_DROPPED_%0d is %0d after core reset, expected %0d to %0d old words", pc, dropped,
                         reached_top, late_words));
      end
      $display("core reset: resume written from %0.3f ns with %0d old words inside the partition",
               resumed, inside_at_resume);
      if (reset_cycles < 5 && inside_at_resume == 0)
        fail("bench: no old word was inside the partition when the controller resumed");
    end

    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b1111, start + 300.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1111, start + 300.0, LEAD_RULE_NS, 1, 1);
    join
    drain(1000.0);
    for (int pc = 0; pc < pseudo_channels; pc++)
      expect_reg(counter_address(pc, CNT_DROPPED), 32'hffffffff, dropped_after_resume[pc],
                 "CNT_DROPPED after the resume, with no old word left");
    check_registers(8'he0, 4'b0111, 4'b0111);
    clear_registers();
  endtask

  task automatic run_core_reset();
    startup();
    core_reset_episode(3, 20);
    core_reset_episode(4, 2);
  endtask

  // Position errors on positions 6 and 7 of both ports, two per port and cycle
  task automatic position_errors(input int unsigned count);
    int unsigned quota [2];
    quota[0] = (count + 1) / 2;
    quota[1] = count / 2;
    while (quota[0] != 0 || quota[1] != 0 || pending_count(0) != 0 || pending_count(1) != 0) begin
      for (int port = 0; port < ports; port++)
        while (quota[port] != 0 && pending_count(port) < 4) begin
          request_t request;
          request = '0;
          request.pc = $urandom % 4;
          request.slot = $urandom % 128;
          request.pos = 6 + $urandom % 2;
          request.mode = POISON;
          push_request(port, request);
          quota[port]--;
        end
      @(posedge core_clk);
      #0.05;
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Bursts of each kind, with the reference decode's flags. The corrected code has one data bit
  // in error, the uncorrectable one two, and parity fails through a flip on the parity lane.
  task automatic build_flagged_bursts();
    logic [3:0] wanted [4] = '{4'b1111, 4'b1011, 4'b0010, 4'b0000};
    for (int kind = 0; kind < burst_kinds; kind++)
      for (int variant = 0; variant < burst_variants; variant++) begin
        logic [255:0] data_errors;
        logic [327:0] flips;
        logic [3:0] flags;
        int unsigned single_bit;
        int unsigned double_code;
        int unsigned first;
        int unsigned second;
        int unsigned parity_bit;

        // Indices are drawn beforehand, since a bit-select target with $urandom in it is
        // evaluated twice in Verilator and can set two bits
        single_bit = $urandom % 256;
        double_code = (single_bit / 64 + 1 + $urandom % 3) % 4;
        first = 64 * double_code + $urandom % 64;
        second = 64 * double_code + (first + 1 + $urandom % 63) % 64;
        parity_bit = 8 * PARITY_LANE + $urandom % 8;
        data_errors = '0;
        flips = '0;
        if (kind != KIND_CLEAN)
          data_errors[single_bit] = 1;
        if (kind == KIND_ALL) begin
          data_errors[first] = 1;
          data_errors[second] = 1;
        end
        if (kind == KIND_ALL || kind == KIND_PARITY_CORRECTED)
          flips[parity_bit] = 1;
        flagged_lanes[kind][variant] = encode_burst(random_data(), 0, data_errors, '0) ^ flips;
        void'(decode_burst(flagged_lanes[kind][variant], 0, flags));
        flagged_flags[kind][variant] = flags;
        if (flags !== wanted[kind])
          fail($sformatf("bench: burst kind %0d decodes with flags %04b, expected %04b", kind, flags, wanted[kind]));
      end
  endtask

  // The bursts in feed_left go to the PHY of each blocked pc at one per rck cycle, and the task
  // returns once the counters have taken them. Each beat is dropped, and its flags are counted too.
  task automatic feed_flagged();
    bit busy;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int pc = 0; pc < pseudo_channels; pc++) begin
        int kind;
        kind = -1;
        for (int k = burst_kinds - 1; k >= 0; k--)
          if (feed_left[pc][k] != 0)
            kind = k;
        if (kind < 0)
          continue;
        busy = 1;
        if (burst_sequence[pc] - phy_bursts_placed(pc) < 4) begin
          logic [3:0] flags;
          flags = flagged_flags[kind][burst_sequence[pc] % burst_variants];
          phy_push(pc, flagged_lanes[kind][burst_sequence[pc] % burst_variants], $realtime);
          feed_left[pc][kind]--;
          expect_count[pc][CNT_DROPPED]++;
          if (flags[FLAG_PARITY]) begin
            expect_count[pc][CNT_PARITY]++;
            expect_irq |= IRQ_PARITY;
          end
          if (flags[FLAG_CORRECTED]) begin
            expect_count[pc][CNT_CORRECTED]++;
            expect_irq |= IRQ_CORRECTED;
          end
          if (flags[FLAG_UNCORRECTABLE]) begin
            expect_count[pc][CNT_UNCORRECTABLE]++;
            expect_irq |= IRQ_UNCORRECTABLE;
          end
        end
      end
    end while (busy);
    wait_phy_idle(4'hf);
    wait_ns(40.0);
  endtask

  task automatic feed_every_pc(input int unsigned all, input int unsigned parity_corrected,
                               input int unsigned corrected, input int unsigned clean);
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      feed_left[pc][KIND_ALL] = all;
      feed_left[pc][KIND_PARITY_CORRECTED] = parity_corrected;
      feed_left[pc][KIND_CORRECTED] = corrected;
      feed_left[pc][KIND_CLEAN] = clean;
    end
    feed_flagged();
  endtask

  task automatic check_pc_counters(input string when);
    for (int pc = 0; pc < pseudo_channels; pc++)
      for (int which = 0; which < counters; which++)
        expect_reg(counter_address(pc, which), 32'hffffffff, counted(expect_count[pc][which]),
                   $sformatf("counter %0d of pseudo-channel %0d %s", which, pc, when));
  endtask

  // CNT_TAG_ERRORS to saturation and past it. Four tag errors per cycle is the fastest event
  // source of any counter, and 0xFFFF of them take about 16,400 cycles. After a core reset every
  // pc stays blocked, so a tag that names a valid position is counted with no other effect.
  // With rd_ready low a port takes at most six positions into its register and skid entries,
  // so positions 6 and 7 of each port stay valid.
  //
  // The sixteen pc counters saturate meanwhile, from bursts that the blocked pcs drop. Each
  // counter can rise only once per beat, so this takes 65,534 rck cycles, about 66 us. The
  // bursts raise different flags, so that the counters of a pc stand 1 to 4 below 0xFFFF and
  // then reach it one by one.
  task automatic counter_saturation();
    int unsigned step_errors [5] = '{65532, 3, 1, 400, 5};
    logic [31:0] step_reading [5] = '{32'h0000fffc, 32'h0000ffff, 32'h0000ffff, 32'h0000ffff, 32'h00000005};
    logic [31:0] status;

    // a new core reset, asserted clear of a core_clk edge, and eight held positions per port
    @(posedge core_clk);
    #0.43;
    reset_bench_state();
    startup();
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      default_lanes(pc);
      phy_apply_lanes(pc);
    end
    build_flagged_bursts();
    @(posedge core_clk);
    #0.2;
    rd_ready[0] = 0;
    rd_ready[1] = 0;
    for (int i = 0; i < held_requests; i++) begin
      bit made;
      new_request(i % 2, (i / 2) % 4, LEAD_RULE_NS, 0, made);
    end
    while (pending_count(0) != 0 || pending_count(1) != 0)
      @(posedge core_clk);
    repeat (10) @(posedge core_clk);
    status = '0;
    for (int poll = 0; poll < 20 && status !== 32'h000000ff; poll++)
      read_reg(PC_STATUS, status);
    if (status !== 32'h000000ff)
      fail($sformatf("PC_STATUS %08h after the core reset, expected every pc live and blocked", status));

    fork
      // Up to four below saturation, to it, past it by 1 and by 400, then after a clear. Any
      // value written clears the counter.
      for (int step = 0; step < saturation_steps; step++) begin
        if (step == saturation_steps - 1) begin
          if (counted(expect_tag_errors) !== 32'h0000ffff)
            fail($sformatf("bench: %0d tag errors counted, expected saturation", expect_tag_errors));
          write_reg(CNT_TAG_ERRORS, 32'h0000ffff);
          expect_tag_errors = 0;
          expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0, "CNT_TAG_ERRORS cleared at saturation");
        end
        position_errors(step_errors[step]);
        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, step_reading[step],
                   $sformatf("CNT_TAG_ERRORS after step %0d of the saturation", step));
      end

      // uncorrectable, parity, corrected and dropped at 0xFFFB to 0xFFFE
      feed_every_pc(65531, 1, 1, 1);
    join
    for (int pc = 0; pc < pseudo_channels; pc++)
      for (int which = 0; which < counters; which++)
        if (expect_count[pc][which] >= 32'h0000ffff)
          fail($sformatf("bench: counter %0d of pseudo-channel %0d at %0d, expected below saturation",
                         which, pc, expect_count[pc][which]));
    check_pc_counters("below saturation");

    // one burst at a time takes dropped, corrected, parity and uncorrectable to 0xFFFF in turn
    for (int step = 0; step < counters; step++) begin
      feed_every_pc(1, 0, 0, 0);
      check_pc_counters($sformatf("after burst %0d of the saturation", step + 1));
    end
    for (int pc = 0; pc < pseudo_channels; pc++)
      for (int which = 0; which < counters; which++)
        if (counted(expect_count[pc][which]) !== 32'h0000ffff)
          fail($sformatf("bench: counter %0d of pseudo-channel %0d at %0d, expected saturation",
                         which, pc, expect_count[pc][which]));
    feed_every_pc(100, 100, 100, 100);
    check_pc_counters("400 bursts past saturation");

    // cleared at saturation, then counting again from 0
    for (int pc = 0; pc < pseudo_channels; pc++)
      for (int which = 0; which < counters; which++) begin
        write_reg(counter_address(pc, which), $urandom);
        expect_count[pc][which] = 0;
      end
    check_pc_counters("cleared at saturation");
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      feed_left[pc][KIND_ALL] = 1 + pc;
      feed_left[pc][KIND_PARITY_CORRECTED] = 1;
      feed_left[pc][KIND_CORRECTED] = 1;
      feed_left[pc][KIND_CLEAN] = 2;
    end
    feed_flagged();
    check_pc_counters("counting again after the clear");
    expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after bursts dropped while blocked");

    // the held positions return poisoned, and only the counters moved
    #0.2;
    rd_ready[0] = 1;
    rd_ready[1] = 1;
    drain(1000.0);
    expect_reg(PC_STATUS, 32'hffffffff, 32'h000000ff, "PC_STATUS after the tag errors and dropped bursts");
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  task automatic run_cfg();
    logic [31:0] value;
    logic [31:0] status;
    realtime start;
    int unknown [8] = '{'h006, 'h00f, 'h021, 'h0ff, 'h107, 'h10f, 'h140, 'h3ff};

    startup();
    expect_reg(IRQ_STATUS, 32'hffffffff, 32'h0, "IRQ_STATUS after reset");
    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'hff, "IRQ_ENABLE written");
    write_reg(IRQ_ENABLE, 32'hffffffff);
    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'hff, "IRQ_ENABLE holds eight bits");
    write_reg(IRQ_ENABLE, 32'h000000a5);
    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'ha5, "IRQ_ENABLE");
    expect_reg(PC_STATUS, 32'hffffffff, 32'h000000ff, "PC_STATUS before resume");
    expect_reg(PC_RESUME, 32'hffffffff, 32'h0, "PC_RESUME reads 0");
    expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after reset, which sets no event");
    write_reg(PC_EVENT, 32'hffffffff);
    expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after writing ones with no event");

    // settings registers of every pseudo-channel
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      for (int n = 0; n < slip_registers; n++) begin
        write_reg(slip_address(pc, n), 32'hffffffff);
        expect_reg(slip_address(pc, n), 32'hffffffff, (n == 5) ? (slip_mask() & 32'h000000ff) : slip_mask(),
                   "slip register with every bit written");
        value = $urandom;
        write_reg(slip_address(pc, n), value);
        expect_reg(slip_address(pc, n), 32'hffffffff, (n == 5) ? (value & slip_mask() & 32'h000000ff) : (value & slip_mask()),
                   "slip register");
        write_reg(slip_address(pc, n), 32'h0);
      end
      write_reg(lane_ctrl_address(pc), 32'hffffffff);
      expect_reg(lane_ctrl_address(pc), 32'hffffffff, 32'h003f0101, "LANE_CTRL with every bit written");
      write_reg(lane_ctrl_address(pc), 32'h00150100);
      expect_reg(lane_ctrl_address(pc), 32'hffffffff, 32'h00150100, "LANE_CTRL");
      write_reg(lane_ctrl_address(pc), 32'h0);
    end

    // unused addresses read 0 and ignore writes
    foreach (unknown[i]) begin
      write_reg(10'(unknown[i]), 32'hffffffff);
      expect_reg(10'(unknown[i]), 32'hffffffff, 32'h0, "unused address");
    end
    expect_reg(IRQ_ENABLE, 32'hffffffff, 32'ha5, "IRQ_ENABLE after writes elsewhere");
    expect_reg(INFO, 32'hffffffff, {16'h0, 8'h01, 3'h0, 5'(deskew_ui)}, "INFO");
    write_reg(INFO, 32'h0);
    expect_reg(INFO, 32'hffffffff, {16'h0, 8'h01, 3'h0, 5'(deskew_ui)}, "INFO after a write");

    resume(4'hf);
    expect_reg(PC_STATUS, 32'hffffffff, 32'h000000f0, "PC_STATUS after resume");
    expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after resume");
    write_reg(IRQ_ENABLE, 32'h0);
    clear_registers();

    // traffic, with one busy tag to set an interrupt while it runs
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b1110, start + 900.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1110, start + 900.0, LEAD_RULE_NS, 1, 1);
      begin
        int slot;
        request_t first;
        request_t second;
        wait_ns(100.0);
        take_slot(0, slot);
        first = make_request(0, slot, take_position(0), random_data(), LEAD_RULE_NS, '0, '0, '0);
        second = make_request(0, slot, take_position(0), random_data(), LEAD_RULE_NS, '0, '0, '0);
        push_request(0, first);
        push_request(0, second);
        wait_ns(60.0);
        read_reg(IRQ_STATUS, status);
        if (status !== 32'h1)
          fail($sformatf("IRQ_STATUS %08h after a busy tag, expected 00000001", status));
        repeat (4) @(posedge core_clk);
        if (irq !== 1'b0)
          fail("irq high with IRQ_ENABLE 0");
        write_reg(IRQ_ENABLE, 32'h00000001);
        repeat (4) @(posedge core_clk);
        if (irq !== 1'b1)
          fail("irq low with tag_busy set and enabled");
        write_reg(IRQ_ENABLE, 32'h000000fe);
        repeat (4) @(posedge core_clk);
        if (irq !== 1'b0)
          fail("irq high with tag_busy masked");
        write_reg(IRQ_ENABLE, 32'h000000ff);
        write_reg(IRQ_STATUS, 32'h000000fe);
        expect_reg(IRQ_STATUS, 32'hffffffff, 32'h1, "IRQ_STATUS after clearing other bits");
        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h1, "CNT_TAG_ERRORS after one busy tag");
        write_reg(IRQ_STATUS, 32'h00000001);
        expect_reg(IRQ_STATUS, 32'hffffffff, 32'h0, "IRQ_STATUS after write 1 to clear");
        repeat (4) @(posedge core_clk);
        if (irq !== 1'b0)
          fail("irq high after IRQ_STATUS was cleared");
        write_reg(CNT_TAG_ERRORS, 32'h12345678);
        expect_reg(CNT_TAG_ERRORS, 32'hffffffff, 32'h0, "CNT_TAG_ERRORS after a write");
        expect_tag_errors = 0;
        expect_irq = 8'h00;
      end
    join
    drain(1000.0);
    check_registers(8'h00, 4'h0, 4'h0);
    event_collisions(0);
    write_reg(IRQ_ENABLE, 32'h000000ff);
    check_registers(8'h00, 4'h0, 4'h0);
    counter_saturation();
  endtask

  // edges at which cfg_ack and irq were last seen rising, counted in core cycles
  longint unsigned ack_rise_cycle;
  longint unsigned irq_rise_cycle;
  logic ack_before;
  logic irq_before;

  always @(posedge core_clk) begin
    #0.02;
    if (cfg_ack === 1'b1 && ack_before !== 1'b1)
      ack_rise_cycle = core_cycles;
    if (irq === 1'b1 && irq_before !== 1'b1)
      irq_rise_cycle = core_cycles;
    ack_before = cfg_ack;
    irq_before = irq;
  end

  // A block event of pc and a write of 1 to its PC_EVENT bit, placed around one cycle. The
  // write's edge is taken from cfg_ack and the event's edge from irq, with only pc_blocked
  // enabled. A write to IRQ_ENABLE first gives the edge at which a write takes effect
  // relative to cfg_ack. The bit must read 1 when the event is at or after the write.
  task automatic event_collisions(input int unsigned pc);
    logic [31:0] events;
    longint unsigned write_edge;
    longint unsigned set_edge;
    int write_offset;
    int difference;
    real delay;
    int hits [3];

    // pc_blocked pending and not enabled, then enabled by a write
    write_reg(IRQ_ENABLE, 32'h0);
    write_reg(IRQ_STATUS, 32'hffffffff);
    phy_push(pc, encode_burst(random_data(), 0, '0, '0), $realtime);
    expect_count[pc][CNT_DROPPED]++;
    wait_ns(40.0);
    irq_rise_cycle = 0;
    write_reg(IRQ_ENABLE, 32'h00000010);
    write_edge = ack_rise_cycle;
    repeat (4) @(posedge core_clk);
    write_offset = int'(irq_rise_cycle) - 1 - int'(write_edge);
    if (irq_rise_cycle == 0 || write_offset > 0 || write_offset < -1) begin
      fail($sformatf("irq rose at cycle %0d after IRQ_ENABLE was written with cfg_ack rising at cycle %0d",
                     irq_rise_cycle, write_edge));
      write_offset = 0;
    end
    write_reg(PC_EVENT, 32'(1 << pc));
    seen_blocked[pc] = 1;
    resume(4'(1 << pc));

    delay = 10.0;
    hits = '{0, 0, 0};
    for (int trial = 0; trial < 10; trial++) begin
      write_reg(IRQ_STATUS, 32'hffffffff);
      repeat (4) @(posedge core_clk);
      irq_rise_cycle = 0;
      phy_push(pc, encode_burst(random_data(), 0, '0, '0), $realtime);
      expect_count[pc][CNT_DROPPED]++;
      wait_ns(delay);
      write_reg(PC_EVENT, 32'(1 << pc));
      write_edge = longint'(int'(ack_rise_cycle) + write_offset);
      wait_ns(40.0);
      read_reg(PC_EVENT, events);
      if (irq_rise_cycle == 0) begin
        fail($sformatf("no irq for the block event of trial %0d", trial));
        difference = 0;
      end else begin
        set_edge = irq_rise_cycle - 1;
        difference = int'(set_edge) - int'(write_edge);
        if (events[pc] !== (difference >= 0))
          fail($sformatf("PC_EVENT %08h with the event %0d cycles after the write of 1, expected bit %0d to be %0d",
                         events, difference, pc, difference >= 0));
        if (difference >= -1 && difference <= 1)
          hits[difference + 1]++;
      end
      write_reg(PC_EVENT, 32'(1 << pc));
      seen_blocked[pc] = 1;
      resume(4'(1 << pc));

      // aim at the same cycle, then one either side of it
      delay = delay + real'(difference) * core_period;
      if (hits[1] != 0)
        delay = delay + real'(int'(trial % 3) - 1) * core_period;
      if (delay < 0.0)
        delay = 0.0;
    end
    $display("writes take effect %0d cycles from the cfg_ack edge", write_offset);
    $display("PC_EVENT set and cleared in one cycle %0d times, one cycle apart %0d and %0d times",
             hits[1], hits[0], hits[2]);
    if (hits[1] == 0)
      fail("bench: no block event fell in the cycle of the PC_EVENT write");
    write_reg(IRQ_STATUS, 32'hffffffff);
    expect_irq = 8'h00;
  endtask

  // The core side stops for one long core_clk cycle while bursts of pc arrive, so the clock
  // crossing FIFO keeps the first six and drops the rest. The lost count then retires the
  // tags of the dropped bursts in order. Bursts beyond the tags find an empty write-slot FIFO
  // and block the pc, and a run of more than 63 saturates the count.
  task automatic overflow_episode(input int unsigned pc, input int unsigned port,
                                  input int unsigned lost_tagged, input int unsigned untagged,
                                  input int unsigned after);
    request_t batch [32];
    int unsigned kept;
    int unsigned tag_count;
    int unsigned lost;
    int unsigned accepted_before;
    int unsigned first_burst;
    logic [31:0] status;
    realtime held;
    real hold;
    int slot;

    kept = 6;
    tag_count = kept + lost_tagged;
    lost = lost_tagged + untagged;
    wait_position(port, tag_count + after);
    accepted_before = accepted_count[pc];
    for (int i = 0; i < tag_count; i++) begin
      take_slot(pc, slot);
      batch[i] = make_request(pc, slot, take_position(port), random_data(), 0.0, '0, '0, '0);
      batch[i].deliver = 0;
      if (i >= kept)
        batch[i].mode = POISON;
      push_request(port, batch[i]);
    end
    while (accepted_count[pc] - accepted_before < tag_count)
      @(posedge core_clk);
    repeat (4) @(posedge core_clk);

    // every burst reaches the FIFO inside one long core cycle
    hold = 20.0 + real'(kept + lost);
    core_hold_ns = hold;
    @(negedge core_clk);
    held = $realtime;
    first_burst = burst_sequence[pc];
    for (int i = 0; i < tag_count; i++)
      phy_push(pc, batch[i].lanes, $realtime);
    for (int i = 0; i < untagged; i++)
      phy_push(pc, encode_burst(random_data(), lane_dbi[pc], '0, '0), $realtime);
    @(posedge core_clk);
    $display("core_clk held low for %0.1f ns, %0d bursts of pseudo-channel %0d sent into it, %0d of them tagged",
             $realtime - held, kept + lost, pc, tag_count);
    if (!phy_idle(pc) || phy_launch_time(pc, burst_sequence[pc] - 1) > $realtime - 6.0
        || phy_launch_time(pc, first_burst) < held)
      fail("bench: the overflow bursts were not all launched inside the long core cycle");

    expect_count[pc][CNT_DROPPED] += (lost > 63) ? 63 : lost;
    expect_irq |= IRQ_BURST_LOST;
    if (untagged != 0) begin
      expect_irq |= IRQ_BURST_NO_TAG | IRQ_PC_BLOCKED;
      blocked_model[pc] = 1;
      wait_event(pc);
      recover(pc, RESUME_QUIET);
    end

    // later reads of the pc return their own data
    for (int i = 0; i < after; i++) begin
      bit made;
      new_request(port, pc, LEAD_RULE_NS, 0, made);
    end
    drain(1000.0);
    expect_reg(counter_address(pc, CNT_DROPPED), 32'hffffffff, expect_count[pc][CNT_DROPPED],
               $sformatf("CNT_DROPPED_%0d after %0d bursts lost in a row", pc, lost));
    read_reg(IRQ_STATUS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("IRQ_STATUS %08h after lost bursts, expected burst_lost", status));
  endtask

  task automatic run_protocol();
    realtime start;
    logic [31:0] status;
    startup();
    resume(4'hf);
    clear_registers();
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b0011, start + 1500.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b0101, start + 1500.0, LEAD_RULE_NS, 1, 1);
      begin
        int slot;
        int spare;
        request_t first;
        request_t second;

        // busy slot: two lanes of one port, then two ports, then 10 ns apart
        wait_ns(100.0);
        take_slot(0, slot);
        first = make_request(0, slot, take_position(0), random_data(), LEAD_RULE_NS, '0, '0, '0);
        second = make_request(0, slot, take_position(0), random_data(), LEAD_RULE_NS, '0, '0, '0);
        push_request(0, first);
        push_request(0, second);
        wait_ns(50.0);
        take_slot(2, slot);
        first = make_request(2, slot, take_position(0), random_data(), LEAD_RULE_NS, '0, '0, '0);
        second = make_request(2, slot, take_position(1), random_data(), LEAD_RULE_NS, '0, '0, '0);
        push_request(0, first);
        push_request(1, second);
        wait_ns(50.0);
        take_slot(1, slot);
        first = make_request(1, slot, take_position(0), random_data(), LEAD_RULE_NS, '0, '0, '0);
        push_request(0, first);
        wait_ns(10.0);
        second = make_request(1, slot, take_position(1), random_data(), LEAD_RULE_NS, '0, '0, '0);
        push_request(1, second);

        // position collision: a second tag names a position that is still waiting
        wait_ns(50.0);
        take_slot(2, slot);
        take_slot(2, spare);
        first = make_request(2, slot, take_position(1), random_data(), LEAD_RULE_NS, '0, '0, '0);
        second = make_request(2, spare, first.pos, random_data(), LEAD_RULE_NS, '0, '0, '0);
        push_request(1, first);
        push_request(1, second);

        // Pseudo-channel 3 runs clean reads first. A resume written while it is not blocked
        // must be ignored, so that it cannot clear the block that follows.
        wait_ns(100.0);
        begin
          int unsigned accepted_before;
          accepted_before = accepted_count[3];
          for (int i = 0; i < 6; i++) begin
            bit made;
            wait_position(1, 1);
            new_request(1, 3, LEAD_RULE_NS, 0, made);
            wait_ns(2.0);
          end
          while (accepted_count[3] - accepted_before < 6)
            @(posedge core_clk);
        end
        wait_phy_idle(4'h8);
        wait_ns(20.0);
        expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT before the burst with no tag");
        write_reg(PC_RESUME, 32'h8);

        // a burst with no tag blocks pseudo-channel 3
        phy_push(3, encode_burst(random_data(), 0, '0, '0), $realtime);
        expect_count[3][CNT_DROPPED]++;
        expect_irq |= IRQ_BURST_NO_TAG | IRQ_PC_BLOCKED;
        wait_ns(40.0);
        blocked_model[3] = 1;

        // three tags before the controller looks: their reads go out and their bursts are dropped
        begin
          int unsigned accepted_before;
          accepted_before = accepted_count[3];
          wait_position(1, 3);
          for (int i = 0; i < 3; i++) begin
            take_slot(3, slot);
            first = make_request(3, slot, take_position(1), random_data(), 5.0, '0, '0, '0);
            push_request(1, first);
          end
          while (accepted_count[3] - accepted_before < 3)
            @(posedge core_clk);
          expect_count[3][CNT_DROPPED] += 3;
        end

        // the controller looks
        read_reg(IRQ_STATUS, status);
        if (status[2] !== 1'b1 || status[4] !== 1'b1)
          fail($sformatf("IRQ_STATUS %08h after a burst with no tag, expected burst_no_tag and pc_blocked", status));
        expect_reg(PC_EVENT, 32'hffffffff, 32'h8, "PC_EVENT after a burst with no tag");
        expect_reg(PC_STATUS, 32'h000000ff, 32'hf8, "PC_STATUS after a burst with no tag");
        seen_blocked[3] = 1;
        tag_hold[3] = 1;
        hold_pc[3] = 1;
        drive_tags();
        write_reg(PC_EVENT, 32'h7);
        expect_reg(PC_EVENT, 32'hffffffff, 32'h8, "PC_EVENT after writing 1 to the other bits");
        write_reg(PC_EVENT, 32'h8);
        expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after write 1 to clear");
        write_reg(IRQ_STATUS, 32'h4);
        expect_irq &= ~IRQ_BURST_NO_TAG;

        // more bursts with no tag while blocked are only counted
        for (int i = 0; i < 2; i++) begin
          phy_push(3, encode_burst(random_data(), 0, '0, '0), $realtime);
          expect_count[3][CNT_DROPPED]++;
        end
        wait_words_launched(4'h8);
        wait_ns(40.0);
        expect_reg(counter_address(3, CNT_DROPPED), 32'hffffffff, expect_count[3][CNT_DROPPED],
                   "CNT_DROPPED_3 with the pc blocked");
        read_reg(IRQ_STATUS, status);
        if (status[2] !== 1'b0)
          fail($sformatf("IRQ_STATUS %08h, burst_no_tag set again by bursts dropped while blocked", status));
        expect_reg(PC_EVENT, 32'hffffffff, 32'h0, "PC_EVENT after bursts dropped while blocked");

        // the early resume has not cleared the block, the controller's own does
        wait_ns(120.0);
        expect_reg(PC_STATUS, 32'h000000ff, 32'hf8, "PC_STATUS long after a resume written before the block");
        recover(3, RESUME_QUIET);

        // nothing shifted: every later read of pseudo-channel 3 returns its own data
        for (int i = 0; i < 10; i++) begin
          bit made;
          wait_position(1, 1);
          new_request(1, 3, LEAD_RULE_NS, 0, made);
          wait_ns(3.0);
        end
      end
    join
    drain(1000.0);

    // Clock crossing FIFO overflow twice on every pc, the last on pc 2 past the saturation.
    // The first episode writes 18 entries, so the FIFO pointers of the second fill from the
    // other half of their modulo 12 count.
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      overflow_episode(pc, pc % 2, 20 + pc % 3, 0, 11);
      if (pc == 2)
        overflow_episode(pc, pc % 2, 22, 48, 4);
      else
        overflow_episode(pc, pc % 2, 22 - pc % 3, 0, 4);
    end
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  task automatic run_conflict();
    realtime start;
    int unsigned most;
    startup();
    resume(4'hf);
    clear_registers();

    // both ports wait on full heads in bank 0, then drain at once and take turns
    rd_ready[0] = 0;
    rd_ready[1] = 0;
    for (int i = 0; i < 48; i++) begin
      bit made;
      new_request(i % 2, 0, 2.0, 0, made);
      if (pending_count(i % 2) >= 4)
        @(posedge core_clk);
    end
    while (pending_count(0) != 0 || pending_count(1) != 0)
      @(posedge core_clk);
    wait_phy_idle(4'h1);
    wait_ns(30.0);
    #0.2;
    rd_ready[0] = 1;
    rd_ready[1] = 1;
    most = 0;
    begin
      int unsigned first0;
      int unsigned first1;
      first0 = board_returned(0);
      first1 = board_returned(1);
      while (board_outstanding(0) != 0 && board_outstanding(1) != 0) begin
        int difference;
        @(posedge core_clk);
        difference = int'(board_returned(0) - first0) - int'(board_returned(1) - first1);
        if (difference < 0)
          difference = -difference;
        if (difference > most)
          most = difference;
      end
    end
    if (most > 6)
      fail($sformatf("ports share bank 0 unevenly, return counts apart by %0d", most));

    // both ports on the same two banks, then one bank against two
    start = $realtime;
    fork
      send_traffic(0, PATTERN_ALTERNATE, 4'b0011, start + 600.0, LEAD_RULE_NS, 0, 1);
      send_traffic(1, PATTERN_ALTERNATE, 4'b0011, start + 600.0, LEAD_RULE_NS, 0, 1);
    join
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b0100, start + 600.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1100, start + 600.0, LEAD_RULE_NS, 1, 1);
      ready_pattern(0, start + 600.0);
    join
    drain(1000.0);
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  // Eight slots of each of two pcs, each named by a second tag a few cycles after the first,
  // while the first still owns it. Batches over every base take each slot of every bank.
  task automatic busy_batch(input int unsigned port, input int unsigned base);
    for (int k = 0; k < 2; k++) begin
      int unsigned pc;
      pc = 2 * port + k;
      wait_position(port, 16);
      for (int s = base; s < base + 8; s++) begin
        while (slot_allocated[pc][s])
          @(posedge core_clk);
        slot_allocated[pc][s] = 1;
      end
      for (int copy = 0; copy < 2; copy++)
        for (int s = base; s < base + 8; s++)
          push_request(port, make_request(pc, s, take_position(port), random_data(), LEAD_RULE_NS, '0, '0, '0));
      while (pending_count(port) != 0)
        @(posedge core_clk);
    end
  endtask

  task automatic run_reuse();
    realtime start;
    startup();
    resume(4'hf);
    clear_registers();

    // one slot, complementary data, each tag as soon as the last return was seen
    for (int i = 0; i < 40; i++) begin
      request_t request;
      logic [255:0] data;
      while (slot_allocated[2][77])
        @(posedge core_clk);
      slot_allocated[2][77] = 1;
      data = (i == 0) ? random_data() : ~slot_last_data[2][77];
      request = make_request(2, 77, take_position(i % 2), data, 1.0, '0, '0, '0);
      push_request(i % 2, request);
      @(posedge core_clk);
    end

    // four slots of one bank under other traffic
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b1010, start + 800.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1010, start + 800.0, LEAD_RULE_NS, 1, 1);
      begin
        while ($realtime < start + 800.0) begin
          for (int slot = 0; slot < 4; slot++)
            if (!slot_allocated[0][slot] && pending_count(slot % 2) < 4 && positions_used[slot % 2] < 64) begin
              request_t request;
              slot_allocated[0][slot] = 1;
              request = make_request(0, slot, take_position(slot % 2), ~slot_last_data[0][slot],
                                     2.0 + real'($urandom % 8), '0, '0, '0);
              push_request(slot % 2, request);
            end
          @(posedge core_clk);
          #0.05;
        end
      end
    join
    drain(1000.0);

    // every slot of every bank named again while it is busy
    for (int base = 0; base < 128; base += 8)
      fork
        busy_batch(0, base);
        busy_batch(1, base);
      join
    drain(1000.0);

    // Capture mode: test_mode 1 with scan_en 0 puts the rck side of every partition on
    // core_clk, and the PHY launches from that clock. The switch is made with core_clk low and
    // no word in flight, so the extra edge it can give the rck side carries nothing.
    wait_phy_idle(4'hf);
    @(negedge core_clk);
    #0.05;
    test_mode = 1;
    repeat (8) @(posedge core_clk);
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b1111, start + 200.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1111, start + 200.0, LEAD_RULE_NS, 1, 1);
    join
    drain(1000.0);
    wait_phy_idle(4'hf);
    @(negedge core_clk);
    #0.05;
    test_mode = 0;
    repeat (8) @(posedge core_clk);
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b1111, start + 100.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1111, start + 100.0, LEAD_RULE_NS, 1, 1);
    join
    drain(1000.0);
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  // One request at a time, each tagged once the one before has returned, so the head sits
  // on its position with the entry valid and not full until the burst lands
  task automatic position_sweep(input int unsigned port, input logic [3:0] pcs);
    bit covered [64];
    int unsigned missing;
    for (int pos = 0; pos < 64; pos++)
      covered[pos] = 0;
    for (int i = 0; i < 64; i++) begin
      bit made;
      int unsigned pc;
      realtime tag_time;
      int unsigned count;
      while (pending_count(port) != 0 || board_outstanding(port) != 0)
        @(posedge core_clk);
      pc = (i % 2 == 0) ? (pcs[0] ? 0 : 2) : (pcs[1] ? 1 : 3);
      covered[next_pos[port]] = 1;
      count = board_returned(port);
      new_request(port, pc, 6.0 + real'(i % 5), 0, made);
      if (!made)
        fail($sformatf("bench: no free slot for the position sweep on pseudo-channel %0d", pc));
      while (pending_count(port) != 0)
        @(posedge core_clk);
      tag_time = $realtime;
      while (board_returned(port) == count && $realtime - tag_time < 200.0)
        @(posedge core_clk);
      if ($realtime - tag_time < 10.0)
        fail($sformatf("position sweep: port %0d returned %0.1f ns after the tag, before its burst could land",
                       port, $realtime - tag_time));
    end
    missing = 0;
    for (int pos = 0; pos < 64; pos++)
      if (!covered[pos])
        missing++;
    if (missing != 0)
      fail($sformatf("bench: position sweep of port %0d missed %0d positions", port, missing));
  endtask

  task automatic run_reorder();
    realtime start;
    request_t a;
    request_t b;
    request_t c;
    int slot;
    int unsigned seen;
    logic [8:0] order [3];
    startup();
    resume(4'hf);
    clear_registers();

    // A, B and C at positions 0, 1 and 2 of port 0, read from the DRAM as A, C, B
    for (int variant = 0; variant < 2; variant++) begin
      int unsigned first_log;
      first_log = u_board0.log_count;
      take_slot(1, slot);
      a = make_request(1, slot, take_position(0), random_data(), 4.0, '0, '0, '0);
      take_slot(variant == 0 ? 1 : 2, slot);
      b = make_request(variant == 0 ? 1 : 2, slot, take_position(0), random_data(),
                       variant == 0 ? 4.0 : 40.0, '0, '0, '0);
      take_slot(1, slot);
      c = make_request(1, slot, take_position(0), random_data(), 4.0, '0, '0, '0);
      if (variant == 0 && (a.pos != 0 || b.pos != 1 || c.pos != 2))
        fail("bench: positions of A, B and C are not 0, 1 and 2");
      push_request(0, a);
      push_request(0, c);
      push_request(0, b);
      drain(500.0);
      for (int i = 0; i < 3; i++)
        order[i] = u_board0.log_id[(first_log + i) % 1024];
      if (u_board0.log_count - first_log != 3 || order[0] !== {2'(a.pc), 7'(a.slot)}
          || order[1] !== {2'(b.pc), 7'(b.slot)} || order[2] !== {2'(c.pc), 7'(c.slot)})
        fail($sformatf("returns %03h %03h %03h, expected A %03h, B %03h, C %03h", order[0], order[1], order[2],
                       {2'(a.pc), 7'(a.slot)}, {2'(b.pc), 7'(b.slot)}, {2'(c.pc), 7'(c.slot)}));
    end

    // two pcs interleaved on port 0, each read from its DRAM in its own order
    for (int round = 0; round < 2; round++) begin
      request_t batch [8];
      int issue [8] = '{2, 5, 0, 7, 4, 1, 6, 3};
      int unsigned first_log;
      first_log = u_board0.log_count;
      for (int i = 0; i < 8; i++) begin
        take_slot((i % 2 == 0) ? 1 : 2, slot);
        batch[i] = make_request((i % 2 == 0) ? 1 : 2, slot, take_position(0), random_data(),
                                2.0 + real'($urandom % 15), '0, '0, '0);
      end
      for (int i = 0; i < 8; i++)
        push_request(0, batch[issue[i]]);
      drain(500.0);
      for (int i = 0; i < 8; i++)
        if (u_board0.log_id[(first_log + i) % 1024] !== {2'(batch[i].pc), 7'(batch[i].slot)})
          fail($sformatf("interleaved pcs: return %0d is %03h, expected %03h", i,
                         u_board0.log_id[(first_log + i) % 1024], {2'(batch[i].pc), 7'(batch[i].slot)}));
    end

    // Head to port latency. Every burst but the first position's lands long before the first
    // returns, and each later position must then follow within 4 cycles of the one before.
    for (int round = 0; round < 2; round++) begin
      request_t chain [8];
      int unsigned first_log;
      int unsigned first_burst;
      realtime gap;
      realtime longest;
      first_log = u_board0.log_count;
      longest = 0.0;
      for (int i = 0; i < 8; i++) begin
        int unsigned pc;
        pc = (round == 0 || i % 2 == 0) ? 1 : 2;
        take_slot(pc, slot);
        chain[i] = make_request(pc, slot, take_position(0), random_data(), (i == 0) ? LEAD_RULE_NS : 1.0,
                                '0, '0, '0);
      end
      first_burst = burst_sequence[1];
      for (int i = 7; i >= 0; i--)
        push_request(0, chain[i]);
      drain(500.0);
      for (int i = 1; i < 8; i++) begin
        gap = u_board0.log_time[(first_log + i) % 1024] - u_board0.log_time[(first_log + i - 1) % 1024];
        if (gap > longest)
          longest = gap;
        if (gap > 4.0 * core_period + 0.01)
          fail($sformatf("position %0d returned %0.3f ns after position %0d, its burst long written",
                         chain[i].pos, gap, chain[i - 1].pos));
      end
      $display("latency chain %0d: longest gap between returns %0.0f core cycles", round, longest / core_period);
      // bench: the early bursts reached the PHY pins at least 20 ns before the first returned
      for (int unsigned n = first_burst; n < burst_sequence[1]; n++)
        if (phy_launch_time(1, n) > u_board0.log_time[first_log % 1024] - 20.0
            && n != burst_sequence[1] - 1)
          fail("bench: an early burst of the latency chain was not launched long before the head returned");
    end

    // every position of both ports waits at the head with its burst late
    fork
      position_sweep(0, 4'b0011);
      position_sweep(1, 4'b1100);
    join

    // shuffled issue order on both ports
    start = $realtime;
    fork
      send_traffic(0, PATTERN_RANDOM, 4'b1111, start + 800.0, LEAD_RULE_NS, 1, 1);
      send_traffic(1, PATTERN_RANDOM, 4'b1111, start + 800.0, LEAD_RULE_NS, 1, 1);
    join
    drain(1000.0);
    check_registers(8'h00, 4'h0, 4'h0);
  endtask

  // run selection and watchdog
  initial begin
    real limit_ns;
    build_code();
    errors = 0;
    core_cycles = 0;
    core_rise = 0.0;
    core_period_least = 1.0e9;
    latency_returns = 0;
    latency_margin_least = 1.0e9;
    deskew_ui = 8;
    credit_cap = 2;
    stop_traffic = 0;
    tags_enabled = 0;
    test_mode = 0;
    cfg_busy = 0;
    cfg_job_pending = 0;
    reset_low_edges = 0;
    release_edges = 0;
    core_rst_n = 0;
    rck0_rst_n = 0;
    rck1_rst_n = 0;
    rck2_rst_n = 0;
    rck3_rst_n = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    for (int port = 0; port < 2; port++) begin
      tag_valid[port] = 2'b00;
      tag_pc[port] = '0;
      tag_slot[port] = '0;
      tag_pos[port] = '0;
      rd_ready[port] = 1;
      log_seen[port] = 0;
      traffic_active[port] = 0;
      ready_stop[port] = 0.0;
    end
    for (int pc = 0; pc < pseudo_channels; pc++) begin
      credit[pc] = 0;
      hold_pc[pc] = 0;
      burst_sequence[pc] = 0;
      accepted_count[pc] = 0;
      slot_pointer[pc] = 0;
      count_flags[pc] = 0;
      default_lanes(pc);
      for (int slot = 0; slot < 128; slot++)
        slot_last_data[pc][slot] = '0;
    end
    reset_bench_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // the counter saturation in cfg takes about 70 us alone
    limit_ns = (test_name == "cfg") ? 120000.0 : 20000.0;
    fork
      begin
        #(limit_ns);
        $display("ERROR %0.3f ns: watchdog, run %s did not finish", $realtime, test_name);
        $display("BENCH FAIL: %s watchdog", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_sustained(LEAD_RULE_NS);
      "lead": run_lead();
      "backpressure": run_backpressure();
      "deskew": run_deskew();
      "ecc": run_ecc();
      "rck_reset": run_rck_reset();
      "core_reset": run_core_reset();
      "cfg": run_cfg();
      "protocol": run_protocol();
      "conflict": run_conflict();
      "reuse": run_reuse();
      "reorder": run_reorder();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
