// Expected returns of one read port, kept by request position
`timescale 1ns/1ps
module rdp_port_scoreboard #(
  parameter int PORT = 0
) (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [1:0]   rd_valid,
  input logic [511:0] rd_data,
  input logic [17:0]  rd_id,
  input logic [1:0]   rd_poison,
  input logic         rd_ready
);

  // what a position may return
  localparam int CLEAN = 0;
  localparam int POISON = 1;
  localparam int EITHER = 2;
  localparam int POISON_DATA = 3;

  logic         expect_valid [64];
  logic [8:0]   expect_id [64];
  logic [255:0] expect_data [64];
  int           expect_mode [64];
  bit           expect_owns [64];
  int unsigned  expect_burst_number [64];
  bit           expect_sent [64];

  int unsigned  head;
  int unsigned  outstanding;
  int unsigned  returned;
  int unsigned  returned_poison;
  int unsigned  errors;
  bit           enable_checks;

  // returns in arrival order, read by the controller to free slots
  logic [8:0]   log_id [1024];
  bit           log_owns [1024];
  realtime      log_time [1024];
  int unsigned  log_burst_number [1024];
  bit           log_carried_burst [1024];
  int unsigned  log_count;

  // previous cycle, for the hold rule while not ready
  logic [1:0]   held_valid;
  logic [511:0] held_data;
  logic [17:0]  held_id;
  logic [1:0]   held_poison;
  bit           held_stall;

  initial begin
    clear();
    returned = 0;
    returned_poison = 0;
    errors = 0;
    log_count = 0;
    enable_checks = 1;
    held_stall = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: read port %0d: %s", $realtime, PORT, text);
  endtask

  task automatic clear();
    for (int p = 0; p < 64; p++)
      expect_valid[p] = 0;
    head = 0;
    outstanding = 0;
  endtask

  task automatic add(input int unsigned pos, input logic [8:0] id, input logic [255:0] data,
                     input int mode, input bit owns, input int unsigned burst_number, input bit sent);
    if (expect_valid[pos])
      fail($sformatf("bench: position %0d added twice", pos));
    expect_valid[pos] = 1;
    expect_id[pos] = id;
    expect_data[pos] = data;
    expect_mode[pos] = mode;
    expect_owns[pos] = owns;
    expect_burst_number[pos] = burst_number;
    expect_sent[pos] = sent;
    outstanding++;
  endtask

  function automatic bit busy(int unsigned pos);
    return expect_valid[pos];
  endfunction

  task automatic relax(input int unsigned pos, input int mode);
    expect_mode[pos] = mode;
  endtask

  task automatic check_slot(input logic [8:0] id, input logic [255:0] data, input logic poison);
    int unsigned pos;

    pos = head;
    if (!expect_valid[pos]) begin
      fail($sformatf("id %03h returned at position %0d, which holds no accepted tag", id, pos));
      return;
    end
    if (id !== expect_id[pos])
      fail($sformatf("position %0d returned id %03h, expected %03h", pos, id, expect_id[pos]));
    case (expect_mode[pos])
      CLEAN: begin
        if (poison !== 1'b0)
          fail($sformatf("position %0d id %03h returned poisoned, expected clean data", pos, id));
        else if (data !== expect_data[pos])
          fail($sformatf("position %0d id %03h data %064h, expected %064h", pos, id, data, expect_data[pos]));
      end
      POISON: begin
        if (poison !== 1'b1)
          fail($sformatf("position %0d id %03h returned clean, expected poison", pos, id));
      end
      POISON_DATA: begin
        if (poison !== 1'b1)
          fail($sformatf("position %0d id %03h returned clean, expected poison", pos, id));
        else if (data !== expect_data[pos])
          fail($sformatf("position %0d id %03h poisoned data %064h, expected %064h", pos, id, data, expect_data[pos]));
      end
      default: begin
        if (poison === 1'b0 && data !== expect_data[pos])
          fail($sformatf("position %0d id %03h clean with data %064h, expected %064h", pos, id, data, expect_data[pos]));
        else if (poison !== 1'b0 && poison !== 1'b1)
          fail($sformatf("position %0d id %03h poison is unknown", pos, id));
      end
    endcase
    if (poison === 1'b1)
      returned_poison++;

    // A return carries its own burst only when the data match, clean or as expected poisoned data.
    // A flushed position is poisoned with whatever the slot held.
    log_id[log_count % 1024] = id;
    log_owns[log_count % 1024] = expect_owns[pos];
    log_time[log_count % 1024] = $realtime;
    log_burst_number[log_count % 1024] = expect_burst_number[pos];
    log_carried_burst[log_count % 1024] = expect_sent[pos] && id === expect_id[pos] && data === expect_data[pos]
                                          && (poison === 1'b0 || expect_mode[pos] == POISON_DATA);
    log_count++;
    expect_valid[pos] = 0;
    head = (pos + 1) % 64;
    outstanding--;
    returned++;
  endtask

  // transfers at the clock edge
  always @(posedge core_clk) begin
    if (core_rst_n && enable_checks) begin
      if (held_stall && (rd_valid !== held_valid || rd_id !== held_id || rd_poison !== held_poison
                         || (rd_valid[0] && rd_data[255:0] !== held_data[255:0])
                         || (rd_valid[1] && rd_data[511:256] !== held_data[511:256])))
        fail("read port changed while it was not ready");
      if (rd_valid === 2'b10)
        fail("lane 1 valid without lane 0");
      if (rd_ready) begin
        if (rd_valid[0] === 1'b1)
          check_slot(rd_id[8:0], rd_data[255:0], rd_poison[0]);
        if (rd_valid[1] === 1'b1)
          check_slot(rd_id[17:9], rd_data[511:256], rd_poison[1]);
      end
      if (^rd_valid === 1'bx)
        fail("read valid is unknown");
    end
    held_stall = core_rst_n && !rd_ready && rd_valid != 2'b00;
    held_valid = rd_valid;
    held_data = rd_data;
    held_id = rd_id;
    held_poison = rd_poison;
  end

endmodule
