rdp_top: closure pass (registered slot FIFO head, grid at the partition edges, 30 um bump map)
==============================================================================================

Run 17
------

Run: ``make top-final TOP_BUILD=build/topflow17 TOP_THREADS=12`` on the flow of commits b2db389
to b37a052, from synthesis on, beside record 16's databases, with the partition of run 12 (its
views and GDS in build/pcflow, unchanged). The top was rebuilt twice from the tree stage: once
with the write clocks 50 ps early (stopped in detailed route, below) and once with 100 ps. The
slew ECO (``5_8_eco_slew``) and the new fill step were added after the first quick sign-off of
the routed database, and only ``5_8`` to ``6_final`` were redone for them. Every stage ran under
make, so every stamp is written. After the sign-off the build folder build/topflow17 took the
name build/topflow, where the sign-off configuration looks for the top, and record 16's became
build/topflow16.

The partition's whole sign-off was run again under the new limits (IR split 0.3%, outline
goal 5,050 um2): ``signoff run signoff/rdp_pc.toml -j 8 --record`` gave ``SIGNOFF PASS rdp_pc:
27 passed``, with ``die_area_um2`` 5,049.3 and the same figures as runs/signoff.csv.

What changed, and why
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Miss in record 16
     - Cause found
     - Change
   * - setup -58.7 ps at SS on 24 SRAM ``waddr_in`` pins; slew on 65 pins behind a BUFx24 with
       127 loads
     - the write address came from the slot FIFO's 32-entry head select, whose read pointer
       fans out to 480 select inputs, under write clocks taken 100 ps early
     - the head is a register loaded with the entry it will hold after the cycle's pushes and
       pop (review H1, with a lockstep testbench and a k-induction proof); repair caps fanout
       at 24
   * - block core_clk skew 131.9 ps SS (own check)
     - 128 order-queue status gates balanced 50 ps late for the marks, which started at the
       head select
     - the marks now start from the head register; the late balancing is gone
   * - hold -5.5 ps at FF on 8 scan hops
     - hops from QN straight to SI with a few ps at placement, nothing on them to slow
     - new stage ``4_3_shift_hold``: hold of the scan hops in shift at SS and FF with a 12 ps
       margin, timed through the clock gates (730 buffers)
   * - IR 7.99% VDD in the port strip, 2.21% at the east SRAMs
     - the strip's M5 straps were cut 0.6 um from the partitions in detailed route and lost
       their M8 VDD strap; each rail's bump rows were 80 um apart
     - ``2_2_pdn`` keeps M3 to M5 out of the zones while pdngen runs, and starts the M8
       pattern at the die edge, so the strip has M8 VDD at 3 to 5 um and VSS at 0 to 2 um;
       bumps every 30 um with alternate rows (integration notes, Bump map)
   * - V7.S.1-2-3 (176) and V7.W.1 (28) at the partitions' north edges
     - the partitions' M7-M8 arrays and the grid's M5-M8 stacks under one M8 strap
     - ``2_2_pdn`` removes the 36 grid stacks that come within 0.1 um of a partition array;
       the shifted M8 pattern ends the partitions' M7 straps inside them (VDD at 101.0 um,
       VSS at 100.6 um)
   * - flat timing: func-mode scan inputs -252.8 ps against a one-period bound
     - the paths from ``scan_in[31:0]`` to the word clocks carry no data while ``scan_en`` is 0
     - one false path in the SDC's func mode with that reason, matching the sign-off
       configuration's ``[[crossing]]`` entry; the flat check reads the same SDC

Bump map
--------

The grid's M8 and M9 straps are already as wide (2 um) and as dense (1 um apart) as the deck
allows, so the drop away from the strip is set by the distance to a rail's nearest bump row.
Three maps were tried on record 16's routed database with the sign-off IR check and scratch
copies of the configuration (build/irtest, outside the repository). The figures away from the
port strip come from the check's voltage files:

.. code-block:: text

   map                                   VDD outside the strip        VSS
   40 um, alternate rows (record 16)     15.5 mV (2.21%)              8.1 mV (1.16%)
   40 um, checkerboard                   (feed point off a strap)     12.2 mV (1.75%), east SRAM
   30 um, alternate rows                 5.7 mV (0.82%)               9.5 mV (1.36%)

The 30 um map was taken. ``flow/rdp_top/power_sources.tcl`` writes its feed points (``make
top-power-sources``) and they stand in signoff/rdp_top.toml.

Write-clock lead
----------------

