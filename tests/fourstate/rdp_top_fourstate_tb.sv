// Four-state check of rdp_top control outputs after reset

`timescale 1ns/1ps

module rdp_top_fourstate_tb;

  localparam real CORE_HALF = 0.4706;
  localparam real RCK_HALF = 0.5;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 200;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rck0 = 1'b0;
  logic         rck1 = 1'b0;
  logic         rck2 = 1'b0;
  logic         rck3 = 1'b0;
  logic         rck0_rst_n = 1'b0;
  logic         rck1_rst_n = 1'b0;
  logic         rck2_rst_n = 1'b0;
  logic         rck3_rst_n = 1'b0;
  logic         scan_clk = 1'b0;

  logic         tag0_ready;
  logic         tag1_ready;
  logic [1:0]   rd0_valid;
  logic [511:0] rd0_data;
  logic [17:0]  rd0_id;
  logic [1:0]   rd0_poison;
  logic [1:0]   rd1_valid;
  logic [511:0] rd1_data;
  logic [17:0]  rd1_id;
  logic [1:0]   rd1_poison;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         irq;
  logic [43:0]  scan_out;

  // Clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RCK_HALF) rck0 = ~rck0;
  always #(RCK_HALF) rck1 = ~rck1;
  always #(RCK_HALF) rck2 = ~rck2;
  always #(RCK_HALF) rck3 = ~rck3;

  rdp_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rck0(rck0),
    .rck1(rck1),
    .rck2(rck2),
    .rck3(rck3),
    .rck0_rst_n(rck0_rst_n),
    .rck1_rst_n(rck1_rst_n),
    .rck2_rst_n(rck2_rst_n),
    .rck3_rst_n(rck3_rst_n),
    .phy0_data('0),
    .phy1_data('0),
    .phy2_data('0),
    .phy3_data('0),
    .phy0_valid(1'b0),
    .phy1_valid(1'b0),
    .phy2_valid(1'b0),
    .phy3_valid(1'b0),
    .tag0_valid('0),
    .tag0_pc('0),
    .tag0_slot('0),
    .tag0_pos('0),
    .tag0_ready(tag0_ready),
    .tag1_valid('0),
    .tag1_pc('0),
    .tag1_slot('0),
    .tag1_pos('0),
    .tag1_ready(tag1_ready),
    .rd0_valid(rd0_valid),
    .rd0_data(rd0_data),
    .rd0_id(rd0_id),
    .rd0_poison(rd0_poison),
    .rd0_ready(1'b0),
    .rd1_valid(rd1_valid),
    .rd1_data(rd1_data),
    .rd1_id(rd1_id),
    .rd1_poison(rd1_poison),
    .rd1_ready(1'b0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .irq(irq),
    .scan_clk(scan_clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Control outputs, top ports then partition pins
  localparam int CHECKED = 21;

  logic [CHECKED-1:0] unknown;
  logic [CHECKED-1:0] seen_unknown = '0;
  real first_unknown [CHECKED];

  assign unknown[0] = ^tag0_ready === 1'bx;
  assign unknown[1] = ^tag1_ready === 1'bx;
  assign unknown[2] = ^rd0_valid === 1'bx;
  assign unknown[3] = ^rd1_valid === 1'bx;
  assign unknown[4] = ^rd0_poison === 1'bx;
  assign unknown[5] = ^rd1_poison === 1'bx;
  assign unknown[6] = ^cfg_ack === 1'bx;
  assign unknown[7] = ^irq === 1'bx;
  assign unknown[8] = ^scan_out === 1'bx;
  assign unknown[9] = ^dut.u_pc0.burst_valid === 1'bx;
  assign unknown[10] = ^dut.u_pc0.burst_lost === 1'bx;
  assign unknown[11] = ^dut.u_pc0.stat_live === 1'bx;
  assign unknown[12] = ^dut.u_pc1.burst_valid === 1'bx;
  assign unknown[13] = ^dut.u_pc1.burst_lost === 1'bx;
  assign unknown[14] = ^dut.u_pc1.stat_live === 1'bx;
  assign unknown[15] = ^dut.u_pc2.burst_valid === 1'bx;
  assign unknown[16] = ^dut.u_pc2.burst_lost === 1'bx;
  assign unknown[17] = ^dut.u_pc2.stat_live === 1'bx;
  assign unknown[18] = ^dut.u_pc3.burst_valid === 1'bx;
  assign unknown[19] = ^dut.u_pc3.burst_lost === 1'bx;
  assign unknown[20] = ^dut.u_pc3.stat_live === 1'bx;

  string names [CHECKED] = '{
    "rdp_top.tag0_ready", "rdp_top.tag1_ready",
    "rdp_top.rd0_valid", "rdp_top.rd1_valid",
    "rdp_top.rd0_poison", "rdp_top.rd1_poison",
    "rdp_top.cfg_ack", "rdp_top.irq", "rdp_top.scan_out",
    "u_pc0.burst_valid", "u_pc0.burst_lost", "u_pc0.stat_live",
    "u_pc1.burst_valid", "u_pc1.burst_lost", "u_pc1.stat_live",
    "u_pc2.burst_valid", "u_pc2.burst_lost", "u_pc2.stat_live",
    "u_pc3.burst_valid", "u_pc3.burst_lost", "u_pc3.stat_live"
  };

  logic watching = 1'b0;

  // Sample at every falling core edge once reset is released
  always @(negedge core_clk) begin
    if (watching) begin
      for (int index = 0; index < CHECKED; index++) begin
        if (unknown[index] && !seen_unknown[index]) begin
          seen_unknown[index] = 1'b1;
          first_unknown[index] = $realtime;
        end
      end
    end
  end

  function automatic string value_text(input int index);
    case (index)
      0: value_text = $sformatf("%b", tag0_ready);
      1: value_text = $sformatf("%b", tag1_ready);
      2: value_text = $sformatf("%b", rd0_valid);
      3: value_text = $sformatf("%b", rd1_valid);
      4: value_text = $sformatf("%b", rd0_poison);
      5: value_text = $sformatf("%b", rd1_poison);
      6: value_text = $sformatf("%b", cfg_ack);
      7: value_text = $sformatf("%b", irq);
      8: value_text = $sformatf("%h", scan_out);
      9: value_text = $sformatf("%b", dut.u_pc0.burst_valid);
      10: value_text = $sformatf("%b", dut.u_pc0.burst_lost);
      11: value_text = $sformatf("%b", dut.u_pc0.stat_live);
      12: value_text = $sformatf("%b", dut.u_pc1.burst_valid);
      13: value_text = $sformatf("%b", dut.u_pc1.burst_lost);
      14: value_text = $sformatf("%b", dut.u_pc1.stat_live);
      15: value_text = $sformatf("%b", dut.u_pc2.burst_valid);
      16: value_text = $sformatf("%b", dut.u_pc2.burst_lost);
      17: value_text = $sformatf("%b", dut.u_pc2.stat_live);
      18: value_text = $sformatf("%b", dut.u_pc3.burst_valid);
      19: value_text = $sformatf("%b", dut.u_pc3.burst_lost);
      20: value_text = $sformatf("%b", dut.u_pc3.stat_live);
      default: value_text = "?";
    endcase
  endfunction

  // Reset from time 0, release, run, report
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    watching = 1'b1;
    core_rst_n = 1'b1;
    rck0_rst_n = 1'b1;
    rck1_rst_n = 1'b1;
    rck2_rst_n = 1'b1;
    rck3_rst_n = 1'b1;
    $display("FOURSTATE released %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.01;
    for (int index = 0; index < CHECKED; index++) begin
      if (seen_unknown[index] || unknown[index]) begin
        $display("FOURSTATE %s unknown value %s first %0.3f ns", names[index], value_text(index),
                 seen_unknown[index] ? first_unknown[index] : $realtime);
      end else begin
        $display("FOURSTATE %s known value %s", names[index], value_text(index));
      end
    end
    $display("FOURSTATE end %0.3f ns", $realtime);
    $finish;
  end

endmodule
