// Interrupt, status, block event, resume and event counter registers

// Events from the partitions, the burst intake and the tag pipeline are counted and collected
// in IRQ_STATUS in the cycle in which they happen, and block events also per pseudo-channel in
// PC_EVENT. A write to a counter clears it but keeps that cycle's increment, and a status bit
// set in the cycle of its W1C write stays set, so that no event is lost.

module rdp_status_registers #(
  parameter int DESKEW_UI = 4
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [7:0]  access_data,
  output logic [31:0] read_data,

  input  logic [3:0]  parity_event,
  input  logic [3:0]  corrected_event,
  input  logic [3:0]  uncorrectable_event,
  input  logic [3:0]  dropped_event,
  input  logic [3:0]  no_tag_event,
  input  logic [3:0]  lost_event,
  input  logic [3:0]  blocked_event,
  input  logic [3:0]  tag_busy_event,
  input  logic [3:0]  tag_position_event,
  input  logic [2:0]  tag_error_count,
  input  logic [3:0]  blocked,
  input  logic [3:0]  live,

  output logic [3:0]  resume,
  output logic        irq
);

  localparam logic [9:0] ADDRESS_INFO = 10'h000;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDRESS_PC_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_PC_RESUME = 10'h004;
  localparam logic [9:0] ADDRESS_PC_EVENT = 10'h005;
  localparam logic [9:0] ADDRESS_TAG_ERRORS = 10'h020;
  localparam logic [7:0] VERSION = 8'h01;

  logic write_access;

  assign write_access = access_valid & access_write;

  // Counters
  logic [3:0][15:0] parity_count;
  logic [3:0][15:0] corrected_count;
  logic [3:0][15:0] uncorrectable_count;
  logic [3:0][15:0] dropped_count;
  logic [15:0]      tag_error_total;

  for (genvar pc = 0; pc < 4; pc++) begin : g_pc_counters
    localparam logic [9:0] BASE = 10'h010 + 10'(4 * pc);

    rdp_event_counter u_parity (
      .clock(clock),
      .reset_n(reset_n),
      .clear(write_access && access_address == BASE),
      .increment({2'b00, parity_event[pc]}),
      .count(parity_count[pc])
    );

    rdp_event_counter u_corrected (
      .clock(clock),
      .reset_n(reset_n),
      .clear(write_access && access_address == BASE + 10'd1),
      .increment({2'b00, corrected_event[pc]}),
      .count(corrected_count[pc])
    );

    rdp_event_counter u_uncorrectable (
      .clock(clock),
      .reset_n(reset_n),
      .clear(write_access && access_address == BASE + 10'd2),
      .increment({2'b00, uncorrectable_event[pc]}),
      .count(uncorrectable_count[pc])
    );

    rdp_event_counter u_dropped (
      .clock(clock),
      .reset_n(reset_n),
      .clear(write_access && access_address == BASE + 10'd3),
      .increment({2'b00, dropped_event[pc]}),
      .count(dropped_count[pc])
    );
  end

  rdp_event_counter u_tag_errors (
    .clock(clock),
    .reset_n(reset_n),
    .clear(write_access && access_address == ADDRESS_TAG_ERRORS),
    .increment(tag_error_count),
    .count(tag_error_total)
  );

  // Interrupt status
  logic [7:0] irq_set;
  logic [7:0] irq_status;
  logic [7:0] irq_clear;

  assign irq_set = {|corrected_event, |uncorrectable_event, |parity_event, |blocked_event,
                    |lost_event, |no_tag_event, |tag_position_event, |tag_busy_event};
  assign irq_clear = (write_access && access_address == ADDRESS_IRQ_STATUS) ? access_data[7:0] : 8'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // Interrupt enable
  logic [7:0] irq_enable;
  logic       enable_clock;

  rdp_clock_gate u_enable_gate (
    .clock(clock),
    .enable((write_access && access_address == ADDRESS_IRQ_ENABLE) || !reset_n),
    .test_enable(scan_enable),
    .gated_clock(enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    if (!reset_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= access_data[7:0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Block events
  logic [3:0] pc_event;
  logic [3:0] pc_event_clear;

  assign pc_event_clear = (write_access && access_address == ADDRESS_PC_EVENT) ? access_data[3:0] : 4'd0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pc_event <= '0;
    end else begin
      pc_event <= (pc_event & ~pc_event_clear) | blocked_event;
    end
  end

  // Resume
  assign resume = (write_access && access_address == ADDRESS_PC_RESUME) ? access_data[3:0] : 4'd0;

  // Read back
  always_comb begin
    read_data = '0;
    case (access_address)
      ADDRESS_INFO: begin
        read_data[4:0] = 5'(DESKEW_UI);
        read_data[15:8] = VERSION;
      end
      ADDRESS_IRQ_STATUS: read_data[7:0] = irq_status;
      ADDRESS_IRQ_ENABLE: read_data[7:0] = irq_enable;
      ADDRESS_PC_STATUS: read_data[7:0] = {live, blocked};
      ADDRESS_PC_EVENT: read_data[3:0] = pc_event;
      ADDRESS_TAG_ERRORS: read_data[15:0] = tag_error_total;
      default: begin
        for (int pc = 0; pc < 4; pc++) begin
          if (access_address == 10'h010 + 10'(4 * pc)) begin
            read_data[15:0] = parity_count[pc];
          end
          if (access_address == 10'h011 + 10'(4 * pc)) begin
            read_data[15:0] = corrected_count[pc];
          end
          if (access_address == 10'h012 + 10'(4 * pc)) begin
            read_data[15:0] = uncorrectable_count[pc];
          end
          if (access_address == 10'h013 + 10'(4 * pc)) begin
            read_data[15:0] = dropped_count[pc];
          end
        end
      end
    endcase
  end

endmodule