The first placement took the write clocks 50 ps early. Repair then inserted 2,477 hold
buffers after the tree and 113 at global route (record 16: 1,042 and 397), most on the
partitions' ``burst_data`` paths into ``wdata_in``, and the top came to 52.2% at global route.
At global route the SRAM pins kept 333 ps (address), 262 ps (enable) and 518 ps (data) of setup
at SS. Detailed route was stopped and the top rebuilt from the tree with the lead back at 100
ps (build/topflow17_lead50 keeps the first attempt's logs). Utilization did not come down
(52.3%, below), since most of the growth is in synthesis and the shift hold buffers.

Placement to routing
--------------------

.. code-block:: text

   3_2_place      652 s  setup -195.3 ps (fanout trees of BUFx2 behind the cap of 24), hold +9.3 ps
   4_1_cts        185 s  flops 457.8 to 529.6 ps, mean 492.3 ps at SS; no late gates
   4_2_repair     294 s  setup +2.3 ps; hold -36.3 ps left (RSZ-0064) on tag-port input flops
   4_3_shift_hold 106 s  shift: 617 endpoints under margin, 730 hold buffers
   5_1_global_route 537 s  0 overflow, 753,571 um; -30.9 -> +1.6 ps setup, hold +6.4 ps
   5_2_detail_route 4585 s  33,358 / 9,105 / 8,239 / 390 / 45 / 6 / 1 / 1 / 0 violations
   5_4_eco_func_ss 120 s  -40.3 -> +1.7 ps, 236 cells to SLVT in 2 rounds
   5_5_eco_func_ff 115 s  hold +0.8 -> +2.7 ps, 2 cells to RVT
   5_6_eco_shift_ff 143 s hold +1.0 -> +2.7 ps, 4 cells to RVT
   5_8_eco_slew   158 s  2 drivers to SLVT (one scan-hop flop, one BUFx3)

The timer inside the ECO sessions read setup within 0.1 ps of the final report this time
(``6_final_SS.rpt``: setup +1.7 ps, hold +12.1 ps). The readings hundreds of ps off in records
13 and 16 were reproduced on record 16's databases: after rounds of ``replace_cell`` the
worst-slack summary kept a required time of zero on some endpoints and read minus their arrival
(-588.3 ps at a slot FIFO SI pin whose path reports gave +735.1 ps), while path reports and a
fresh session agreed (-58.67 ps). ``vt_eco.tcl`` calls ``sta::find_requireds`` before each
summary (commit c79bcf8); the patched stages wrote byte-identical databases.

Quick sign-off and the fixes it asked for
-----------------------------------------

``signoff run signoff/rdp_top.toml -j 8 -D top_build=build/topflow17 --only
slack,clocks,electrical,parasitics,ir,power`` on the first routed database::

   FAIL  electrical   11 of 13 items passed, 324 s
           fail slew/func/SS: 1 pins over; worst g_intake[3].u_slot_fifo.g_entry[19].stored[13]$_DFF_P_/SI 0.3203 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  slack        42 of 42 items passed, 327 s
   PASS  power        7 of 7 items passed, 526 s
   ERROR ir           1 of 2 items passed, 726 s
           error drop/VDD: VDD is not in one piece; see the check grid

The slew pin ends a 100 um scan hop from ``u_read_port0.rd_data[193]`` under the north edge
to a slot FIFO entry in the strip. ``5_8_eco_slew`` swaps the drivers of pins within 5 ps of
the limit to SLVT. The grid check named 36 unconnected M6 shapes at y = 3.10 to 3.55 um: the
pads of the stacks that ``2_2_pdn`` had removed. ``6_1_fill`` now removes supply pads on M6
that no via touches (36). ``--only ir,electrical`` on the new database then read::

   PASS  electrical   13 of 13 items passed, 506 s
   PASS  ir           2 of 2 items passed, 951 s
           drop/VDD 0.80114 % (at most 1.7), 5.61 mV at g_intake[0].u_bank.g_sram[2].u_sram.u_sram (118.66, 137.904)
           drop/VSS 1.3416 % (at most 1.7), 9.39 mV at g_intake[2].u_bank.g_sram[3].u_sram.u_sram (204.196, 137.52)

The clocks check of that quick run was stopped when the database was rewritten.

Whole sign-off
--------------

The first whole run (``signoff run signoff/rdp_top.toml -j 12 -D top_build=build/topflow17
--record``, 2,412 s) passed 27 checks, among them slack (42 of 42 items), electrical, ir, drc,
lvs, routing, clocks, gatesim, equiv, mutants (28 of 30, 19 of 20), power (204.8 mW at TT) and
goals (``die_area_um2`` 44,495), and failed two::

   FAIL  constrained  17 of 19 items passed, 2410 s
           fail crossings/func: core_clk to rck0: no bound on the paths to u_pc0/scan_in[0], u_pc0/scan_in[1] and 4 more; ...
           fail inputs: 24 inputs are cut in every mode (give an asynchronous one a set_max_delay): scan_in[0], scan_in[10], ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail rdp_pc: build/signoff/rdp_pc_r17/report.json says PASS, but changed since: rtl/top/rdp_slot_fifo.sv
   SIGNOFF FAIL rdp_top (not signed off): 27 passed; failed: constrained, levels

The false path of the func-mode scan inputs cut them, and sign-off wants every asynchronous
input bounded. The SDC now gives them the bound of one scan_clk period (10 ns), with the hold
check off, and the reason that no data passes in func (commit 5384cf8). The partition's whole
run of this record had started before the top's RTL changed, so it was run again
(``signoff run signoff/rdp_pc.toml -j 14 --record``): ``SIGNOFF PASS rdp_pc: 27 passed``. The
run's databases were built with the false path. Under the new bound these paths keep several
ns of slack, so no stage would have repaired them, but the stamps follow the SDC's content, so
make will redo the top from its floorplan.

The second whole run (``signoff run signoff/rdp_top.toml -j 13 -D top_build=build/topflow17
--record``, 2,577 s; excerpt in runs/excerpts/17_rdp_top_signoff.txt) gave::

   PASS  slack        42 of 42 items passed, 313 s
   PASS  ir           2 of 2 items passed, 1438 s
   PASS  mutants      2 of 2 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 1976 s
   PASS  constrained  19 of 19 items passed, 2573 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... die_area_um2=44495 ... power_mw=204.78 period_ns=0.9412 setup_slack_ns=0.001659 hold_slack_ns=0.002724 ...
   SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drc check ran the deck on 92 of the die's 460 windows, as it samples at this size, and the
V7 rules of record 16 are clean there. The mutants that survive are a clock-mux inversion in a
partition, an SRAM read clock inverted at one write pin, and the saturation value of the
per-pseudo-channel counters, which no bench run reaches (28 of 30, 19 of 20). The whole run's
figures are in runs/signoff.csv. Flat timing with the new SDC (``make check-flat``, on the
final database) reads the same -6.9 ps at SS and +239.4 ps on the path-delay group.

Own checks
----------

``make -k check-own CHECKS_BUILD=build/checks/r17`` with the final databases given through
links, on the routed top before the slew ECO (which swapped two cells):

.. code-block:: text

   capture spread per copy   pass at SS and FF
   core_clk block skew       72.7 ps SS (limit 100), insertion 541.0 ps (590); 62.5 ps at FF
   rck skew per copy         27.7 ps SS, insertion 259.1 ps
   top utilization           FAIL 52.3% (8,040 um2 of cells and taps over 15,386 um2 of rows, limit 52%)
   SLVT                      9.1% top, 7.6% block; channels 5.94 to 6.37 um
   flat timing               func SS FAIL -6.9 ps (5 endpoints); func FF pass (hold +2.7 ps);
                             shift SS and FF pass; the scan-input bound is gone

The five flat misses run from a partition's ``burst_valid`` through the slot FIFO's pop and
32-entry select into the head register (``g_intake[3].u_slot_fifo.head[13]``). Sign-off times
the same path through the partition's Liberty view at +1.7 ps, and the hand-off read-back
finds the views optimistic at their ports (12 to 38 ps of input setup at SS), since
``write_timing_model`` leaves the derates out. Review case H6 had asked about this path.

The top's utilization came from synthesis (cell area +117 um2 against record 16: the head
register's bypass and select) and from the 730 shift hold buffers (about 64 um2).

Scan shift through all 44 chains (``check_scan_shift.py rdp_top`` on the routed top with the
partition, before the slew ECO, whose two swaps keep every connection): 864 bits a chain, 0
wrong, ``SCAN-SHIFT PASS`` in 977 s.

Not done
--------

- The write-address copies of the RTL are merged by synthesis (review H3); each bank's
  address bits come from the head register's flops. The write enable is not registered
  (review H5).
- The routed-database buffer ECO for hold is written and was tried on record 16's database,
  but is not a stage of this run, since hold passed without it.
- Flat timing at SS and the top's utilization miss, as above.
