WHIPCORD-RDP integration
========================

``rdp_top`` is the read data path of two HBM4 channels, and sixteen of them serve one 2,048-bit
stack interface. The block is a wide rectangle of 226.368 x 196.560 um (44,495 um2). Its south
edge abuts the PHY and carries the four PHY words with their forwarded clocks and resets. Its
north edge carries the tag and read ports to the memory controller, the register port,
``core_clk``, ``core_rst_n`` and the test pins. The base die's NoC crosses the block on M7, and
the die above feeds its supplies through a bump array over the whole outline. The ports and
their protocols are specified in the document "WHIPCORD-RDP interface", and the design, with
the derivation of its sizes, in "WHIPCORD-RDP specification".

The block to integrate is release 1.3: ECO 1 (below) on release 1.2's routed top, with release
1.2's partition unchanged. Run 25 built both release levels and the ECO from an empty build
folder and passed sign-off and ``signoff run --release`` at ``rdp_pc``, ``rdp_top`` and
``rdp_top_eco1`` (README and record 25). ``make handoff HANDOFF_RUN=25`` wrote release 1.2's
views into ``build/handoff`` and the ECO top's views beside them into ``build/handoff/eco1``;
the partition's views are release 1.2's in both. Release 1.2 itself was signed off by run 22,
and run 25 repeated every one of its sign-off figures. Release 1.2 changes only the bench's
SRAM model against release 1.1, and every view it hands off (but the write dates in the GDS and
SPEF files) is byte-identical to run 20's, so the figures of run 20 below hold for it. Figures
below name the run that made them.

Run 27 built every level again with one ``make -j2 signoff`` from an empty build folder. The
partition and release 1.2's top came out byte-identical to run 26's, and so did their hand-off
views but for write dates. ECO 1's last hold stage now slows launching registers too, so the
ECO top has seven RVT flops where run 26 had three, and its netlist, SPEF and timing views
(``make handoff HANDOFF_RUN=27``, ``build/handoff/eco1``) replace run 26's. Its hold in func at
FF rose from +5.45 to +7.03 ps, and every other figure below is unchanged (README and record
27).

The partition's constraints bound each FIFO pointer path to 400 ps (specification, The
clock-crossing FIFO). Run 26 built every level again with the bound. Its partition and the
partition's timing views are byte-identical to release 1.3's, its sign-off passed at all three
configurations, and ``make handoff HANDOFF_RUN=26`` wrote and read back every view again
(README and record 26). The partition's hand-off SDC of mode ``func`` now holds the two bounds.
The routed pointer paths take 206.4 ps (write) and 145.8 ps (read) at SS in every copy. They lie
wholly inside the partition, so the top adds nothing to them.

ECO 1
-----

