// C0: FIFO read side. An entry is read at the first core edge after the second synchronizer
// flop of the write pointer shows it. An entry with a lost count L first sends L beats marked
// lost, one per core cycle, then its data beat if it has one, and the next read waits for the
// entry's last beat.

module rdp_pc_fifo_read
  import rdp_pc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic                   core_run,
  input  logic [3:0]             write_code,
  input  logic [ENTRY_WIDTH-1:0] read_entry,
  output logic [FIFO_DEPTH-1:0]  read_select,
  output logic [3:0]             read_code,
  output logic                   beat_valid,
  output logic                   beat_lost,
  output logic                   beat_parity_error,
  output logic [255:0]           beat_data,
  output logic [31:0]            beat_check
);

  logic       read_lap;
  logic [2:0] read_index;
  logic [3:0] write_code_sync;
  logic       read;
  logic       held_valid;
  logic       held_has_data;
  logic [5:0] lost_left;
  logic       last_beat;
  logic       held_clock;

  // Write pointer synchronizer
  rdp_sync2 #(
    .WIDTH(4),
    .RESET_VALUE(fifo_code(1'b0, 3'd0))
  ) u_write_code_sync (
    .clock(core_clk),
    .reset_n(core_run),
    .data_in(write_code),
    .data_out(write_code_sync)
  );

  assign last_beat = (lost_left == '0) | (lost_left == 6'd1 & ~held_has_data);
  assign read = core_run & (write_code_sync != read_code) & (~held_valid | last_beat);

  // Read pointer
  // The entry select is kept one-hot in its own register, so the 296-bit read multiplexer is
  // driven straight from flops rather than through a decode of read_index.
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      read_lap <= 1'b0;
      read_index <= '0;
      read_select <= FIFO_DEPTH'(1);
      read_code <= fifo_code(1'b0, 3'd0);
    end else if (read) begin
      read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      if (read_index == 3'(FIFO_DEPTH - 1)) begin
        read_lap <= ~read_lap;
        read_index <= '0;
        read_code <= fifo_code(~read_lap, 3'd0);
      end else begin
        read_index <= read_index + 3'd1;
        read_code <= fifo_code(read_lap, read_index + 3'd1);
      end
    end
  end

  // Held entry
  rdp_clock_gate u_held_gate (
    .clock(core_clk),
    .enable(read),
    .test_enable(scan_en),
    .gated_clock(held_clock)
  );

  always_ff @(posedge held_clock) begin
    beat_data <= read_entry[255:0];
    beat_check <= read_entry[287:256];
    beat_parity_error <= read_entry[288];
    held_has_data <= read_entry[295];
  end

  // Beat sequence
  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      held_valid <= 1'b0;
      lost_left <= '0;
    end else if (read) begin
      held_valid <= 1'b1;
      lost_left <= read_entry[294:289];
    end else if (held_valid && last_beat) begin
      held_valid <= 1'b0;
      lost_left <= '0;
    end else if (held_valid) begin
      lost_left <= lost_left - 6'd1;
    end
  end

  assign beat_valid = held_valid;
  assign beat_lost = lost_left != '0;

endmodule
