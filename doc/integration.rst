WHIPCORD-RDP integration
========================

``rdp_top`` is the read data path of two HBM4 channels. Sixteen of them serve one 2,048-bit
stack interface. The block's south edge abuts the PHY and carries the four PHY words with their
forwarded clocks. Its north edge carries the tag and read ports to the memory controller, the
register port, ``core_clk``, the resets and the scan pins. The base die's NoC crosses the block
on M7, and the block keeps one third of the M7 tracks free for it over its whole outline. This
note lists what the chip needs to place and connect one block. The ports and their protocols are
in the document "WHIPCORD-RDP interface", and the design in "WHIPCORD-RDP specification".

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of ``rdp_top`` with the four partitions and the 16 SRAMs merged
   * - LEF
     - abstract of ``rdp_top`` with pins, routing obstructions up to M7 and the M9 supply pins
   * - Liberty
     - timing abstract of ``rdp_top`` at SS (0.63 V, 100 C), TT and FF
   * - netlist
     - Verilog netlist of ``rdp_top`` and ``rdp_pc``
   * - SPEF
     - extracted parasitics of each level at SS and FF
   * - SDC
     - one constraint set per mode, ``func`` and ``shift``

The kit's SRAM model has timing at the typical corner only, so every SRAM arc in the SS and FF
views is an estimate. None of these views has been built yet.

Outline and placement
---------------------

The outline is a wide rectangle. The floorplan scripts compute it from the partitions' cell
area after synthesis, the partition utilization of 56% and the top's 52%, and from the track
demand of the SRAM band. The figure is given in the run record of the first placement. The
partitions sit along the south edge in order ``u_pc0`` to ``u_pc3`` from west to east, each
under the PHY slice of its own pseudo-channel, above a strip of port buffers 4.32 um tall. The
PHY pin order on the south edge is the same as the PHY's black-box view, so the PHY must abut
with its pins facing the matching pins.

Clocks and resets
-----------------

``core_clk`` (1.0625 GHz, from the fabric PLL) enters on the north edge. The block's own tree
is built to an insertion delay of at most 590 ps from the pin to every register, which is the
figure that the fabric's port registers are balanced to. The port budgets of the tag and read
ports count from the mean clock arrival at the block's registers, so the chip tree should deliver
``core_clk`` to the pin ahead of the fabric's port registers by the block's insertion. That
insertion has not been measured yet, since no clock tree has been built.

Each partition has its own forwarded clock. ``rckK`` must come from the PHY's word clock of
pseudo-channel ``K``, on the same abutment as ``phyK_data``, with no chip-level buffering between
them, because the PHY word's budget counts from the ``rckK`` edge at the block pin. The four rck
clocks need no relation to each other or to ``core_clk``. ``scan_clk`` (100 MHz) runs only in mode
``shift``, with ``test_mode`` and ``scan_en`` both 1. In mode ``func`` both must be held at 0.

``core_rst_n`` and ``rck0_rst_n`` to ``rck3_rst_n`` are active low, asserted asynchronously and
released through synchronizers inside the block. Each may be asserted alone. An rck reset of one
partition is the way to restart its path after the PHY retrains that pseudo-channel, and the
other three keep running. The reset inputs are bounded by a maximum delay of one core period in
the block's constraints and have no hold requirement.

Register port
-------------

The register port has no clock. The requester sets ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``, raises ``cfg_req`` and holds all of them until it sees ``cfg_ack``. The block
synchronizes ``cfg_req`` with two flops. Its constraints bound every register port input and
output by a maximum delay of one core period (941.2 ps) with no hold check. At chip level the
address and data must therefore reach the block pins no later than ``cfg_req``, and ``cfg_ack``,
``cfg_rdata`` and ``irq`` must pass a synchronizer on the requester's side. The port carries the
block events and the resume writes of the rules below, so it must be driven by the memory
controller or by an agent that keeps those rules for it. The register map is in the interface
document.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. Its grid has M8 and M9 straps over the whole
outline, and its supply pins are the M9 straps. The chip must feed the M9 straps at points spread
along each strap under each power bump of the die above, not at one point per bump. The grid is
sized for bumps every 40 um in both directions, with VDD and VSS in alternate rows and a 16 um
pad, and the block's static IR check assumes that map, with feed points every 2 um along each M9
strap under a pad. On the routed block of record 16 that check still misses on VDD (see the
README's open items). The 2% static drop limit
is shared as 0.4% inside a partition and 1.6% in the top, with each SRAM counted at 2.5 mW, and
the chip's own grid drop comes on top of that. M8 and M9 over the block belong to the block's
grid, and chip routing should not cross it on those layers.

Rules for the memory controller
-------------------------------

The controller that drives the tag and read ports must keep these rules. Each is given in full,
with its reason, in the document "WHIPCORD-RDP interface", section "Rules for the memory
controller".

#. Issue a DRAM read only after its tag handshake.
#. Send the tags of each pseudo-channel in the order of their DRAM reads.
#. Number each port's requests modulo 64 in return order, and reuse a position only after its
   return is accepted.
#. Name only free slots.
#. Keep the tag lead below 28 ns from the tag handshake to the burst leaving its partition.
#. Change the settings of a pseudo-channel only while it has no read outstanding.
#. Never have more reads outstanding to one pseudo-channel than its bank has slots (128).
#. Answer every block event in ``PC_EVENT``, with a drain and a new ``PC_RESUME`` whenever
   ``PC_STATUS`` shows the pseudo-channel blocked.
#. Send no tag for a pseudo-channel from seeing its block event until seeing it clear.
#. From seeing a pseudo-channel blocked, never issue a read to it that was not issued before.
#. After a core reset, drain and resume every pseudo-channel before tagging it.
