rdp_top: port-register skew, shift hold and setup margin closed; the clean run of release 1.1
=============================================================================================

Run 20
------

Run 19's clean build of commit 8e4ca23 left the top with two sign-off misses (hold in shift at FF
-0.015 ps on a tag input, port-register skew 54.6 ps against 47.06 ps on a settings branch) and
flat timing 2.7 ps short of setup at SS on a path from ``u_pc3``. This run finds the causes on
run 19's databases, tries each fix from run 19's placed database to global route (trials 20a to
20g, in a build folder of their own), and ends with one ``make -j2 signoff`` of the final commit
from an empty build folder (20r). Every build ran on one 15-core machine at the pinned thread
counts (8 for the partition, 12 for the top).

Causes, read on run 19's databases
----------------------------------

*Port-register skew.* The clock path to ``g_settings[2].u_settings.cfg_slip[55]`` at SS with
sign-off's parasitics (``report_checks`` and a walk up the clock net in OpenROAD on run 19's
``final.odb``)::

   clkbuf_leaf_92_core_clock/Y                   BUFx12f  arr 358.8  slew 14.3
   clock_delay_0_0_..._g_slip_3_u_gate_u_cell/Y  BUFx4f   arr 379.0  slew  9.1
   clock_delay_0_1_..._g_slip_3_u_gate_u_cell/Y  BUFx4f   arr 397.8  slew 10.8
   clock_delay_1_0_..._g_slip_3_u_gate_u_cell/Y  BUFx4f   arr 433.8  slew 73.5   2 loads
   g_settings[2].u_settings.g_slip[3].u_gate     ICGx1    arr 483.5  slew 45.3
   clkbuf_0_..., clkbuf_1_0_... (gated tree)     BUFx12f  arr 531.0

The last buffer of the gate's delay string drives a second load: the clock buffer of
``g_intake[2].u_bank.g_sram[2]``'s read clock, 80 um away. ``4_1_cts`` hangs each SRAM and
partition clock pin on the tree net whose arrival best meets its target, and the nets of the
delay strings in front of the clock gates counted as tree nets (12 of 36 hung pins were on them
in run 19). The strings are sized before the pins hang, so the hung wire took the string's last
BUFx4f to 73.5 ps of slew and the ICGx1 behind it to 50 ps of delay.

*Shift hold.* Commit c507410 had already kept hold on paths from input ports in
``4_3_shift_hold`` (run 19 record). Its first trial (20c) put an HB1xp67 between ``tag0_valid[1]``
and its port buffer, which took ``tag0_ready``'s functional setup from +4.1 to -34.2 ps at
placement and to -5.5 ps after the repair at global route: the shift-mode session does not see
functional setup.

*Flat setup at SS.* The path from ``u_pc3``'s ``burst_valid`` to
``g_intake[3].u_slot_fifo.head[8]`` read +7.4 ps through the partition's view and -2.7 ps flat.
The view's clock-to-output arc is timed without the derates inside the partition, so paths from
a partition read about 10 ps better at the top than flat; 3% of the 430 ps from the partition's
clock pin to that output is 13 ps.

