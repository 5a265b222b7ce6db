rdp_top: area and flat-timing closure, and the clean sign-off run
==================================================================

Run 18
------

The top was rebuilt under make with the SDC of commit 5384cf8 and the flow changes below, from
its floorplan on (synthesis was unchanged, so its stamp held): ``make top-route TOP_THREADS=12``
on commits 7b07c1b and 752b59a, then ``make -j2 signoff`` on commit 1407870, which found
every stage to 5_2 and the partition up to date, built 5_3 to 6_final, ran the sign-off
command at both levels with ``--record``, the own checks, scan shift at both levels and the
four-state run. The partition is run 12's database, unchanged; its views were written again by
the same command and came out byte-identical.

Two misses of record 17 were open: the top's utilization (52.3% against 52%) and flat timing
at SS (-6.9 ps on five endpoints). A bench run was also extended for a surviving mutant.

Utilization
-----------

The top's area in record 17 was 8,040 um2 of cells and taps over 15,386 um2 of rows. A count
by cell on its final database (an odb script, not kept) gave two items that hold no logic:

.. code-block:: text

   TIEHIx1         1,027 cells    44.9 um2   one per SRAM write-mask pin (16 x 64)
   BUFx2 "hold*"   2,539 cells   185.1 um2   hold repair of 4_2 and 5_1, most on scan hops
   HB1xp67 "hold*"   730 cells    42.6 um2   4_3_shift_hold

``3_2_place`` put a tie beside every pin (``repair_tie_fanout -separation 0.5``), since one tie
net of over 1,000 pins crossed the band. An SRAM's 64 write-mask pins stand within about 3 um
of one another on its west edge, so each run of 16 pins now shares the tie of its middle pin
(1,027 ties to 67, -42 um2 on record 17's placed database, checked by a script on a copy).

``4_2_repair`` took BUFx2 for hold, since the platform bars the HB delay cells (``*xp*``),
while ``4_3_shift_hold`` already used HB1xp67. With the delay cell freed in 4_2 as well, the
first hold pass left -84.7 ps on ``u_tag_pipeline.input_index[25]`` (the tag inputs' paths have
too little setup room for a delay cell), where record 17 had left -36.3 ps. A second pass with
HB1xp67 barred again mends those with BUFx2 (-38.9 ps left, as before; 5_1 repairs the rest).
The first attempt was stopped in global route for this change.

.. code-block:: text

   after 4_3_shift_hold          record 17          run 18
   cell area of the top          8,026.2 um2        7,934.9 um2
   hold buffers                  2,407 BUFx2        4 BUFx2
                                 730 HB1xp67        2,889 HB1xp67
   4_3 shift hold buffers        730                465

Flat timing
-----------

Sign-off times the top with the partitions' Liberty views, and so do the flow's ECO sessions.
Flat timing reads the partitions' own cells and wires with the design's 5% derates, which the
views leave out. On record 17's routed database the worst flat misses started at a partition's
``burst_valid``. A probe session on that database read the view's worst path into
``g_intake[2].u_slot_fifo.head[8]`` at +26.1 ps, where flat timing read -3.0 ps, so the views
can be up to 29 ps optimistic on these paths. The ECO of record 17 had sped up only paths
under zero.

``5_4_eco_func_ss`` now speeds up every path through a partition's output to 32 ps of setup,
and every other path to 5 ps (``TOP_ECO_PARTITION_MARGIN``, ``TOP_ECO_SETUP_MARGIN`` in
``vt_eco.tcl``). The 5 ps cover a second difference, on the tag interface: its budgets count
from the register at the mean arrival of core_clk, which flat timing picks among the
partitions' registers and the ECO among the top's (``u_tag_pipeline.tag0_ready`` read -2.2 ps
flat at a 32 ps partition margin alone). The paths into a partition-launched endpoint are
asked for apart, since the worst path into an endpoint can be the top's own. A first version
read two path queries before using either, and OpenSTA crashed (signal 11 in
``sta::Path::vertex``), since a query frees the paths of the one before.

Trial of the ECO stages 5_3 to 5_8 on record 17's routed database (build/ecotrial, the SDC of
5384cf8), with ``make check-flat`` on the result:

.. code-block:: text

   margins (partition / other)   5_4 swaps   view setup   flat func SS    flat func FF, shift
   0 / 0 (record 17)             236         +1.7 ps      -6.9 ps         pass
   12 / 0, worst path only       313         +1.7 ps      -3.0 ps         not run
   32 / 0                        506         +1.7 ps      -2.2 ps         pass
   32 / 5                        582         +6.2 ps      pass            pass

The second row took an endpoint only when its worst path started in a partition, and missed
``g_intake[2]``'s head, whose worst view path is the top's own.

Placement to routing
--------------------

