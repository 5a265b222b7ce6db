Both levels placed at the window of 4
=====================================

Runs, on the RTL with ``DESKEW_UI`` = 4:

* ``make pc-place PC_BUILD=build/pc4 PC_THREADS=4`` (synthesis 13,014 cells, then our stages).
* ``make top-pc-views TOP_BUILD=build/top4 TOP_VIEW_INPUT=build/pc4/3_4_detail_place.odb``,
  one corner a session.
* ``make top-place TOP_BUILD=build/top4 TOP_PC_LEF=build/top4/pc_views/rdp_pc.lef
  TOP_PC_LIB=build/top4/pc_views/rdp_pc_slow.lib NUM_CORES=6``, with RVT barred but for the clock
  gate at both levels.

Timing is at SS with 5% derates, the specification's uncertainty, placement parasitics and ideal
clocks; the partition is seen by the top through its placed timing view.

.. list-table::
   :header-rows: 1

   * - Figure
     - rdp_pc
     - rdp_top
   * - outline
     - 51.9 x 97.2 um
     - 226.4 x 190.1 um
   * - placed cells (no taps, fill or blocks)
     - 13,268
     - 46,203
   * - SLVT share of cells
     - 7.1%
     - 9.6%
   * - utilization
     - 51.9% (limit 56%)
     - 47.4% of the band's rows, 54.9% of the rows outside the SRAM channel blockages (limit 52%)
   * - setup WNS, TNS
     - rck +7.8 ps, core_clk +39.3 ps, 0
     - core_clk +3.4 ps, 0
   * - hold WNS
     - +37.0 ps
     - +8.8 ps
   * - floorplan check
     - PASS (8 chains of 486 to 505 flops)
     - PASS (12 chains of 709 to 710 flops, NoC 33.5% of M7 tracks)

The block holds 4 x 13,268 + 46,203 = 99,275 placed cells, 2.3% above the 97,000 target, before
clock trees and hold buffers.

The top's worst paths::

   u_tag_pipeline.tag0_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)               887.31  883.89    3.42 (MET)
   g_queue[0].u_order_queue.g_entry[2].u_status_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  852.09  812.70   39.40 (MET)
   u_pc0/phy_data[175] (rdp_pc)                                              630.31  384.29  246.03 (MET)

The ``tag0_ready`` path starts at the tag inputs (470 ps input delay) and runs through nine gates
into the ready flop. It met by 31.3 ps in the previous top placement and failed by 111 ps in one
before that on the same netlist, so it is fragile. Registering the room count and reserving room
for the tags of one more cycle would make it robust, at the cost of four write-slot FIFO entries
of tag lead.

.. image:: images/04_rdp_pc_place.png
   :width: 200

.. image:: images/04_rdp_top_place.png
   :width: 500

Global route of the placed top (``make top-congestion``, 300 s) ended with no overflow on any
layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              412150        185338           44.97%             0 /  0 /  0
   M3              637590        270682           42.45%             0 /  0 /  0
   M4              558603        234139           41.92%             0 /  0 /  0
   M5              557207        162462           29.16%             0 /  0 /  0
   M6              514707        122560           23.81%             0 /  0 /  0
   M7              331117         37049           11.19%             0 /  0 /  0

With global-route parasitics and no repair, setup is -34.8 ps (TNS -406 ps) and hold +9.2 ps.
The worst endpoints are the SRAM write address (``g_intake[1].u_bank.g_sram[3]``, -34.8 ps) and
an order-queue status clock-gate enable (-30.5 ps). A repair at global route closed the same
paths in an earlier trial of this floorplan (+2.8 ps), but the planned SRAM write clocks about
100 ps early will take 100 ps from the write-address paths, so those need a pipeline stage or a
shorter path before the clock tree.

Not run on these databases: clock trees, detailed routing, the FF corner and sign-off.