*Hold at FF in func.* Sign-off read +0.7 ps on a scan hop (``g_queue[1]`` window[22] QN to a
read-port skid register's SI); the routed hold ECO had 18 endpoints left under its 7 ps and no
cell on them to slow. Global route had repaired hold to 8 ps.

Changes and their trials
------------------------

All trials started from run 19's placed database (``3_2_place``, identical in content to this
run's) and ran to global route. Figures are at SS against the mean clock arrival of all 8,577
flops, with placement parasitics after ``4_3`` and with a fresh global route on the ``5_1``
database (``skew_probe``, a scratch OpenROAD session).

.. code-block:: text

   trial  commit   change                                          result
   19d    8e4ca23  (run 19)                                        settings latest +44.1 placed, +51.4 GR
   20a    f5792c4  delay-string nets barred as taps                352 of 1,516 taps left; SRAM read
                                                                   clocks up to 80 ps late, settings
                                                                   +71.2 placed; not kept
   20b    e4fe1cd  delay-string nets as taps within 20 um only     SRAM read clocks up to 51 ps late,
                                                                   partition pins 15 to 20 ps late;
                                                                   not kept
   20c    c41539c  every tap as before; a gate more than 20 ps     3 hung buffers moved (settings[2]
                   late sends the hung buffers on its string        slip 1 and 3); settings +36.4
                   back to the tree net that feeds it               placed, +45.7 GR (control gate,
                                                                   six BUFx4f); tag0_ready -34.2
                                                                   placed (4_3 hold buffer)
   20d    3d50e23  4_2 lists nets of functional paths under       one path per endpoint missed
                   50 ps of setup; 4_3 leaves them alone           tag0_valid[1]: tag0_ready -34.2
   20e    33dee2d  every net with a load pin under 50 ps          1,327 nets; tag0_ready -0.6
                                                                   placed (as run 19)
   20f    c8e8c50  gates over 30 ps late at global route lose a   repair stopped on EST-0104 (twice,
          4929201  delay buffer there                             also with a fresh route); moved
                                                                   to 4_1
   20g    359f135  4_1 trims strings of gates whose latest flop   7 strings trimmed; the read
                   is over 25 ps after the flops' mean            port's gate put rd_data 51.7 ps
                                                                   ahead at GR; trim bounded
   20h    f00d073  trim keeps each gate's earliest flop within    6 strings trimmed; flops -33.6 to
                   25 ps ahead                                     +37.7 ps at GR; GR setup -0.11,
                                                                   hold +11.73 ps, 742,364 um
   20h    f00d073  (the same build, on to 6_final at nice 19)      after the routed ECOs: func SS
                                                                   setup +15.7 ps, func FF hold
                                                                   +1.4 ps, shift FF hold -3.4 ps
                                                                   (u_read_port1 rd_poison[0] and
                                                                   rd_valid[1] behind rd1_ready)
   20i    a58896f  4_3 repairs paths from input ports to 25 ps     108 more hold buffers in 4_3;
                   in a second pass                                input paths +22.6 ps in shift
                                                                   at placement

The commits between also derate the partitions' arcs 8% late in the setup repair of ``4_2`` and
``5_1`` (set back to sign-off's 5% after it), and repair hold at global route to 12 ps instead of
8. In 20h the path from ``u_pc3``'s ``burst_valid`` to the slot FIFO head read +40.8 ps at global
route, against +23.5 ps in 20c without the derate.

The shift-mode misses of 20h lie on paths from ``rd1_ready`` that have 229 ps (``rd_poison[0]``)
and 278 ps (``rd_valid[1]``) of functional setup at SS, through an input buffer and a NOR2 or
OR2x6 whose nets also carry setup-critical paths. ``4_3`` had left them at +10.6 ps in shift at
placement, and routing took 14 ps of it; the routed shift ECO found no cell there to slow. The
second pass in ``4_3`` (commit a58896f) repairs paths from input ports to 25 ps, on the nets that
carry no setup-critical path. A first build of a58896f's predecessor, f00d073, was started from
an empty folder and stopped in detailed route once 20h had shown that miss.

The clean run (20r)
-------------------

``make -j2 signoff`` in a git worktree at commit a58896f with ``build/`` linked to an empty
folder, started 01:12:17 UTC. Before the top's sign-off began, the worktree was moved to
a46976e, which differs from a58896f only in signoff/pending (the two rows that this run was to
close) and in this record; no flow stage reads either file, and every stage ran on the content
of a58896f. The partition's sign-off passed at 00:49 in the build of f00d073 and again here with
the same figures; the top's sign-off printed its verdict at 02:53 (1 h 41 min). Stage times and
figures of the top (placement parasitics to ``4_3``, global-route parasitics in ``5_1``, the
ECOs' own extraction after)::

   3_2_place          360 s  setup -128.1 ps, hold +9.3 ps
   4_1_cts            126 s  3 hung buffers moved off late gates' strings, 6 strings trimmed
   4_2_repair         150 s  setup +4.1 ps, hold +4.9 ps (414 + 88 hold buffers); 1,327 nets listed
   4_3_shift_hold      63 s  279 + 108 hold buffers; input paths +22.6 ps in shift
   5_1_global_route   268 s  0 overflow, 742,952 um; setup -18.9 -> +5.15 ps, hold -6.9 -> +11.7 ps
   5_2_detail_route  2095 s  31,670 / 8,310 / 7,529 / 481 / 60 / 4 / 3 / 3 / 0 violations
   5_4_eco_func_ss     88 s  -18.6 -> +15.95 ps, 709 cells to SLVT; 11 paths left under their margin
   5_5_eco_func_ff     76 s  hold +3.7 -> +7.1 ps, 10 cells to RVT
   5_6_eco_shift_ff    74 s  hold +2.8 -> +5.85 ps, 3 cells to RVT
   5_7_eco_shift_ss    77 s  hold +10.7 ps, nothing to do
   5_8_eco_slew        74 s  no pin within 20 ps of 320 ps

The sign-off lines (excerpts in runs/excerpts/20_rdp_pc_signoff.txt and 20_rdp_top_signoff.txt)::

   SIGNOFF PASS rdp_pc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2610 wire_length_um=85005 power_mw=10.048 ... setup_slack_ns=0.014652 hold_slack_ns=0.005695 ...
   pass port_skew/func/SS/core_clk: 0.030672 ns (at most 0.04706), u_tag_pipeline.input_index[31]$_DFF_P_/CLK at 0.4681, mean 0.4374; 0 of 1175 port registers over
   pass hold/shift/FF: 0.00585 ns (at least 0), scan_in[36] to g_settings[1].u_settings.cfg_slip[53]$_DFF_P_/SI
   figures: ... cell_area_um2=7848.8 wire_length_um=6.3303e+05 power_mw=203.49 ... setup_slack_ns=0.015951 hold_slack_ns=0.00585 ...
   SIGNOFF PASS rdp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup at SS is an output budget (``u_pc2``'s scan_out[3] to the port scan_out[19],
+15.95 ps); register paths have +21.9 ps (an order-queue window register). Hold at FF is +7.1 ps
in func and +5.85 ps in shift; the worst routed slew is 264.1 ps at SS; IR drop VDD 0.80%, VSS
1.34%; mutants 28 of 30 and 20 of 20, with the same two clock-inversion survivors. The same
command then ran the own checks, scan shift and the four-state run:

.. code-block:: text

   top utilization           pass 51.7% (7,953 um2 over 15,386 um2)
   SLVT                      6.2% partition, 9.4% top, 7.7% block
   core_clk block skew       71.9 ps SS, 62.9 ps FF (limit 100), insertion 514.2 ps (590)
                             (corrected in record 22: 66.2 ps had been given for FF)
   rck skew                  31.9 ps, insertion 250.4 ps at SS
   capture spread            pass at both levels
   flat timing               FLAT TIMING PASS: func SS setup +19.7 ps, func FF hold +7.1 ps
                             (core_clk) and +7.0 ps (rck), shift SS hold +24.0 ps, shift FF
                             hold +7.0 ps
   owncheck cases            each check fails on its bad inputs
   scan shift                rdp_top 44 chains of 864 bits, 0 wrong (745 s); rdp_pc 8 chains, 0 wrong
   four-state                FOUR-STATE PASS

The command ended at 03:08:53 UTC with status 0: 1 h 56 min 35 s in all, 25.5 GB peak.

Release
-------

runs/signoff.csv, as the two ``--record`` runs wrote it, was committed (df0f599), the worktree
was moved to that commit, and on the same databases:

.. code-block:: text

   signoff run signoff/rdp_pc.toml --release -j 3 --out build/release/rdp_pc
   SIGNOFF PASS rdp_pc: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff run signoff/rdp_top.toml --release -j 8 --out build/release/rdp_top
   SIGNOFF PASS rdp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both report.json files say ``"release": true``, with the record check passing against the
figures that the whole runs had written. signoff/pending is removed, since nothing fails under
its last row (flat timing, which passes).

``make handoff HANDOFF_RUN=20`` gave HANDOFF PASS: the abstract's inputs within 0.01 ps of flat
timing at SS, TT and FF, outputs -15.8 to -1.6 ps on setup and +32.8 to +64.0 ps on hold at SS
(integration notes). ``make arrival-table HANDOFF_RUN=20`` rewrote doc/arrival_spread.rst: 13.2
to 13.6 ps at SS and 9.2 to 11.2 ps at FF in every copy.

Flat timing of the path that missed in run 19, ``u_pc3``'s ``burst_valid`` to
``g_intake[3].u_slot_fifo.head[8]``, now reads +21.5 ps at SS (run 19: -2.7 ps).

Two builds
----------

``scripts/compare_builds.py`` on the trial build of f00d073 (20h) and the clean build of the same
commit that was stopped in detailed route: every top stage from ``2_1_floorplan`` to
``5_1_global_route`` is byte-identical, but ``4_2_repair.odb``, whose timing lines agree (as in
run 19, where one cell's orientation differed there); ``4_3_shift_hold`` differs only because
20h's was rebuilt with a58896f's script. The partition's databases and figures were the same in
every build. The clean build of a46976e was not built a second time.

Still open
----------

- The port-register skew rests on placement-time rules in ``4_1_cts``. It read 44.1 ps
  (limit 47.06) on the routed 20h, whose ``4_3`` had one pass, and 30.7 ps on 20r, whose tree
  from ``4_1`` is the same. Where the 13 ps between them come from was not read; the margin
  depends on the stages after the tree.
- Trimming delay strings at global-route parasitics, where the lateness shows, stopped the
  repair on EST-0104 (20f); it is done at placement instead, with a lower threshold.
- Hold margin after routing comes from repair before it and from Vt swaps; there is still no
  routed buffer ECO for hold.
- The two clock-inversion mutants at the top still survive, within the limit.
