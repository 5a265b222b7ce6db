27: one make -j2 signoff from an empty folder, with e1_3 reading its paths from the launch
==========================================================================================

Release 1.3 had been built from an empty folder twice (runs 25 and 26), each time in separate
commands, and never by the one command that the README gives for it. This run closes that. It
also carries a fix to ECO 1's last hold stage.

``e1_3_hold_pick.tcl`` lists RVT candidates for each hold endpoint under 7 ps in shift at FF. It
means to try the launching register first, then the capturing one, and to search the data path
for an LVT logic cell. The timer gives a path's pins from the endpoint back to the startpoint and
then on through the launching clock tree, and the script read that list as if it ran from the
launch. So it tried only the capturing register (the launching slot held the endpoint's own
flop, and the capturing slot held the last clock buffer, which is no register), and its logic
search left out the path's last named cell. Commit ``e9d279b`` turns the list round at the
startpoint, so each path is read from launch to capture. The same commit has ``make signoff``
run the top's sign-off (``-j 6``) beside ECO 1's stages, the order run 26 used by hand, since
the ECO's stages do not read the sign-off's output.

Before the build, the mended stage was run alone on run 26's ``5_8_eco_slew.odb``
(``flow/rdp_top_eco1/e1_3_hold.sh 12`` into a scratch folder). Its database then came out
byte-identical to the one this run's ``e1_3_hold`` wrote.

How it was run
--------------

