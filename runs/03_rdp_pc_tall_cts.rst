rdp_pc tall outline, LVT first, clock trees and global route
============================================================

Runs: ``make pc-place``, ``make pc-cts`` and ``make pc-route`` at 4 threads on the partition RTL at
a window of 8 (before the window choice of record 02), with the flow of the commit that added the
clock tree stages. Synthesis trials ran at 2 threads each on the earlier outline.

Synthesis mapping was chosen first, by cells and placed slack:

.. list-table::
   :header-rows: 1

   * - Mapping
     - synthesized cells
     - placed cells
     - WNS rck / core_clk (ps)
   * - ``SYNTH_ARGS = -noabc``
     - 14,968
     - 15,100
     - +16.6 / +30.7
   * - stock ABC script
     - 14,923
     - 15,068
     - -0.4 / +53.3
   * - ``ABC_AREA = 1``
     - 14,769
     - 14,933
     - +4.2 / +81.8

``ABC_AREA = 1`` was kept, as the fewest cells with every slack positive. Flops and the 1,348
capture delay cells are 38% of the partition and do not move with the mapping.

The outline is now tall, 52.0 x 99.4 um of core, and every RVT cell but ``ICGx1_ASAP7_75t_R`` is
barred (RVT is now the 11 clock gates, SLVT 6.9% after the trees).

.. list-table::
   :header-rows: 1

   * - Stage
     - cells
     - utilization
     - setup rck / core_clk (ps)
     - hold rck / core_clk (ps)
   * - placed
     - 14,948
     - 51.9%
     - +11.1 / +58.5
     - +37.0 / +37.2
   * - clock trees and repair
     - 16,232
     - 54.7%
     - +9.2 / +61.5
     - +13.2 / +12.8
   * - global route (its parasitics)
     - 16,232
     - 54.7%
     - +10.9 (worst)
     - +9.1 (worst)

Clock trees at SS: rck 193 to 261 ps (skew 68 ps), core_clk 144 to 195 ps (skew 51 ps), the
capture flops 197 to 201 ps. The lane arrival spread at the capture flops is 12.8 ps (max) and
14.4 ps (min), against 40 ps. Global route: no overflow on any layer, usage M2 32.6%, M3 48.0%,
M4 10.8%, M5 16.9%, M6 0.03%.

.. image:: images/03_rdp_pc_cts.png
   :width: 300

What went wrong on the way and what fixed it:

* The first tree run reached 56.8% utilization, over 56%, because the trees and 990 hold
  buffers (mostly on scan-in pins) add about 3 points. The floorplan's growth factor went from
  1.06 to 1.11, and the next run ended at 54.7%.
* The capture flops, 24 to 34 rows deep and spread over many tree leaves, gave a lane arrival
  spread of 38.7 ps (max) and 43.7 ps (min), over the limit at the fast delays. They now hang
  under one ``BUFx16f`` at their centre before the tree is built, which brought the spread to
  about 12 ps.
* With the default tree settings rck skew was 104 ps. Clusters of 30 sinks within 60 um, and the
  rck test mux upsized from ``AO21x1`` to ``AO21x2``, brought it to 57 to 68 ps.
* The clock gates were still ``dont_touch`` from placement repair and stopped the tree builder
  (ODB-0370). The tree stage now lifts that and sets it back.

Open after this run: hold at FF after the trees (a separate FF report on the repaired database
gave rck -4.9 ps on 48 endpoints and core_clk -3.1 ps on 13, because repair covers SS only); rck
insertion about 230 ps against the planned 150 ps; detailed route was started and had 1,968
violations at 80% of its first iteration after 14 minutes. Not run: extraction, the FF corner in
repair, sign-off.
