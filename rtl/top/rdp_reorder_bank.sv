// Reorder bank of one pseudo-channel: 128 slots of 256 bits in four SRAMs

module rdp_reorder_bank (
  input  logic         clock,
  input  logic         write_enable,
  input  logic [6:0]   write_address_next,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [255:0] read_data
);

  // SRAM k holds bits 64k..64k+63 of every slot
  for (genvar k = 0; k < 4; k++) begin : g_sram
    // Each SRAM has its own copy of the slot FIFO's head slot, placed beside its pins, so
    // that its write address starts from a flop next to it.
    (* keep *) logic [6:0] write_address;

    always_ff @(posedge clock) begin
      write_address <= write_address_next;
    end

    rdp_bank_sram u_sram (
      .read_clock(clock),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[64*k +: 64]),
      .write_clock(clock),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data[64*k +: 64]),
      .write_mask({64{1'b1}})
    );
  end

endmodule