On 15 cores, from an empty build folder, beside testbench runs of another checkout limited to 3
and then 4 cores:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Wall time
     - Result
   * - ``make -j2 signoff``
     - ``e9d279b``
     - 01:55 to 05:35 (3 h 39 min)
     - SIGNOFF PASS rdp_pc (27 checks), rdp_top (29) and rdp_top_eco1 (30); every own check,
       scan shift and four-state run passes on both tops
   * - ``signoff run signoff/rdp_top_eco1.toml --release -j 6``
     - ``e9d279b`` (``runs/signoff.csv`` unchanged by the run's ``--record``)
     - 05:25 to 06:02, beside the hand-off
     - SIGNOFF PASS, 31 checks (``record``: 17 of 17 figures as committed)
   * - ``make handoff HANDOFF_RUN=27 HANDOFF_COMMIT=e9d279b``, ``make arrival-table``
     - ``e9d279b``
     - 05:36 to 06:13, with ``make handoff-cases``
     - HANDOFF PASS for both tops; ARRIVAL TABLE PASS with the same figures; each of the seven
       bad inputs of ``make handoff-cases`` fails the read-back

Inside the single command, the partition and its views were done at 02:23 and its sign-off
at 02:42, and the top reached ``6_final`` at 03:46. The top's sign-off (03:46 to 04:32) ran
beside the ECO's synthesis and stages (03:46 to 04:59, ``e1_2_route`` 3,204 s), and the top's
own checks, scan shift and four-state run followed it. The ECO's sign-off took 04:59 to 05:21
and its checks ended at 05:35.

The release levels repeat
-------------------------

``scripts/compare_builds.py`` against run 26's build folder gave REPEAT PASS for the partition
(``1_synth`` to ``6_final``) and for the top (``2_1_floorplan`` to ``6_final``), and ECO 1's
stages ``e1_1_patch`` to ``5_8_eco_slew`` are byte-identical too
(``runs/excerpts/27_single_build.txt``). ``runs/signoff.csv`` came out unchanged for all three
configurations. The release top's sign-off figures equal run 26's but for the bench's wall
time, and the top's 14 own-check logs are byte-identical to run 26's.

ECO 1's last hold stage
-----------------------

The stage now reads seven endpoints the same way and picks a launching register for six of them:

.. list-table::
   :header-rows: 1

   * - Endpoint (shift, FF, before ``e1_3``)
     - Run 26 (capturing registers only)
     - This run
   * - ``g_intake[2]...g_entry[17].stored[3]/SI`` from ``scan_in[40]``, 1.0 ps
     - capturing flop to RVT (+4.4 ps)
     - the hold cell ``hold9857`` tried and put back (slew 328.3 ps at SS), then the capturing
       flop to RVT (+4.4 ps)
   * - ``u_read_port1.g_skid[0].stored[132]/SI``, 3.6 ps
     - capturing flop to RVT
     - launching ``g_queue[1].u_order_queue.window[22]`` to RVT (+10.2 ps)
   * - ``u_read_port1.g_skid[0].stored[528]/D``, 3.7 ps
     - capturing flop to RVT
     - launching ``u_pick.picked_pc[6]`` to RVT (+7.7 ps)
   * - ``...stored[419]/SI``, 5.4 ps
     - no candidate (capturing flop would lose 2.2 ps)
     - launching ``u_slot_busy.busy[36]`` to RVT (+8.5 ps)
   * - ``...stored[220]/SI``, ``...stored[480]/SI``, 5.9 ps
     - no candidate
     - launching ``g_skid[1].stored[205]`` and ``[461]`` to RVT (+8.1, +8.0 ps)
   * - ``...stored[267]/SI``, 6.3 ps
     - no candidate
     - launching ``u_read_port1.rd_data[267]`` to RVT (+8.1 ps)

Each swap passed the stage's checks at SS (setup and slew) and its inputs' hold in func at FF
and in shift at SS. The seven RVT registers are the only ``SDFHx1_ASAP7_75t_R`` cells in the
ECO database. ``runs/images/27_rdp_top_eco1_swaps.png`` shows them in black over the whole block.

Sign-off of ``rdp_top_eco1`` against run 26:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - This run
   * - Setup, func SS
     - +20.511 ps
     - +20.511 ps
   * - Hold, func FF
     - +5.449 ps
     - +7.025 ps
   * - Hold, func TT
     - +11.166 ps
     - +14.156 ps
   * - Hold, shift FF (the worst)
     - +5.417 ps
     - +5.417 ps
   * - Cells resized
     - 142
     - 146
   * - Cells added, removed, moved; cell area
     - 233, 0, 0; 7,869.09 um2
     - the same
   * - Power
     - 203.487 mW
     - 203.487 mW

The worst hold stays on the ``scan_in[40]`` hop, whose path starts at a port, so there is no
launching register to slow. Flat timing of the ECO database moved only in func at FF: hold
+7.0 ps on ``core_clk`` (run 26: +5.4 ps), setup at SS still +15.3 ps. Its other flat, skew and
spread logs are byte-identical to run 26's.

Hand-off
--------

Release 1.2's views in ``build/handoff`` are byte-identical to run 26's but for the write dates
in the GDS and SPEF files. The ECO top's netlist, SPEF and timing views in
``build/handoff/eco1`` differ from run 26's by the seven swapped masters; its LEF and SDC are
the same. The abstract's read-back at the ECO top matched flat timing as before, and both
arrival tables kept every figure (13.1 to 13.6 ps at SS, 9.1 to 11.3 ps at FF under the ECO top);
only their run and commit lines changed.

Checks
------

- SIGNOFF PASS at all three configurations.
- ``make check-own check-own-cases``: PHYSICAL PASS, FLAT TIMING PASS and every own check on
  both tops, and each bad input fails as before.
- SCAN-SHIFT PASS at the partition (8 chains) and both tops (44 chains).
- FOUR-STATE PASS on both RTLs. ``tests/cases/eco1_plan/run.sh`` passes.

The bench after the build
-------------------------

Beside the build, in a second checkout, the bench gained a sweep of every repair-lane value in
``test=deskew`` (``c744d3b``) and took its per-cycle loop bounds from variables (``4ac10d5``),
so that sign-off compiles those processes with optimisation. ECO 1's bench patch was made again
for the new bench (``f375a42``). ``signoff run ... --only lock,design,bench,coverage,mutants``
on ``f375a42`` (the lock item not applicable in that checkout, which has no lock beside it):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench, twelve runs (``cfg``)
     - Coverage, lines and branches
     - Mutants, control
   * - ``rdp_top``
     - 14.35 s (8.72 s); run 27's sign-off above: 42.4 s
     - 100%, 100%
     - 30/30, 20/20
   * - ``rdp_pc``
     - 18.97 s (10.62 s)
     - 100%, 100%
     - 29/30, 18/20 (as before)
   * - ``rdp_top_eco1``
     - 19.34 s (12.58 s); run 27's sign-off above: 53.7 s
     - 100%, 100%
     - 30/30, 20/20

The machine's load average was about 13 during these runs. ``tests/cases/bench/run.sh``
failed the bench on each of its eleven bad inputs, the four new ones among them (``deskew``:
positions 27, 28, 43 and 24 of port 0 returned poisoned where clean data was expected).

Then ``signoff run signoff/NAME.toml -j 5`` of each configuration, without ``--record``, on
this run's databases at commit ``207ed60`` (the new bench; ``make eco1-src`` first), the three
side by side from 06:15 to 07:00: SIGNOFF PASS at ``rdp_pc`` (28 checks), ``rdp_top`` (30) and
``rdp_top_eco1`` (31), with gate-level simulation on the new bench and every figure matching
``runs/signoff.csv`` (the ``record`` check). The bench took 17.6, 16.7 and 19.6 s there;
mutants 29/30 and 18/20 at the partition, 30/30 and 20/20 at both tops.

Not run
-------

- ``--release`` of ``rdp_pc`` and ``rdp_top`` at ``e9d279b``. Their databases and sign-off
  figures are byte-identical to run 26's, whose ``--release`` passed.
- The bench as changed after ``e9d279b`` was not part of the single command; it was signed off
  on this run's databases by the three runs above.
