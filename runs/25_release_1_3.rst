25: Release 1.3, ECO 1 on release 1.2, built from an empty build folder
=======================================================================

This run built release 1.2's two levels and then ECO 1 (specification, ECO 1: counter
saturation interrupt) on release 1.2's routed top, on a new machine whose build folder was
empty, and signed off all three configurations. It gave **SIGNOFF PASS** at ``rdp_pc`` (27
checks), ``rdp_top`` (29 checks) and ``rdp_top_eco1`` (30 checks), and ``signoff run
--release`` passed at all three (28, 30 and 31 checks). Every own check, scan
shift through every chain and the four-state run passed at both tops. Release 1.2's figures are
run 22's exactly. Excerpts are in ``runs/excerpts/25_release_1_3.txt``, and the before-and-after
path table is ``runs/excerpts/25_rdp_top_eco1_paths.rst``.

How it was run
--------------

The build was one ``make -j2 signoff`` in substance, but it ran as separate commands. Its ECO
stages were changed while the release levels built, and the other checks were started by hand
so that they could run beside the ECO's route. In order, on 15 cores:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit (tree)
     - Wall time
     - Result
   * - ``make -j2 signoff-rdp_top`` (empty build folder; the partition to GDS and its views,
       the top to GDS, ``signoff run --record`` at both levels)
     - ``a5227bb`` (release 1.2's RTL, bench of ``a8f4a09``, flow of ``5d92706``)
     - 02:58:59 to 05:33:35 (2 h 34 min)
     - SIGNOFF PASS rdp_pc, 27 checks; SIGNOFF PASS rdp_top, 29 checks
   * - ``make eco1-synth``, then ``make eco1-final TOP_THREADS=12``, started at
       release 1.2's ``6_final`` and stopped once after ``e1_2_route`` to take the new
       ``e1_3`` scripts, then started again
     - ``e7d4ce7`` for synthesis to ``e1_2``; ``264496f`` from ``5_3`` on
     - 04:58 to 06:36 (1 h 38 min, beside the release's sign-off runs)
     - routed, filled, GDS
   * - ``make check-own check-own-cases``, release scan shift (``rdp_pc``, ``rdp_top``) and
       four-state run, as ``signoff-own``, ``signoff-scan-*`` and ``signoff-four-state`` run them
     - ``264496f``
     - beside the ECO's route
     - all PASS
   * - ``signoff run signoff/rdp_top_eco1.toml -j 12 --record``
     - ``264496f``
     - 06:36 to 07:02
     - SIGNOFF FAIL on one item only: the pending row of record 24's hold miss had nothing
       failing under it, since the goal now passes
   * - ``signoff run signoff/rdp_top_eco1.toml -j 8 --record``, with the row removed
     - ``56e98a3``
     - 07:03 to 07:40 (37 min, beside the ECO's own checks and ``--release`` runs)
     - SIGNOFF PASS rdp_top_eco1, 30 checks
   * - ``make check-own-block check-own-cases CHECKS_BUILD=build/checks/eco1``,
       ``tests/cases/eco1_plan/run.sh``, scan shift and four-state run of the ECO, as
       ``signoff-own-eco1``, ``signoff-scan-eco1`` and ``signoff-four-state-eco1`` run them
     - ``56e98a3``
     - beside the ECO's sign-off
     - all PASS
   * - ``signoff run ... --release`` on ``rdp_pc``, ``rdp_top`` and ``rdp_top_eco1``
     - ``264496f`` (release levels), ``56e98a3`` (ECO)
     - beside the above
     - SIGNOFF PASS: 28, 30 and 31 checks
   * - ``make handoff HANDOFF_RUN=25``, ``make arrival-table HANDOFF_RUN=25``
     - ``56e98a3`` (``HANDOFF_COMMIT=56e98a3``; the tree held only record edits beyond it)
     - 07:32 to 08:10 (38 min), then about 10 min for the two tables
     - HANDOFF PASS (``build/handoff``, release 1.2) and HANDOFF PASS (``build/handoff/eco1``, ECO top); ARRIVAL TABLE PASS for ``doc/arrival_spread.rst`` and ``doc/arrival_spread_eco1.rst`` (ECO: 13.1 to 13.6 ps at SS, 9.1 to 11.3 ps at FF, limit 40 ps)

Every stage is stamped by the content of its inputs, so the split commands built what one
``make -j2 signoff`` of the last commit builds: the release stages do not read any ECO file,
and the ECO's stamps for ``5_3`` onwards were computed after the last change. A ``make -j2
signoff`` of the final commit from another empty folder was not run; it would take about 4
hours on this machine.

Release 1.2
-----------

Every sign-off figure of both levels equals run 22's: top setup +15.951 ps at SS, hold
+5.85 ps at FF in shift and +7.08 ps in func, cell area 7,848.84 um2, wire 633,026 um, power
203.49 mW; ``runs/signoff.csv`` kept every release row unchanged. The stage databases of run 22
are not on this machine, so ``scripts/compare_builds.py`` was not run against them; the
figures are the comparison. The top's detailed route took 3,151 s (run 22: 2,608 s), with the
partition's sign-off beside it.

ECO 1: what changed since record 24
-----------------------------------

Record 24 missed the ECO's 5 ps hold goal on one hop: ``scan_in[40]`` through the release's
hold cell ``hold9857`` to the first flop of chain 40,
``g_intake[2].u_slot_fifo.g_entry[17].stored[3]``. Two changes went in.

1. ``e1_2_route`` times the scan-in hops in shift before the detailed route. A session of its
   own (``flow/rdp_top_eco1/e1_2_shift_hold.tcl``) makes the same global route as the route
   session (``e1_2_global_route.tcl``, shared by both), times shift at FF on its parasitics
   and lists every register input under 16 ps whose worst path starts at a ``scan_in`` port.
   The route session gives each a delay cell, at most 8, after its 50 in func. The route
   session times func with ``scan_en`` free, and that reads the scan-in hops 4.6 ps higher
   than shift.

   Result: one hop was listed, ``scan_in[36]`` to ``g_settings[1].u_settings.cfg_slip[53]``
   at 14.8 ps, and it got ``eco1_hold_route_50``. The ``scan_in[40]`` hop read above 16 ps on
   the global route, so it got no cell. After the detailed route it read **+1.0 ps** at FF in
   shift (flow extraction), lower than record 24's 4.0 ps. On this hop the global route
   misjudges the routed hold by more than 15 ps, so this change alone would not have met the
   goal.
2. ``e1_3_hold`` gains a register candidate for each endpoint under 7 ps in shift at FF: a
   register of the hop swapped to RVT, whose hold time at the endpoint gets shorter if it
   captures and whose clock-to-output gets slower if it launches. Logic candidates are tried
   first. A register is listed only if the swap gains at least 1 ps at the endpoint and keeps
   the hold at each of its inputs at the 7 ps margin or where it was. The hold is checked in
   shift at FF, then in func at FF and in shift at SS. The setup at SS must stay at 25 ps or
   more at its inputs and output, and the slew under 290 ps. Synchronizer registers are never
   swapped. On the release's wires, a probe of the ``scan_in[40]`` hop had shown the capturing
   flop as RVT giving +4.4 ps at FF in shift. SLVT made it 8 ps worse, and the larger
   ``SDFHx2`` 2.7 ps worse.

   The script means to try the launching register first, then the capturing one. It reads the
   timer's path as if it ran from the launch, but the path's pins run from the endpoint back
   through the launch into the clock tree, to the clock port. A probe after this run printed
   them. So the stage tried only the capturing register, in the launch's place, and its
   second try fell on a clock buffer, which is no register. The logic search went the same
   way, from the capture back, and skipped the path's last named cell. On the ``scan_in[40]``
   hop that cell is ``hold9857``, whose RVT swap record 24 had already seen break the slew
   limit. No logic cell was listed in this run. Every swap made was a capturing register and
   passed all the checks above. The fault is left in the script, since mending it changes the
   stage's inputs and with it the signed-off database; it is open in the README.

   Result (``build/eco1/flow/logs/e1_3_hold_*.log``):

   .. list-table::
      :header-rows: 1

      * - Endpoint
        - Shift FF before
        - Swap
        - Gain at the endpoint
        - Its inputs after the swap
      * - ``g_intake[2].u_slot_fifo.g_entry[17].stored[3]/SI`` (the ``scan_in[40]`` hop)
        - +1.0 ps
        - capturing flop to ``SDFHx1_ASAP7_75t_R`` (the hold cell's RVT swap was not listed,
          since record 24 saw its slew at 328 ps)
        - +4.4 ps
        - SI +10.0 ps func FF, +13.5 ps shift SS (was 3.5); setup 59.1 ps at SS
      * - ``u_read_port1.g_skid[0].stored[132]/SI``
        - +3.6 ps
        - capturing flop to RVT
        - +3.0 ps
        - SI +6.6 ps func FF
      * - ``u_read_port1.g_skid[0].stored[528]/D``
        - +3.7 ps
        - capturing flop to RVT
        - +3.4 ps
        - D +7.1 ps func FF

   Four more endpoints read 5.4 to 6.3 ps with no candidate: their capturing flop loses 1.1
   to 2.2 ps as RVT, and their launching register was never tried (above).

Physical stages
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it did
   * - planner
     - (in ``make eco1-final``)
     - 182 cells (180 gates and 2 registers), 17.26 um2 at synthesis; every borrowed net and
       the five next states proved, 41,277 points agree with the patched RTL's netlist (as
       record 24)
   * - ``e1_1_patch``
     - 135 s
     - placed and stitched as record 24; ``repair_timing`` took the patch's worst setup at SS
       from +2.7 to +18.7 ps; the four new scan hops have 19.4 to 23.6 ps of hold at FF
   * - ``e1_2_route``
     - 4,252 s
     - shift session: global route 224 s, one scan-in hop listed. Route session: 58,245 nets'
       wires removed, 149 endpoints under 12 ps at FF in func from the global route, 51 delay
       cells (50 in func from 4.8 to 11.0 ps, one in shift), detailed route 3,673 s to 0
       violations (with the release's sign-off runs beside it)
   * - ``5_3`` to ``5_8``
     - 670 s
     - the release's routed Vt stages: 116 cells to SLVT at SS for setup, 20 to RVT at FF in
       func and 3 in shift for hold; no pin within 20 ps of the 320 ps slew limit
   * - ``e1_3_hold``
     - 445 s
     - three capturing flops to RVT (above)
   * - ``6_1_fill``, ``6_final``, GDS
     - 42 s
     - fill, final database, GDS with the partitions merged

Sign-off of the ECO
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 22 and this run)
     - ECO 1 (this run)
   * - Setup at SS, func
     - +15.95 ps
     - +20.5 ps (goal +15)
   * - Hold, worst of every mode and corner
     - +5.85 ps (shift FF)
     - +5.42 ps (shift FF; goal +5)
   * - Hold at FF, func
     - +7.08 ps
     - +5.45 ps
   * - Hold at SS, shift
     - +10.7 ps
     - +13.5 ps
   * - Cells added, removed, resized, moved (sign-off's ``frozen`` figures)
     - (the start)
     - 233, 0, 142, 0 (goals 250 and 50)
   * - Cell area
     - 7,848.84 um2
     - 7,869.09 um2 (+20.25 um2; goal 7,870)
   * - Wire length
     - 633,026 um
     - 637,138 um
   * - Power
     - 203.49 mW
     - 203.49 mW

Of the 142 resized cells, 139 are Vt swaps of the routed stages (``5_4`` to ``5_6``) and 3
are ``e1_3``'s; none moved. Every net was routed again (E3), so all of the 58,245 routed nets
count as rerouted. The ECO chain's run time was 1 h 38 min on this machine with other runs
beside it; record 24's was 55 min for ``e1_2`` to ``6_final`` alone.

Before and after
----------------

``runs/excerpts/25_rdp_top_eco1_paths.rst`` lists release 1.2's ten worst setup and hold
endpoints at SS and FF in func and shift (five for shift hold, which is all that sign-off's
reports keep), each with the release's slack and the ECO's at the same endpoint, then the
ECO's own worst (``scripts/eco_path_table.py build/signoff/rdp_top build/signoff/rdp_top_eco1``,
both sign-off folders of this run). The ECO's worst of each kind:

- func SS setup: ``scan_out[3]`` +20.5 ps (release +18.1 ps), an output budget from ``u_pc0``;
  the worst register path is the ECO's own, ``u_config_port.access_address[1]`` to
  ``cfg_rdata[9]`` +21.0 ps.
- func FF hold: ``u_read_port1.g_skid[0].stored[419]/SI`` +5.45 ps (release +8.5 ps), a
  direct hop from ``u_slot_busy.busy[36]`` (an LVT ``SDFHx1``) with no Vt candidate: its
  capturing flop loses hold as RVT, and its launching register was never tried (above).
- shift FF hold: the ``scan_in[40]`` hop +5.42 ps (release +11.8 ps; +1.0 ps before
  ``e1_3`` in the flow's extraction).
- shift SS hold: the same hop +13.5 ps (release +10.7 ps).
- ``u_read_port1.g_skid[0].stored[132]/SI``, worst but one of the release at FF, went from +7.8
  to +6.6 ps with its capturing flop RVT; ``g_settings[1].u_settings.cfg_slip[53]/SI``, the
  release's worst in shift at FF (+5.9 ps), reads +32.2 ps behind its delay cell.


Own checks, scan and four-state run on the ECO
----------------------------------------------

- Flat timing of both netlists (``make check-own-block``): FLAT TIMING PASS. Func SS setup
  +15.3 ps (record 24: +22.0; release 1.2: +19.7), on a path from ``u_pc3``'s
  ``burst_valid`` into ``g_intake[3].u_slot_fifo.head[8]``, against the specification's 15 ps
  closure margin; hold +18.7 ps. Func FF hold +5.4 ps (core_clk) and +7.0 ps (rck0). Shift
  hold +24.0 ps at SS and +7.0 ps at FF.
- Block ``core_clk`` skew 71.0 ps at SS and 68.6 ps at FF (limit 100), insertion 515.9 ps at SS
  (limit 590); arrival spread passes at both corners.
- Top utilization 51.8% (7,973 um2 of cells and taps over 15,386 um2 of rows, limit 52%).
  SLVT share is 9.6% at the top and 7.8% over the block (limit 35%).
- The own checks' bad inputs fail as they should (``check-own-cases``), and so do the
  planner's (``tests/cases/eco1_plan/run.sh``).
- Scan shift (``scripts/check_scan_shift.py rdp_top build/eco1/flow/6_final.odb``): SCAN-SHIFT
  PASS, 44 chains, 899 s. Chain 38 is 717 flops long (715 in release 1.2's run in the same
  build) with polarity 1, as before; every other chain's length and polarity equal release
  1.2's.
- Four-state run on the patched RTL: FOUR-STATE PASS.

Layout
------

``runs/images/25_rdp_top_eco1.png`` shows the whole block, and
``runs/images/25_rdp_top_eco1_region.png`` the status registers' region (x 55 to 128 um, y 98
to 175 um). Both are drawn from ``build/eco1/flow/6_final.def`` by ``scripts/layout_picture.py
--highlight eco1_``, with the ECO's 231 cells named ``eco1_*`` in black: the patch and the
route's 51 delay cells. The two new registers keep the release's naming.

Not run
-------

- A second ``make -j2 signoff`` of the final commit from an empty folder (above).
- ``scripts/compare_builds.py`` against run 22's stage databases, which are not on this
  machine.
