rdp_pc: first whole sign-off, failed in shift only
==================================================

Run: ``make -f flow/rdp_pc.mk pc-final PC_BUILD=build/pcflow PC_THREADS=8`` on commit e197f8f
(partition rebuilt from synthesis with the stitch fix, hold repaired at SS and FF after the
trees), then ``signoff run signoff/rdp_pc.toml -j 6`` on its ``6_final`` database and GDS.

Hold repair at both corners
---------------------------

With the tree repair stage loading SS and FF together, FF showed what SS had hidden::

   [INFO RSZ-0046] Found 1948 endpoints with hold violations.      (worst -16.0 ps, at SI pins)

Neighbours in a chain that hang on different leaves miss hold at FF. With BUFx2 as the hold cell
the 2,000 buffers took the partition to 56.3% utilization (scripts/check_floorplan.py: FAIL,
limit 56%). Letting repair use HB1xp67, the smallest delay cell (0.216 um wide against BUFx2's
0.27 um), gave 2,015 cells and 55.7%. A margin of 5 ps instead of 8 needed 1,746 cells (55.4%);
8 ps was kept, since hold inside a partition reads a few ps worse in flat timing.

Detailed route: 0 violations after the fifth iteration (3,693 / 357 / 219 / 5 / 0).

Sign-off
--------

25 checks passed, among them drc (0 violations), lvs, routing (0 router violations), ir
(0.177%, limit 0.4%), power (10.14 mW), gatesim, coverage (100% lines and branches), mutants
(29/30, 18/20), crossings, equiv and rtl. The functional mode met every corner: setup +17.6 ps
at SS, hold +1.8 ps at FF and +4.7 ps at SS. ``record`` had no row yet. ``slack`` failed, only
in shift:

.. code-block:: text

   fail hold/shift/SS: -0.31736 ns (at least 0), u_fifo_read.read_code[1]$_SDFFE_PN1P_/QN to
        u_fifo_write.u_read_code_sync.stage1[1]$_SDFF_PN1_/D; 138 of 8013 endpoints miss
   fail output_hold/shift/SS: -0.2051 ns (at least 0), u_ecc_correct.burst_data[19]$_DFF_P_/QN
        to burst_data[19]; 265 of 271 endpoints miss
   fail output_setup/shift/SS: -0.26697 ns (at least 0),
        u_fifo_storage.g_entry[1].stored[113]$_DFF_P_/QN to scan_out[3]; 6 of 271 endpoints miss

Diagnosis, from the hold report of shift at SS: the rck registers' clock in shift runs from the
``core_clk`` pin through ``delaybuf_1_core_clk`` ... ``delaybuf_12_core_clk`` (262 ps) to the
test AND and the rck mux (353 ps), then down the rck tree to 540 ps. The core registers see the
same edge at 156 ps. The tree builder had taken the mux's ``core_clk`` input for one more sink of
the core tree and padded it to the depth of the core registers, so the rck tree came on top of
the core tree's latency. Every crossing path between the trees, which the functional mode leaves
to its synchronizers, is timed in shift and missed hold; the outputs' hold missed because the core
registers launch 250 ps before the mean arrival of all registers on scan_clk.

The output setup misses are a budget fault of our own: the shift budget of 9.75 ns of the 10 ns
period left 250 ps for clock-to-output, less than shift's setup uncertainty of 300 ps.

Fixes (commit ac8ad0c)
----------------------

- Tree stage: the delay buffers on the test branch are removed, one buffer beside the port drives
  the branch, and a delay chain of tree buffers at the core tree's root makes the core registers
  as late as the rck registers in shift. Placement parasitics, SS, on the rebuilt partition::

     4_1_cts: test branch: 12 delay buffers removed, one buffer from the core_clk port
     4_1_cts: rck tree below the mux 186.7 ps, core registers 194.8 ps, mux output in shift 137.6 ps: gap 129.5 ps
     4_1_cts: 8 delay buffers at the core root: core registers 324.8 ps, rck registers in shift 313.9 ps

  The plan had the core tree near 220 ps and the rck tree near 150 ps; the rck tree below the mux
  is 187 ps, so the core tree is now about 100 ps later than planned (limit 590 ps).
- A stage ``4_3_shift_hold`` repairs hold in the shift mode at SS and FF (20 endpoints, 24 cells).
- The shift output budget is half the scan period (SDC and ``[[timing.port]]``).
- A hold ECO on the routed database with extracted parasitics (``5_3_eco``), since the tree
  stage's repair on placement estimates left func hold at +1.8 ps at FF.

Figures of this run are in runs/signoff.csv only after the next whole run, which records them.

Second whole run, with the test branch balanced (run 08 of the table)
---------------------------------------------------------------------

Run: the same targets on commit ac8ad0c plus the SPEF fix of 7223fbb in the reports and views
(``build/pcflow``, finished 00:13), then ``signoff run signoff/rdp_pc.toml -j 6 --record``.
The routed ECO stage of ac8ad0c crashed in detailed routing right after track assignment
(``make: *** [...5_3_eco.odb] Error 139``; the same on a trial database), so the stage was taken
out and the partition went from detailed routing to fill. Detailed route: 0 violations after the
sixth iteration.

25 checks passed and ``record`` wrote runs/signoff.csv. Figures (signoff's report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup, func
     - +26.4 ps
     - +113.4 ps
   * - hold, func
     - +6.0 ps
     - +2.3 ps
   * - setup, shift
     - +469.3 ps
     -
   * - hold, shift
     - -0.8 ps (2 endpoints)
     - -15.8 ps (244 endpoints)
   * - mean clock arrival
     - rck 210 ps, core_clk 297 ps, scan_clk 285 ps
     -

Utilization 55.85%, 15,674 placed cells, power 10.13 mW, IR drop 0.222%, 85,184 um of wire, 0
DRC and 0 router violations, clock skew 42.8 ps, clock slew 38.6 ps. Only ``slack`` failed::

   fail hold/shift/FF: -0.015761 ns (at least 0), u_fifo_storage.g_entry[4].stored[76]$_DFF_P_/QN
        to u_fifo_read.beat_data[76]$_DFF_P_/D; 244 of 8013 endpoints miss, by 1.355 ns in all

The trees' mean arrivals, timed with the routed SPEF (a probe session, not a flow stage): core
registers 16.5 ps after the rck registers in shift at both SS and FF. The worst path launches
from an early rck leaf (144 ps at FF) and captures on a late core leaf (194 ps). Paths from rck
to core registers (the FIFO words) far outnumber those the other way, so the delay chain now aims
10 ps short of the gap (7 buffers instead of 8), and repair after the trees keeps 5 ps of hold
margin instead of 8 to leave room under 56% for the shift repair.

A repair at global route in both modes (``read_sdc`` of the shift constraints over the functional
ones in one session, two corners) crashed in global route with a segmentation fault, and was not
kept.

Scan shift on the routed netlist of run 08: ``python3 scripts/check_scan_shift.py rdp_pc
build/pcflow/6_final.odb`` first failed every chain on its cross-check with check_floorplan.py,
whose chain trace stopped at the first HB1xp67 hold cell (``length 505 (check_floorplan 114,
netlist 505) ... 0 wrong``). With the trace passing through hold cells: ``SCAN-SHIFT PASS``, 8
chains of 486 to 505 flops, 864 bits each, 0 wrong, 209 s.
