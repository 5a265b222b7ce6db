rdp_pc first placement
======================

Run: ``make pc-place`` at 4 threads on the partition RTL of commit dfeb14f and the flow of commit
dc56725, 7.7 minutes including synthesis (100 s) and global placement (137 s).

The partition was taken from ORFS synthesis (flat, ``SYNTH_ARGS = -noabc``, empty adder map) through
our own stages to a detail-placed database at the SS corner with 5% derates and the locked
uncertainty. Parasitics are placement estimates and the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (1,348 capture delay cells included)
     - 14,967
   * - flops (4 in reset synchronizers, unscanned)
     - 4,256
   * - die
     - 99.63 x 53.46 um
   * - utilization
     - 53.8%
   * - rck setup WNS / TNS
     - +26.2 / 0 ps
   * - core_clk setup WNS / TNS
     - +32.2 / 0 ps
   * - hold WNS (rck, core_clk)
     - +38.7, +37.2 ps
   * - worst register-to-register slack, core_clk
     - +338.5 ps (8 levels, syndrome to poison)
   * - PHY input to capture flop, rck
     - +237.1 ps (4 levels, the matched delay)

The worst endpoints are scan outputs, which are timed against their own clock in ``func``::

   rck       slack  26.2 ps, 1 levels, u_fifo_storage.g_entry[0].stored[93]$_DFF_P_/QN -> scan_out[2]
   core_clk  slack  32.2 ps, 1 levels, u_ecc_syndrome.syndrome[31]$_DFF_P_/QN -> scan_out[6]
   rck reg   slack 237.1 ps, 4 levels, phy_data[263] -> u_capture.captured_data[263]$_DFF_P_/D

.. image:: images/01_rdp_pc_place_wide.png
   :width: 600

The picture shows the data flow from the PHY pins at the south edge (capture in red, slip in
orange, lane decode in olive) through the FIFO (blue) to the ECC stages and the output registers
at the north edge. Settings registers are brown.

Findings and what followed
--------------------------

* The outline came out wide (97 x 51 um core) because the script took the plan's 55/105 ratio as
  width over height. The plan needs a tall partition, about 55 um wide, so that four partitions and
  three 6 um channels make the block's 240 um width under the SRAM band. The next run swaps it.
* About half of the cells were RVT, because the RVT libraries are loaded for the
  ``ICGx1_ASAP7_75t_R`` clock gate and synthesis then used them freely. The next run bars every RVT
  cell but that gate.
* Timing-driven placement removed 1,011 capture delay cells until they were set ``dont_touch``, and
  the clock gates' ``dont_touch`` stopped repair of the ``scan_en`` net (RSZ-3006) until their SE
  pins got a buffer of their own. Both are now in the scripts.

Checks on this database: ``signoff run signoff/rdp_pc.toml --early`` gave SIGNOFF PARTIAL with
lock, taps, sdc, constrained and exceptions passing; ``--only crossings`` passed 9 of 9;
``scripts/check_floorplan.py`` passed, and failed as it should on each of the four bad cases in
tests/cases/floorplan. Not checked: FF corner, clock tree, routing.