ECO 1 adds an interrupt when an event counter saturates and reads version 0x02 in ``INFO``
(specification, ECO 1: counter saturation interrupt). A driver reads the version before it
enables ``IRQ_ENABLE`` bit 8, and writes 0 to bits that its version does not name (design
review E6). The ECO is made as a base-layer ECO on the routed top of release 1.2. Both levels
sit at their utilization limits, so the layout holds no spare cells. The ECO's 180 gates and 2
registers go into free sites next to the status registers, and 51 hold delay cells go beside
register inputs across the top. The partitions, the ports, the outline and the place of every
cell of release 1.2 stay as they were (sign-off's ``frozen`` check, record 25). 146 cells of
the release changed Vt in the routed stages: 139 in the release's own Vt stages, and seven
flops to RVT for hold in the ECO's last stage (six launching and one capturing a short hop).
Every net was routed again, so the top's SPEF, its timing abstract and its hold figures are
the ECO's own and replace release 1.2's: setup +20.5 ps at SS, hold +5.42 ps at FF (record
27). The interface's ports and
protocols do not change.

Both new registers hang on top chain 38 (``scan_in[38]`` to ``scan_out[38]``, on ``core_clk``
in shift through ``scan_clk``). ``IRQ_STATUS`` bit 8 sits between ``irq_status[2]`` and
``pc_event[3]``, and ``IRQ_ENABLE`` bit 8 between ``irq_enable[5]`` and ``irq_enable[6]``. Each
top scan flop has only a QN output, so each new flop inverts what passes it. Chain 38 grows from
715 to 717 flops and keeps its polarity (1: a bit comes out inverted, since each of the 717
flops inverts, as each of the 715 did). A bit that passes only one of the two new flops comes
out inverted against release 1.2's pattern, so test patterns for chain 38 must be generated
again. Every other chain keeps its length and polarity (scan shift simulation of record 25's
database, 44 chains, against release 1.2's in the same run).

Views
-----

The views are written from the routed databases by ``make handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of ``rdp_top`` with the four partitions and the 16 SRAMs merged
   * - LEF
     - abstract of ``rdp_top``: signal pins on M5, one obstruction over every layer that the block
       uses, M7 open over the NoC tracks and the M9 supply straps as the ``VDD`` and ``VSS`` pins
   * - Liberty
     - timing abstract of ``rdp_top`` in mode ``func`` at SS (0.63 V, 100 C), TT and FF
   * - netlist
     - Verilog netlists of ``rdp_top`` and ``rdp_pc``, with the scan chains stitched
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - ``flow/sdc/rdp_top.sdc``, one constraint set per mode (``func`` and ``shift``)

``make handoff HANDOFF_RUN=22`` built the views from run 22's databases and read each back
once (HANDOFF PASS), as ``make handoff HANDOFF_RUN=20`` did for run 20. The LEF and GDS load together in KLayout with every pin on its metal, and the
netlist, SPEF and SDC of each mode give the same slack as the session that wrote them.

The Liberty abstract of ``rdp_top`` is written by ``write_timing_model`` in a flat session of
both netlists, which builds the model without the SDC's 5% derates. A session that reads the
abstract derates its clock-to-output arcs like any cell arc, but no setup or hold arc, so every
setup and hold value is raised by what the derates add to the required time at its port in the
flat session, as in the partition's views. Read back against flat timing of the same netlists,
on run 20's routed databases, the abstract then matches the flat slack within 0.01 ps at every
input with a clocked budget, at SS, TT and FF. Without that correction the inputs were
optimistic by 20.8 to 35.3 ps at SS, 15.0 to 26.0 ps at TT and 11.8 to 20.8 ps at FF (measured
on the first clean build, 19a), which is what run 18's abstract carries. The outputs keep a
difference:

.. list-table::
   :header-rows: 1

   * - Corner
     - Outputs, setup
     - Outputs, hold
   * - SS
     - -15.8 to -1.6 ps
     - +32.8 to +64.0 ps
   * - TT
     - -10.2 to -1.2 ps
     - +20.8 to +44.6 ps
   * - FF
     - -7.3 to -0.9 ps
     - +14.4 to +32.5 ps

The figures are the abstract's slack less the flat slack at each port with a clocked budget, so
a positive one is optimistic. Each output keeps the delay of its slowest path, and hold needs the
fastest, so hold at the outputs is optimistic through the abstract. Integration should take the
hold figure of the table as margin at the block's outputs, or time the block from its netlist
and SPEF. Ports bounded only by a maximum delay that ignores clock latency (the register port,
the resets and the partitions' scan ports) are timed from the netlist. Figures that rest on the
kit's SRAM model are estimates, as listed under `Estimates`_.

Partition timing views
~~~~~~~~~~~~~~~~~~~~~~

The top is built and signed off with one Liberty view of ``rdp_pc`` per corner, written by
``make pc-views`` from the routed partition and its extracted parasitics. ``write_timing_model``
builds the model without the SDC's 5% derates. A session that reads the view derates its
clock-to-output arcs like any cell arc, but no setup or hold arc, so the view raises every setup
and hold value by what the derates add to it in the partition's own timing. Under a wrapper with
the top's derates, the views then match the partition's own derated timing within 0.01 ps at
every input and within 1.1 ps in clock-to-output, at SS and FF. Before that correction they were
optimistic at the inputs by 11.6 to 25.2 ps at SS and 6.8 to 13.8 ps at FF. These figures come
from the partition built by the flow of commit 4e9dbee, whose database the correction leaves
unchanged.

One difference remains. A Liberty arc holds a single delay, and the view's clock-to-output is
that of the slowest path, while hold needs the fastest. Hold on a path launched from a
partition output is therefore optimistic through the view:

.. list-table::
   :header-rows: 1

   * - Corner
     - Output hold optimism
     - Early cell derate on ``u_pc0`` to ``u_pc3`` that removes it
   * - SS
     - 12.3 to 23.4 ps
     - 0.887
   * - TT
     - 8.3 to 14.7 ps
     - 0.897
   * - FF
     - 5.8 to 9.9 ps
     - 0.904

A chip session that times the block through these views must take that margin on hold at the
partitions' outputs, or set the early derate of the table on the four instances in place of
0.95 (for example ``set_timing_derate -early -cell_delay 0.887 [get_cells u_pc*]`` at SS). The
views also assume an ideal edge at the partition's pins, so flat timing includes the effect of
the transitions that the top delivers there: 40 ps at ``core_clk`` adds about 10 ps to every
clock-to-output at SS. That, and not the derates, is why the top's flow keeps 32 ps of extra
setup margin on paths from a partition (specification, Closure margins), and why the top's setup
repair before and at global route derates the partitions' arcs 8% late instead of 5%: in run 19
the path from ``u_pc3``'s ``burst_valid`` to a slot FIFO head read +7.4 ps through the view and
-2.7 ps flat, and in run 20 the worst such path read +21.5 ps flat.

Placement in the chip
---------------------

The block's south edge lies against the PHY. It holds these objects, given in the block's own
coordinates as run 16's routed block has them.

.. list-table::
   :header-rows: 1

   * - Object
     - Position (um)
   * - ``u_pc0`` to ``u_pc3``, 51.948 x 97.200 um each, R0
     - x = 0, 58.320, 116.208 and 174.096, y = 4.320
   * - port strip (one buffer for each PHY, word-clock and reset port)
     - y = 0 to 4.320, below the partitions
   * - channels between the partitions
     - 6.372, 5.940 and 5.940 um wide
   * - SRAM row, 16 ``fakeregfile_128x64`` in mirrored pairs, 8.36 x 33.60 um each
     - y = 120.960 to 154.560
   * - rows left empty at the north and south edges
     - 1.08 um (four rows) at each edge

The partitions sit under the PHY slices of their own pseudo-channels, ``u_pc0`` in the west.
The PHY pin order on the south edge is that of the PHY's black-box view below, so the PHY must
abut with each of its pins facing the matching block pin.

Pins
----

Every signal pin is an M5 rectangle 24 nm wide and 300 nm deep at the die edge, on an M5 track
(48 nm pitch from 12 nm). The 2,663 signal pins are 1,356 on the south edge and 1,307 on the
north edge. There are no pins on the east and west edges.

South edge
~~~~~~~~~~

Each top pin of partition ``K`` stands straight below the partition's own south pin, so its x is
the partition's x plus the pin's x in the partition's LEF (``rdp_pc.lef``, from
``make pc-views``). In a partition, west to east, the 339 pins are lanes 0 to 20, then
``phy_valid``, ``rck`` and ``rck_rst_n``, then lanes 21 to 41 (``flow/common/phy_pins.tcl``).
Each lane's eight pins are ``phy_data[8l]`` to ``phy_data[8l+7]`` in that order, 96 nm apart,
and the 43 groups are spread evenly along the partition's core, about 1.158 um from one group's
centre to the next.

.. list-table::
   :header-rows: 1

   * - Pins
     - x in ``rdp_pc`` (um)
     - x in ``rdp_top`` for K = 0, 1, 2, 3 (um)
   * - ``phyK_data[0]``
     - 1.308
     - 1.308, 59.628, 117.516, 175.404
   * - ``phyK_data[167]`` (last bit of lane 20)
     - 25.164
     - 25.164, 83.484, 141.372, 199.260
   * - ``phyK_valid``
     - 25.884
     - 25.884, 84.204, 142.092, 199.980
   * - ``rckK``
     - 25.980
     - 25.980, 84.300, 142.188, 200.076
   * - ``rckK_rst_n``
     - 26.076
     - 26.076, 84.396, 142.284, 200.172
   * - ``phyK_data[168]`` (first bit of lane 21)
     - 26.796
     - 26.796, 85.116, 143.004, 200.892
   * - ``phyK_data[335]``
     - 50.604
     - 50.604, 108.924, 166.812, 224.700

North edge
~~~~~~~~~~

Read data stands above the slice column that produces it, each partition's scan pins stand above
the partition's east end, and the other ports are in one group at the middle. Read data pins
are 144 nm apart and the others 96 nm apart.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Pins, west to east
   * - 9.132 to 45.852
     - ``rd0_data`` bits 0 to 63 and 256 to 319, then ``rd1_data`` bits 0 to 63 and 256 to 319
   * - 49.404 to 50.844
     - ``scan_in[7:0]``, ``scan_out[7:0]`` (partition 0)
   * - 65.916 to 102.636
     - ``rd0_data`` bits 64 to 127 and 320 to 383, then the same bits of ``rd1_data``
   * - 102.732 to 125.196
     - ``rd0_id``, ``rd0_poison``, ``rd0_ready``, ``rd0_valid``, ``tag0_pc``, ``tag0_pos``,
       ``tag0_ready``, ``tag0_slot``, ``tag0_valid``, ``cfg_ack``, ``cfg_addr``, ``cfg_rdata``,
       ``cfg_req``, ``cfg_wdata``, ``cfg_write``, ``irq``, ``core_clk`` (117.132), ``core_rst_n``,
       ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[43:32]``, ``scan_out[43:32]``,
       ``tag1_pc``, ``tag1_pos``, ``tag1_ready``, ``tag1_slot``, ``tag1_valid``, ``rd1_id``,
       ``rd1_poison``, ``rd1_ready``, ``rd1_valid``
   * - 125.292 to 160.524
     - ``rd0_data`` bits 128 to 191 and 384 to 447, then the same bits of ``rd1_data``
   * - 165.612 to 167.052
     - ``scan_in[23:16]``, ``scan_out[23:16]`` (partition 2)
   * - 180.396 to 217.116
     - ``rd0_data`` bits 192 to 255 and 448 to 511, then the same bits of ``rd1_data``
   * - 220.812 to 222.252
     - ``scan_in[31:24]``, ``scan_out[31:24]`` (partition 3)

Buses run in bit order. Partition 1's scan pins fall inside the middle group, so from
``scan_in[8]`` at 107.820 to ``scan_out[15]`` at 110.700 they alternate with the group's own pins,
from ``tag0_slot[13]`` to ``cfg_rdata[0]``. The positions are those of run 16's routed block, as
``flow/rdp_top/2_1_floorplan.tcl`` places them.

The PHY's black-box view
------------------------

The PHY of pseudo-channel ``K`` drives these pins across the abutment. Its view for simulation
is ``tb/rdp_phy_model.sv``, its timing is the input delay below, and its pin order is the one
above, which the partition's pin script and the PHY view share.

.. list-table::
   :header-rows: 1

   * - PHY output
     - Block pin
     - Behaviour
   * - word clock
     - ``rckK``
     - 1.0 GHz, forwarded with the data, no chip buffering between PHY and block
   * - word, 42 lanes of 8 UI
     - ``phyK_data[335:0]``
     - launched on the rise of ``rckK``, valid at the block pin from 380 ps to 1,060 ps after
       that edge (clock-to-output 60 ps minimum, 380 ps maximum), captured on the next rise
   * - burst flag
     - ``phyK_valid``
     - same timing as the word, high with the word in which the lanes with slip 0 carry a burst
   * - reset of the rck side
     - ``rckK_rst_n``
     - active low, asserted asynchronously (see `Resets`_)

Bit ``8*l + u`` is UI ``u`` of physical lane ``l``. Lanes 0 to 31 are DQ, 32 to 35 DBI, 36 to 39
ECC, 40 parity and 41 the spare. The PHY trains each lane at its own boundary and assumes that
the block adds no lane-to-lane offset. The block's data-to-clock arrival spread across the 42
lanes is 13.0 to 13.6 ps at SS and 9.1 to 11.2 ps at FF for every copy under the routed top
(record 16, limit 40 ps), and 13.1 to 13.6 ps at SS and 9.1 to 11.3 ps at FF under the ECO 1
top (record 25, from the ECO database).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
     - In the block (record 16, SS)
   * - ``core_clk``
     - 941.2 ps (1.0625 GHz)
     - fabric PLL
     - asynchronous to every ``rckK``
     - flop arrival 441.6 to 573.5 ps from the pin, flops' mean 483.7 ps (insertion limit
       590 ps); 366.2 ps at most at FF
   * - ``rck0`` to ``rck3``
     - 1,000 ps
     - PHY of each pseudo-channel
     - mesochronous to each other, asynchronous to ``core_clk`` (16:17)
     - insertion 259.4 ps from the pin (limit 350 ps), skew 27.7 ps
   * - ``scan_clk``
     - 10 ns
     - tester
     - mode ``shift`` only
     - selected at the root of the core tree, so it takes the core tree's insertion

The latest flops of run 16 are the order queues', which its tree balanced 50 ps late. The tag
and read port budgets count from the mean arrival of ``core_clk`` at the block's registers, as the
specification requires. The chip's tree should therefore deliver ``core_clk``
to the block pin ahead of the fabric's port registers by the block's mean insertion, which the
Liberty abstract carries. The port registers' skew is 25.8 ps at SS (record 16, limit 47.1 ps).
The PHY budget counts from the ``rckK`` edge at the block pin, so ``rckK`` must reach the block on
the same abutment as ``phyK_data``.

Resets
------

``core_rst_n`` resets the core side of every partition and the whole top, and ``rckK_rst_n``
resets the rck side of partition ``K``. Each is active low, asserted asynchronously and released
through a two-flop synchronizer in its own clock, so a reset ends only while its clock runs. The
two sides of a partition also see each other's reset through synchronizers and run only while
both are out of reset, so partition ``K`` starts once ``core_clk`` and ``rckK`` both run and both
resets are released. A pulse of any length resets its domain fully, because the synchronizer
holds the internal reset for two edges after the pin rises.

At power-up:

#. Hold ``core_rst_n`` and every ``rckK_rst_n`` low, with ``test_mode`` and ``scan_en`` at 0.
#. Start ``core_clk`` and the four word clocks.
#. Release the resets in any order.
#. The memory controller writes each pseudo-channel's lane settings and resumes it, as the
   interface document describes under "Resuming a pseudo-channel", before it sends tags.

Each reset may also be asserted alone in operation. An rck reset is the way to restart one
pseudo-channel's path after the PHY retrains it. Assert ``rckK_rst_n`` before ``rckK`` stops or
changes, and release it once ``rckK`` is stable. The other three pseudo-channels keep running.
The reset inputs are bounded by a maximum delay of one core period and have no hold requirement.
What each reset does inside the block, and when the ports accept transfers again, is in the
interface document.

Test mode and scan
------------------

In mode ``func``, ``test_mode`` and ``scan_en`` are held at 0. In mode ``shift`` both are 1 and
only ``scan_clk`` runs (100 MHz). Capture is ``test_mode`` 1 and ``scan_en`` 0 on ``scan_clk``.
With ``test_mode`` at 1 every register of the block, the partitions' rck sides included, runs on
``scan_clk`` through the core tree. ``test_mode`` selects the clocks at plain multiplexers (one at
the root and one in each partition), so it should change only while ``core_clk``, ``scan_clk`` and
the word clocks are low, and every reset should be asserted before functional traffic follows a
test.

The block has 44 chains, each between ``scan_in[n]`` and ``scan_out[n]`` and each inside one level
and one clock tree. Every functional flop is on a chain, and only the reset synchronizers' flops
are outside.

.. list-table::
   :header-rows: 1

   * - ``n``
     - Chain
     - Tree in mode ``func``
     - Flops (run 16)
   * - ``8K`` to ``8K+5``
     - partition ``K``, chains 0 to 5
     - ``rckK``, through the partition's test mux
     - 502 to 505
   * - ``8K+6``, ``8K+7``
     - partition ``K``, chains 6 and 7
     - ``core_clk``
     - 486 and 487
   * - 32 to 43
     - top, chains 0 to 11
     - ``core_clk``
     - 709 to 710

The partition's chains are stitched inside the partition, in serpentine order over bands of four
rows. The top's twelve are stitched after global placement (``flow/rdp_top/3_2_place.tcl``),
each a strip of the band's flops in x order and serpentine in y, with the second flop of every
synchronizer right after its first. In the RTL ``scan_out[43:32]`` is tied to 0, and the
hand-off netlist has the stitched chains. A shift simulation of all 44 chains on the routed block
(record 16, 864 bits a chain) read no wrong bit.

Port budgets
------------

Budgets of the ``core_clk`` ports count from the mean clock arrival at the block's registers, in
mode ``shift`` from that of ``scan_clk``. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output loads 5 fF. These are the figures of ``flow/sdc/rdp_top.sdc`` and of the ``[[timing.port]]``
tables of the sign-off configuration and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Ports
     - Mode
     - Input delay max / min (ps)
     - Output delay max / min (ps)
   * - ``tagP_valid``, ``tagP_pc``, ``tagP_slot``, ``tagP_pos``
     - both
     - 470 / 0
     -
   * - ``tagP_ready``
     - both
     -
     - 425 / 0
   * - ``rdP_valid``, ``rdP_data``, ``rdP_id``, ``rdP_poison``
     - both
     -
     - 425 / 0
   * - ``rdP_ready``
     - both
     - 380 / 0
     -
   * - ``phyK_data``, ``phyK_valid``
     - ``func``
     - 380 / 60 against the ``rckK`` edge at the pin
     -
   * - ``phyK_data``, ``phyK_valid``
     - ``shift``
     - 380 / 60 against ``scan_clk``
     -
   * - ``scan_in``
     - ``func``
     - 470 / 0, and bits 31 to 0 have no timed path to the word clocks (``scan_en`` is 0)
     -
   * - ``scan_out``
     - ``func``
     -
     - 425 / 0, and bits 31 to 0 at most 941.2 ps from a word clock
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 4,000 / 0
     - 4,000 / 0
   * - ``scan_en``
     - both
     - 0 / 0
     -
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - both
     - at most 941.2 ps to any register, no hold check
     -
   * - ``cfg_ack``, ``cfg_rdata``, ``irq``
     - both
     -
     - at most 941.2 ps from any register, no hold check
   * - ``core_rst_n``, ``rck0_rst_n`` to ``rck3_rst_n``
     - both
     - at most 941.2 ps to any register, no hold check
     -

In mode ``shift`` the tester owns 40% of the scan period on each side. How much of the cycle each
budget leaves inside the block is in the specification, under "Port timing budgets".

Register port
-------------

The register port has no clock. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``,
raises ``cfg_req`` and holds all of them until it sees ``cfg_ack``. At chip level the address and
data must reach the block pins no later than ``cfg_req``, and ``cfg_ack``, ``cfg_rdata`` and
``irq`` must pass a synchronizer on the requester's side. The port carries the block events and
the resume writes, so it must be driven by the memory controller or by an agent that keeps the
controller's rules for it. The handshake, its timing and the register map are in the interface
document.

Power
-----

The block's supplies are ``VDD`` and ``VSS``, at 0.7 V in the power and IR checks (0.63 V at the
SS timing corner). M8 (east to west) and M9 (north to south) carry nothing but the grid, with
straps 2 um wide at a 6 um pitch, a VSS and a VDD strap in every period with 1 um between them.
On M9 the VSS straps lie at x = 6k to 6k + 2 um and the VDD straps at 6k + 3 to 6k + 5 um. The
M9 straps are the block's supply pins. Chip routing must not use M8 or M9 over the block.

