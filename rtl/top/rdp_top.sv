// Read data path for two HBM4 channels: four pseudo-channel partitions under the reorder top

// Each partition hands its corrected bursts to the top, which writes them into the reorder bank
// of that pseudo-channel at the slot given by the controller's tag, and returns the slots on two
// read ports in the request order of each port. The top also holds the register port, the
// settings of every partition and the core clock and reset roots.

module rdp_top (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          rck0,
  input  logic          rck1,
  input  logic          rck2,
  input  logic          rck3,
  input  logic          rck0_rst_n,
  input  logic          rck1_rst_n,
  input  logic          rck2_rst_n,
  input  logic          rck3_rst_n,
  input  logic [335:0]  phy0_data,
  input  logic [335:0]  phy1_data,
  input  logic [335:0]  phy2_data,
  input  logic [335:0]  phy3_data,
  input  logic          phy0_valid,
  input  logic          phy1_valid,
  input  logic          phy2_valid,
  input  logic          phy3_valid,

  input  logic [1:0]    tag0_valid,
  input  logic [3:0]    tag0_pc,
  input  logic [13:0]   tag0_slot,
  input  logic [11:0]   tag0_pos,
  output logic          tag0_ready,
  input  logic [1:0]    tag1_valid,
  input  logic [3:0]    tag1_pc,
  input  logic [13:0]   tag1_slot,
  input  logic [11:0]   tag1_pos,
  output logic          tag1_ready,

  output logic [1:0]    rd0_valid,
  output logic [511:0]  rd0_data,
  output logic [17:0]   rd0_id,
  output logic [1:0]    rd0_poison,
  input  logic          rd0_ready,
  output logic [1:0]    rd1_valid,
  output logic [511:0]  rd1_data,
  output logic [17:0]   rd1_id,
  output logic [1:0]    rd1_poison,
  input  logic          rd1_ready,

  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [9:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  output logic          irq,

  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [43:0]   scan_in,
  output logic [43:0]   scan_out
);

  // Same value as the partition's own default, which the top never overrides
  localparam int DESKEW_UI = 4;
  localparam int SLIP_WIDTH = $clog2(DESKEW_UI);

  // Core clock and reset
  // scan_clk is selected at the root, so that in shift every register of the block, the
  // partitions' included, hangs on the one core tree.
  logic core_clock;
  logic core_reset_n;

  rdp_clock_mux u_core_clock_mux (
    .select(test_mode),
    .clock_0(core_clk),
    .clock_1(scan_clk),
    .clock_out(core_clock)
  );

  rdp_reset_sync u_core_reset_sync (
    .clock(core_clock),
    .reset_n_in(core_rst_n),
    .reset_n_out(core_reset_n)
  );

  // Partition signals
  logic [3:0]                       burst_valid;
  logic [3:0]                       burst_lost;
  logic [3:0]                       burst_poison;
  logic [3:0][255:0]                burst_data;
  logic [3:0][42*SLIP_WIDTH-1:0]    cfg_slip;
  logic [3:0]                       cfg_repair_en;
  logic [3:0][5:0]                  cfg_repair_lane;
  logic [3:0]                       cfg_dbi_en;
  logic [3:0]                       cfg_update;
  logic [3:0]                       stat_live;
  logic [3:0]                       stat_parity;
  logic [3:0]                       stat_corrected;
  logic [3:0]                       stat_uncorrectable;

  // Partitions
  rdp_pc u_pc0 (
    .rck(rck0),
    .rck_rst_n(rck0_rst_n),
    .phy_data(phy0_data),
    .phy_valid(phy0_valid),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .burst_valid(burst_valid[0]),
    .burst_lost(burst_lost[0]),
    .burst_poison(burst_poison[0]),
    .burst_data(burst_data[0]),
    .cfg_slip(cfg_slip[0]),
    .cfg_repair_en(cfg_repair_en[0]),
    .cfg_repair_lane(cfg_repair_lane[0]),
    .cfg_dbi_en(cfg_dbi_en[0]),
    .cfg_update(cfg_update[0]),
    .stat_live(stat_live[0]),
    .stat_parity(stat_parity[0]),
    .stat_corrected(stat_corrected[0]),
    .stat_uncorrectable(stat_uncorrectable[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0])
  );

  rdp_pc u_pc1 (
    .rck(rck1),
    .rck_rst_n(rck1_rst_n),
    .phy_data(phy1_data),
    .phy_valid(phy1_valid),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .burst_valid(burst_valid[1]),
    .burst_lost(burst_lost[1]),
    .burst_poison(burst_poison[1]),
    .burst_data(burst_data[1]),
    .cfg_slip(cfg_slip[1]),
    .cfg_repair_en(cfg_repair_en[1]),
    .cfg_repair_lane(cfg_repair_lane[1]),
    .cfg_dbi_en(cfg_dbi_en[1]),
    .cfg_update(cfg_update[1]),
    .stat_live(stat_live[1]),
    .stat_parity(stat_parity[1]),
    .stat_corrected(stat_corrected[1]),
    .stat_uncorrectable(stat_uncorrectable[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8])
  );

  rdp_pc u_pc2 (
    .rck(rck2),
    .rck_rst_n(rck2_rst_n),
    .phy_data(phy2_data),
    .phy_valid(phy2_valid),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .burst_valid(burst_valid[2]),
    .burst_lost(burst_lost[2]),
    .burst_poison(burst_poison[2]),
    .burst_data(burst_data[2]),
    .cfg_slip(cfg_slip[2]),
    .cfg_repair_en(cfg_repair_en[2]),
    .cfg_repair_lane(cfg_repair_lane[2]),
    .cfg_dbi_en(cfg_dbi_en[2]),
    .cfg_update(cfg_update[2]),
    .stat_live(stat_live[2]),
    .stat_parity(stat_parity[2]),
    .stat_corrected(stat_corrected[2]),
    .stat_uncorrectable(stat_uncorrectable[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16])
  );

  rdp_pc u_pc3 (
    .rck(rck3),
    .rck_rst_n(rck3_rst_n),
    .phy_data(phy3_data),
    .phy_valid(phy3_valid),
    .core_clk(core_clock),
    .core_rst_n(core_rst_n),
    .burst_valid(burst_valid[3]),
    .burst_lost(burst_lost[3]),
    .burst_poison(burst_poison[3]),
    .burst_data(burst_data[3]),
    .cfg_slip(cfg_slip[3]),
    .cfg_repair_en(cfg_repair_en[3]),
    .cfg_repair_lane(cfg_repair_lane[3]),
    .cfg_dbi_en(cfg_dbi_en[3]),
    .cfg_update(cfg_update[3]),
    .stat_live(stat_live[3]),
    .stat_parity(stat_parity[3]),
    .stat_corrected(stat_corrected[3]),
    .stat_uncorrectable(stat_uncorrectable[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24])
  );

  // Top chains are stitched after synthesis, so their scan_in bits have no load here
  assign scan_out[43:32] = '0;

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic [31:0] status_read_data;
  logic [3:0][31:0] settings_read_data;

  rdp_config_port u_config_port (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_enable(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .read_data(read_data)
  );

  assign read_data = status_read_data | settings_read_data[0] | settings_read_data[1]
                   | settings_read_data[2] | settings_read_data[3];

  // Settings, one block above each partition
  for (genvar pc = 0; pc < 4; pc++) begin : g_settings
    rdp_pc_settings #(
      .PC(2'(pc)),
      .SLIP_WIDTH(SLIP_WIDTH)
    ) u_settings (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .scan_enable(scan_en),
      .access_valid(access_valid),
      .access_write(access_write),
      .access_address(access_address),
      .access_data(access_data),
      .read_data(settings_read_data[pc]),
      .cfg_slip(cfg_slip[pc]),
      .cfg_repair_en(cfg_repair_en[pc]),
      .cfg_repair_lane(cfg_repair_lane[pc]),
      .cfg_dbi_en(cfg_dbi_en[pc]),
      .cfg_update(cfg_update[pc])
    );
  end

  // Tag pipeline
  logic [511:0]     slot_busy;
  logic [1:0][63:0] position_valid;
  logic [3:0]       blocked;
  logic [3:0][5:0]  fifo_count;
  logic [3:0]       fifo_pop;
  logic [3:0]       push_valid;
  logic [3:0][1:0]  push_pc;
  logic [3:0][14:0] push_entry;
  logic [3:0]       busy_set_valid;
  logic [3:0][8:0]  busy_set_index;
  logic [3:0]       queue_write_valid;
  logic [3:0][5:0]  queue_write_position;
  logic [3:0][12:0] queue_write_entry;
  logic [3:0]       tag_busy_event;
  logic [3:0]       tag_position_event;
  logic [2:0]       tag_error_count;

  rdp_tag_pipeline u_tag_pipeline (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .tag0_valid(tag0_valid),
    .tag0_pc(tag0_pc),
    .tag0_slot(tag0_slot),
    .tag0_pos(tag0_pos),
    .tag0_ready(tag0_ready),
    .tag1_valid(tag1_valid),
    .tag1_pc(tag1_pc),
    .tag1_slot(tag1_slot),
    .tag1_pos(tag1_pos),
    .tag1_ready(tag1_ready),
    .slot_busy(slot_busy),
    .position_valid(position_valid),
    .blocked(blocked),
    .fifo_count(fifo_count),
    .fifo_pop(fifo_pop),
    .push_valid(push_valid),
    .push_pc(push_pc),
    .push_entry(push_entry),
    .busy_set_valid(busy_set_valid),
    .busy_set_index(busy_set_index),
    .queue_write_valid(queue_write_valid),
    .queue_write_position(queue_write_position),
    .queue_write_entry(queue_write_entry),
    .tag_busy_event(tag_busy_event),
    .tag_position_event(tag_position_event),
    .tag_error_count(tag_error_count)
  );

  // Slot busy bitmap
  logic [3:0]      busy_clear_valid;
  logic [3:0][6:0] busy_clear_slot;

  rdp_slot_busy u_slot_busy (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .set_valid(busy_set_valid),
    .set_index(busy_set_index),
    .clear_valid(busy_clear_valid),
    .clear_slot(busy_clear_slot),
    .busy(slot_busy)
  );

  // Burst intake and reorder banks, one per pseudo-channel
  logic [3:0]       mark_valid;
  logic [3:0]       mark_port;
  logic [3:0][5:0]  mark_position;
  logic [3:0]       mark_poison;
  logic [3:0]       dropped_event;
  logic [3:0]       no_tag_event;
  logic [3:0]       lost_event;
  logic [3:0]       blocked_event;
  logic [3:0]       resume;
  logic [3:0]       bank_read_enable;
  logic [3:0][6:0]  bank_read_address;
  logic [3:0][255:0] bank_read_data;

  for (genvar pc = 0; pc < 4; pc++) begin : g_intake
    logic [3:0]  fifo_push;
    logic [14:0] fifo_head;
    logic [14:0] fifo_head_next;
    logic        fifo_empty;
    logic        write_enable;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign fifo_push[lane] = push_valid[lane] & (push_pc[lane] == 2'(pc));
    end

    rdp_slot_fifo u_slot_fifo (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .scan_enable(scan_en),
      .push_valid(fifo_push),
      .push_entry(push_entry),
      .pop(fifo_pop[pc]),
      .head(fifo_head),
      .head_next(fifo_head_next),
      .empty(fifo_empty),
      .count(fifo_count[pc])
    );

    rdp_pc_control u_pc_control (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .burst_valid(burst_valid[pc]),
      .burst_lost(burst_lost[pc]),
      .burst_poison(burst_poison[pc]),
      .stat_live(stat_live[pc]),
      .resume(resume[pc]),
      .fifo_head(fifo_head),
      .fifo_empty(fifo_empty),
      .fifo_pop(fifo_pop[pc]),
      .write_enable(write_enable),
      .mark_valid(mark_valid[pc]),
      .mark_port(mark_port[pc]),
      .mark_position(mark_position[pc]),
      .mark_poison(mark_poison[pc]),
      .blocked(blocked[pc]),
      .dropped_event(dropped_event[pc]),
      .no_tag_event(no_tag_event[pc]),
      .lost_event(lost_event[pc]),
      .blocked_event(blocked_event[pc])
    );

    // burst_data runs from the partition's output flops to the SRAM pins with no top register
    rdp_reorder_bank u_bank (
      .clock(core_clock),
      .write_enable(write_enable),
      .write_address_next(fifo_head_next[6:0]),
      .write_data(burst_data[pc]),
      .read_enable(bank_read_enable[pc]),
      .read_address(bank_read_address[pc]),
      .read_data(bank_read_data[pc])
    );
  end

  // Order queues
  logic [1:0][1:0][12:0] head_entry;
  logic [1:0][1:0]       drain_count;
  logic [1:0]            allow;

  for (genvar port = 0; port < 2; port++) begin : g_queue
    rdp_order_queue #(
      .PORT(1'(port))
    ) u_order_queue (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .scan_enable(scan_en),
      .write_valid(queue_write_valid[2*port +: 2]),
      .write_position(queue_write_position[2*port +: 2]),
      .write_entry(queue_write_entry[2*port +: 2]),
      .mark_valid(mark_valid),
      .mark_port(mark_port),
      .mark_position(mark_position),
      .mark_poison(mark_poison),
      .drain_count(drain_count[port]),
      .head_entry(head_entry[port]),
      .position_valid(position_valid[port])
    );
  end

  // Picks and bank reads
  logic [1:0][1:0]      picked_valid;
  logic [1:0][1:0][1:0] picked_pc;
  logic [1:0][1:0][3:0] picked_bank;
  logic [1:0][1:0][6:0] picked_slot;
  logic [1:0][1:0]      picked_poison;

  rdp_pick u_pick (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .head_entry(head_entry),
    .allow(allow),
    .drain_count(drain_count),
    .bank_read_enable(bank_read_enable),
    .bank_read_address(bank_read_address),
    .picked_valid(picked_valid),
    .picked_pc(picked_pc),
    .picked_bank(picked_bank),
    .picked_slot(picked_slot),
    .picked_poison(picked_poison),
    .clear_valid(busy_clear_valid),
    .clear_slot(busy_clear_slot)
  );

  // Read ports
  rdp_read_port u_read_port0 (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_enable(scan_en),
    .picked_valid(picked_valid[0]),
    .picked_pc(picked_pc[0]),
    .picked_bank(picked_bank[0]),
    .picked_slot(picked_slot[0]),
    .picked_poison(picked_poison[0]),
    .bank_read_data(bank_read_data),
    .rd_ready(rd0_ready),
    .rd_valid(rd0_valid),
    .rd_data(rd0_data),
    .rd_id(rd0_id),
    .rd_poison(rd0_poison),
    .allow(allow[0])
  );

  rdp_read_port u_read_port1 (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_enable(scan_en),
    .picked_valid(picked_valid[1]),
    .picked_pc(picked_pc[1]),
    .picked_bank(picked_bank[1]),
    .picked_slot(picked_slot[1]),
    .picked_poison(picked_poison[1]),
    .bank_read_data(bank_read_data),
    .rd_ready(rd1_ready),
    .rd_valid(rd1_valid),
    .rd_data(rd1_data),
    .rd_id(rd1_id),
    .rd_poison(rd1_poison),
    .allow(allow[1])
  );

  // Status registers
  rdp_status_registers #(
    .DESKEW_UI(DESKEW_UI)
  ) u_status_registers (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .scan_enable(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data[7:0]),
    .read_data(status_read_data),
    .parity_event(stat_parity),
    .corrected_event(stat_corrected),
    .uncorrectable_event(stat_uncorrectable),
    .dropped_event(dropped_event),
    .no_tag_event(no_tag_event),
    .lost_event(lost_event),
    .blocked_event(blocked_event),
    .tag_busy_event(tag_busy_event),
    .tag_position_event(tag_position_event),
    .tag_error_count(tag_error_count),
    .blocked(blocked),
    .live(stat_live),
    .resume(resume),
    .irq(irq)
  );

endmodule