.. code-block:: text

   3_2_place        920 s  setup -195.3 ps, hold +9.3 ps; 960 ties removed
   4_1_cts          392 s  write clocks -104.0 ps against -100; partitions' core_clk -275.6 to -285.7 ps
   4_2_repair       387 s  setup +3.3 ps; hold -38.9 ps left on the tag inputs
   4_3_shift_hold   119 s  465 hold buffers; shift hold +8.6 ps
   5_1_global_route 460 s  0 overflow, 752,408 um; setup -10.8 -> +2.4 ps, hold -43.7 -> +8.0 ps
   5_2_detail_route 4237 s 33,533 / 9,234 / 8,224 / 425 / 32 / 5 / 5 / 0 violations
   5_3_eco_hold_list 159 s 898 cells on paths within 10 ps of hold at FF listed
   5_4_eco_func_ss  138 s  -43.3 -> +5.1 ps, 566 cells to SLVT in 4 rounds (52 endpoints from a
                           partition under 32 ps at the start; 4 paths left under their margin)
   5_5_eco_func_ff  128 s  hold +1.2 -> +3.2 ps, 4 cells to RVT
   5_6, 5_7         122 s, 124 s  nothing to swap
   5_8_eco_slew     114 s  1 driver to SLVT (place7302, BUFx3)
   6_final                 SS: setup +5.1 ps, hold +12.4 ps; FF: hold +3.2 ps

Sign-off
--------

``make -j2 signoff`` ran the partition's sign-off beside the top's ECO stages, then the top's.
Both runs recorded their figures in runs/signoff.csv (excerpts in
runs/excerpts/18_rdp_pc_signoff.txt and 18_rdp_top_signoff.txt)::

   SIGNOFF PASS rdp_pc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed, 262 s
   PASS  gatesim      24 of 24 items passed, 1172 s
   PASS  mutants      2 of 2 items passed, 1700 s
   PASS  drc          3 of 3 items passed, 1701 s
   PASS  constrained  19 of 19 items passed, 2086 s
   figures: ... die_area_um2=44495 ... power_mw=204.72 period_ns=0.9412 setup_slack_ns=0.00506 hold_slack_ns=0.003173 ...
   SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop reads VDD 0.80% (5.61 mV) and VSS 1.34% (9.39 mV), as in record 17. The drc check ran
the deck on 92 of the die's 460 windows (74,997 markers in 16 rules that stock blocks break are
not judged). Mutants: 28 of 30 and 20 of 20 in control logic at the top (record 17: 19 of 20),
29 of 30 and 18 of 20 in the partition. The survivors at the top are the rck mux output of
``u_pc0`` inverted and an SRAM read clock inverted at another SRAM's write-clock pin. The tool
notes that the bench's runs took 65 s together, over the 40 s it advises.

Own checks
----------

From the same command (build/checks/final; ``check-own`` and ``check-own-cases``, then scan
shift and the four-state run):

.. code-block:: text

   top utilization           pass 51.7% (7,950 um2 of cells and taps over 15,386 um2 of rows)
   SLVT                      6.2% partition, 9.9% top, 7.9% block
   capture spread per copy   13.3 to 13.7 ps SS, 9.2 to 11.3 ps FF (limit 40)
   rck skew per copy         27.7 ps SS, insertion 259.2 ps
   core_clk block skew       73.3 ps SS, 62.4 ps FF (limit 100), insertion 541.4 ps (590)
   flat timing               pass in func and shift at SS and FF
   owncheck cases            each check fails on its bad inputs
   scan shift                rdp_pc 8 chains, rdp_top 44 chains of 864 bits, 0 wrong (835 s)
   four-state                21 outputs 0 or 1 in every cycle after release

The block's cells: 116,463 routed (4 x 15,554 + 54,247), with 3,027 hold cells (180.6 um2,
record 17: 3,283 and 228.7 um2) and 73 ties.

Release
-------

On the same databases, with the tree at commit 1dd24ee (1407870 and the run's recorded
figures):

.. code-block:: text

   signoff run signoff/rdp_pc.toml --release -j 3 --out build/release/rdp_pc
   SIGNOFF PASS rdp_pc: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/rdp_top.toml --release -j 9 --out build/release/rdp_top
   SIGNOFF PASS rdp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both report.json files say ``"release": true``, with the record check passing against the
figures that the whole runs had just written. The two own rows of signoff/pending were removed,
since nothing fails under them. ``make handoff HANDOFF_RUN=18`` gave HANDOFF PASS, and ``make
arrival-table HANDOFF_RUN=18`` rewrote doc/arrival_spread.rst.

Bench
-----

Mutant 97 of record 17 (the saturation constant of ``u_status_registers.g_pc_counters[0].
u_dropped`` with bit 11 inverted) survived because no run took a per-pseudo-channel counter past
65,535 events. The ``cfg`` run now feeds every blocked pseudo-channel one burst per rck cycle
with a correctable error, an uncorrectable code and a parity-lane flip, so all sixteen counters
rise together, and reads each below saturation, at it, past it and after a clear. Two planted
faults fail it (``tests/cases/bench/run.sh counter_saturates_low dropped_saturates_low``); the
second changes that one instance alone, as the mutant does. The run now ends at 72 us (about
11 to 17 s in RTL, 130 s on run 17's final netlist at seed 1), where it ended at 20 us.

Not done
--------

- The partitions' views are unchanged and still leave out their derates. The ECO's 32 ps
  margin covers the worst difference seen on record 17's database (29 ps); a path whose view
  misjudges it by more would show only in flat timing.
- The two clock-inversion survivors have no run that catches them.
- Review H3 and H5 stay open.