Bump map
~~~~~~~~

The die above feeds the block through a bump every 30 um in both directions, each with a pad
16 um across, with VDD and VSS in alternate rows. The map is given in the block's coordinates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Rows (y, um)
     - Columns (x, um)
     - Bumps
   * - ``VDD``
     - 15, 75, 135, 195
     - 15 + 30k, k = 0 to 7
     - 32
   * - ``VSS``
     - 45, 105, 165
     - 15 + 30k, k = 0 to 7
     - 24

Under each pad the rail is fed at points 2 um apart along each of its M9 straps that the pad
covers, eight points on each strap at the row's y plus and minus 1, 3, 5 and 7 um. These feed
points are what the block's IR check assumes. ``flow/rdp_top/power_sources.tcl`` writes them from
the grid for the sign-off configuration, 616 points on VDD and 552 on VSS on the grid of run 16
(the counts of the 30 um run below).
The pads of the column at x = 225 um and of the VDD row at y = 195 um reach past the east and
north edges, and only the points on the block's own straps count. A bump pitch of 30 um with
16 um pads calls for the fine-pitch micro-bumps of a stacked die, and this is the block's
requirement on the die above. If the chip's bump array does not land on these positions, the IR
check must be run again with the chip's own feed points.

The pitch follows from the block's power density. The workload draws 204.5 mW at TT (record 16)
on 44,495 um2, which is 4.6 W/mm2, or 292 mA at 0.7 V. Of that, the 16 SRAMs take 134 mW, since
the checks count each at 8.4 mW (the 5.9 mW of its Liberty model at the workload's activity and
the specification's 2.5 mW on top), the four partitions 40.4 mW (10.1 mW each, run 12) and the
top's own cells about 30 mW. The M8 and M9 straps are already as wide
and as dense as the deck allows (M8.W.5 caps the width at 2 um, and M8.S.8 asks 1 um between
long edges), so the drop is set by the distance from a load to the nearest bump row of its rail,
and it grows about as the square of that distance. The earlier map had a bump every 40 um with
VDD and VSS in alternate rows, so each rail's rows were 80 um apart, and on the routed block of
record 16 VDD read 2.21% (15.5 mV) at the east SRAMs against the top's 1.7%. With the 30 um map
each rail's rows are 60 um apart, and (30/40)^2 of 15.5 mV predicts about 8.7 mV. The sign-off
IR check on the same routed database, fed at the points of the 30 um map, read 5.7 mV (0.82%) on
VDD and 9.5 mV (1.36%) on VSS outside the port strip. That run used a scratch copy of the
sign-off configuration and is not a recorded sign-off. VSS is now the worse rail, because the VDD
row at y = 135 um runs over the SRAM row (120.96 to 154.56 um) and the VSS rows lie about 30 um
from its middle.

.. list-table:: Static IR drop of the top (workload power at TT, each SRAM at 8.4 mW)
   :header-rows: 1

   * - Bump map
     - VDD outside the port strip
     - VDD in the port strip
     - VSS
     - Run
   * - 40 um
     - 2.21% (15.5 mV), east SRAMs
     - 7.99% (55.9 mV)
     - 1.16% (8.1 mV)
     - record 16, sign-off
   * - 30 um
     - 0.82% (5.7 mV)
     - 7.95% (55.7 mV)
     - 1.36% (9.5 mV)
     - record 16's database, scratch configuration

The port strip's VDD figure does not depend on the bump map. In record 16 the strip's M5 straps
had been cut back at the partitions' pins and no longer reached an M8 VDD strap, so the strip's
rails were fed along M1 and M2 only. The grid stage now starts the M8 pattern at the die's edge,
which puts a VDD strap (3 to 5 um) and a VSS strap (0 to 2 um) over the strip. Record 16
predates that grid, and no recorded run has been through the IR check with it yet.

The specification's 2% static limit is shared as 0.3% inside a partition and 1.7% in the top,
with each SRAM counted at 2.5 mW, because the drops of the two levels add. The routed partition
reads 0.212% on VDD and 0.153% on VSS (run 12). The chip's own grid drop comes on top of both.

NoC on M7
---------

The base die's NoC runs north to south across the block on M7. The block leaves it 8 of every
24 M7 tracks over the whole outline, in bundles 0.480 um wide every 1.536 um from x = 0 (M7
tracks at a 64 nm pitch from 16 nm), 148 bundles in all. That is one third of the tracks, read
as 33.5% by the floorplan check of run 04. The bundles are routing obstructions in the block's
own flow (``flow/rdp_top/2_2_pdn.tcl``), no wire, via or supply shape of the block stands on
them, and the LEF leaves M7 open over them. The block's own M7 wires and the M7 straps that feed
the partitions use the free stretch from 0.512 to 1.504 um of each period.

Estimates
---------

The kit's model of ``fakeregfile_128x64`` has timing at the typical corner only, so these figures
are estimates.

* Every SRAM arc in the SS and FF Liberty views, which the SDC derates by 10% either way
  (218 ps clock-to-output at TT).
* The internal SRAM paths: the read into the port registers (about 600 ps left after 240 ps of
  derated clock-to-output) and the write setup and hold, under write clocks taken early as the
  specification derives (Clocking, The core tree).
* The power of 204.5 mW and every IR figure above, since the SRAM power comes from that model
  and the specification's 2.5 mW per SRAM. The activity comes from the workload run without cell
  delays, so glitch power is left out, and each partition counts with the 10.1 mW of its own
  run.

The top's sign-off times the partitions through their Liberty abstracts. The flat timing check
across both levels on the routed netlists (record 16) reads setup -58.7 ps at SS and hold
-5.5 ps at FF, as sign-off does.

Rules for the memory controller
-------------------------------

The controller that drives the tag and read ports must keep these rules. Each is given in full,
with its reason, in the interface document, section "Rules for the memory controller".

#. Issue a DRAM read only after its tag handshake.
#. Send the tags of each pseudo-channel in the order of their DRAM reads.
#. Number each port's requests modulo 64 in return order, and reuse a position only after its
   return is accepted.
#. Name only free slots.
#. Keep the tag lead below 28 ns from the tag handshake to the burst leaving its partition.
#. Change the settings of a pseudo-channel only while it has no read outstanding, and let the
   word of its next read leave the PHY no sooner than 20 ns after ``cfg_ack`` of the last
   settings write.
#. Never have more reads outstanding to one pseudo-channel than its bank has slots (128).
#. Answer every block event in ``PC_EVENT``, with a drain and a new ``PC_RESUME`` whenever
   ``PC_STATUS`` shows the pseudo-channel blocked.
#. Send no tag for a pseudo-channel from seeing its block event until seeing it clear.
#. From seeing a pseudo-channel blocked, never issue a read to it that was not issued before.
#. After a core reset, drain and resume every pseudo-channel before tagging it.
