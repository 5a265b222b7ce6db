rdp_top: repeatable build, closure margins and the clean sign-off run
=====================================================================

Run 19
------

Release 1.0 did not reproduce: a clean clone of commit 33d1107 built by ``make -j2 signoff``
from an empty build folder gave SIGNOFF FAIL at the top (setup -0.65 ps at SS on the
tag-error counter, three pins up to 322.9 ps against the 320 ps slew limit) where record 18 had
passed, since record 18's stages up to detailed route had been built on earlier commits and
reused by their stamps. This run looks for the stage that does not repeat, closes with margins,
corrects the partitions' timing views, and ends with one clean ``make -j2 signoff``. Every build
below ran on one 15-core machine at the pinned thread counts (8 for the partition, 12 for the
top), each in an empty build folder of its own (builds 19a to 19e).

.. code-block:: text

   build  commit    command                            reached
   19a    4e9dbee   make -j2 signoff                   SIGNOFF PASS rdp_pc, FAIL rdp_top (clocks)
   19b    4e9dbee   make signoff-top-built (nice 19)   top global route, then stopped
   19d    8e4ca23   make -j2 signoff                   SIGNOFF PASS rdp_pc, FAIL rdp_top (slack, clocks)
   19e    8e4ca23   make -j2 signoff-top-built (nice)  top 6_final and GDS

Two builds of one commit
------------------------

``scripts/compare_builds.py`` compares two build folders stage by stage: each stage's database
by content (synthesised Verilog without its source-path attributes, SPEF without its date line)
and the timing lines of each stage's log. The partition repeated exactly in every pair of
builds, from synthesis to ``6_final`` (19a, 19b and a third build of the same partition all gave
``6_final.odb`` sha256 e60673fb...). The top did not: 19a and 19b differed from ``2_1_floorplan``
on.

.. code-block:: text

   top, 4e9dbee        19a                        19b
   3_2_place           setup -134.2, hold +9.4    setup -115.9, hold +9.1
   4_2_repair          setup +0.8, hold -0.8      setup +3.2, hold +6.5
   5_1_global_route    setup +5.3, 744,697 um     setup +4.8, 748,950 um

The two synthesised netlists hold the same lines in another order. From line 273,116 on, the
pass-through buffers that ``insbuf`` puts between the merged write-address copies (review H3)
carry other numbers and stand in another order, so the floorplan reads the cells in another
order and the placer starts elsewhere. ``flow/rdp_top/netlist_order.py`` now writes the netlist
with its cells sorted by name, the generated names handed out in the order of type and
connections, and no source attributes. The netlists of 19a and 19b then agree byte for byte.

With that change (commit 8e4ca23), 19d and 19e agree at every stage: the partition, top
synthesis, and every top database from ``2_1_floorplan`` to ``6_final`` (odb, DEF, netlist and
the ECO stages' SPEF) are byte-identical, but one. ``4_2_repair.odb`` differs in one cell's
orientation (``clock_delay_0_2_g_queue_1_u_order_queue_g_entry_22_u_payload_gate_u_cell``, FN
against N, from ``optimize_mirroring``), with identical timing lines, and ``4_3_shift_hold``
legalises it back. ``scripts/compare_builds.py`` still reports that stage, so it prints REPEAT
FAIL for the pair; the GDS files, which hold their write date, were not compared. ``make -j2
signoff`` also runs the top's synthesis beside the partition's flow now.

Changes for closure
-------------------

- The tag-error count is summed from the decision registers (review H10). The worst placed path
  of the top went from -222.5 ps (the clean build of 1.0) to -134.2 ps.
- The func SS Vt ECO aims at 47 ps on paths from a partition and 20 ps elsewhere, the hold ECOs
  at 7 ps, the placed hold repair at 10 ps, and slew is repaired at 30% before and after global
  route (specification, Closure margins).
- The partition's views carry the derates in their setup and hold values (integration notes,
  Partition timing views): a wrapper read the inputs 6.8 to 25.2 ps optimistic before and within
  0.01 ps after.

Build 19a (4e9dbee, views without the correction) read setup +10.7 ps at SS after the ECO (the
tag interface's ready path, under its port budget), hold +1.4 ps at FF, and no pin within 20 ps
of the slew limit. Sign-off failed one check::

   fail slew/func/TT: 61.616 ps (at most 60), u_config_port.access_address[0]$_DFF_P_/CLK; 5 of 8577 pins over

The leaf net of the register port's gated clock spans 55 um (y = 115.0 to 170.1 um) behind one
BUFx12f; an SLVT twin of its two drivers reads 60.7 ps in a probe, so a Vt swap does not mend
it. Flat timing of 19a failed hold at FF by 7.7 ps from the settings registers into
``u_pc3``, a path that the uncorrected view read at +1.4 ps; the view correction was made for
that reason and went into 19d.

The clean run
-------------

``make -j2 signoff`` on commit 8e4ca23 in an empty build folder (build/ linked to an empty
folder), started 18:40:19 UTC, ended 20:31:38 UTC (1 h 51 min, 25.4 GB peak). Stage times of
the top::

   3_2_place          385 s  setup -128.1 ps, hold +9.3 ps
   4_2_repair         131 s  setup +4.1 ps, hold +4.9 ps (414 + 89 hold buffers)
   4_3_shift_hold      53 s  254 hold buffers, shift hold +10.6 ps
   5_1_global_route   275 s  0 overflow, 748,257 um; setup -16.1 -> +3.3 ps, hold -9.4 -> +8.0 ps
   5_2_detail_route  1987 s  32,148 / 8,496 / 7,568 / 468 / 29 / 4 / 4 / 0 violations
   5_4_eco_func_ss     87 s  -43.6 -> +7.4 ps, 737 cells to SLVT; 11 paths left under their margin
   5_5_eco_func_ff     75 s  hold +0.2 -> +0.7 ps
   5_6_eco_shift_ff    73 s  shift hold -0.02 ps left (no swappable cell on the path)
   5_8_eco_slew        76 s  no pin within 20 ps of 320 ps

The sign-off lines (excerpts in runs/excerpts/19_rdp_pc_signoff.txt and 19_rdp_top_signoff.txt)::

   SIGNOFF PASS rdp_pc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=2610 wire_length_um=85005 power_mw=10.048 ... setup_slack_ns=0.014652 hold_slack_ns=0.005695 ...
   fail hold/shift/FF: -1.5e-05 ns (at least 0), tag0_valid[1] to u_tag_pipeline.g_room[3].waiting_count[1]$_SDFF_PN0_/D; 1 of 19199 endpoints miss
   fail port_skew/func/SS/core_clk: 0.054623 ns (at most 0.04706), g_settings[2].u_settings.cfg_slip[55]$_DFF_P_/CLK at 0.4938, mean 0.4392; 2 of 1175 port registers over
   figures: ... cell_area_um2=7834.3 wire_length_um=6.3338e+05 power_mw=203.52 ... setup_slack_ns=0.007383 hold_slack_ns=-1.5e-05 ...
   SIGNOFF FAIL rdp_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Everything else at the top passed, among it IR drop (VDD 0.80%, VSS 1.34%), slew (worst
285.4 ps at SS, 34.6 ps under the limit), clock-pin slew at TT (46.2 ps), DRC, LVS, and mutants
(28 of 30, the same two clock-inversion survivors). Since the top failed, make skipped the own
checks, which were then run on the same databases (``make -k check-own check-own-cases``, scan
shift and four-state):

.. code-block:: text

   top utilization           pass 51.6% (7,939 um2 over 15,386 um2)
   SLVT                      6.2% partition, 9.4% top, 7.7% block
   core_clk block skew       95.7 ps SS (limit 100), insertion 532.8 ps (590)
   capture spread, rck skew  pass
   flat timing               func SS setup -2.7 ps (1 endpoint, u_pc3 burst_valid to the slot FIFO head)
                             shift FF hold -1.7 ps (3 endpoints, tag inputs); func FF hold +0.7 ps
   owncheck cases            each check fails on its bad inputs
   scan shift                rdp_top 44 chains of 864 bits, 0 wrong (681 s); rdp_pc 8 chains, 0 wrong
   four-state                FOUR-STATE PASS

The twenty worst endpoints of flat timing in func at SS (``scripts/probe_flat.tcl``) end at the
slot FIFO heads and entries, the read-port data registers, ``tag0_ready``, the order-queue
window and SRAM read addresses, at -2.7 ps and then +20.5 to +30.1 ps. None is a wide compare or
reduction into a status register, the shape of the tag-error path. In shift at SS every setup
path has over 800 ps. The same probe reads the SRAM write pins at +262.6 ps (``waddr_in``) and
+181.3 ps (``wen_in``) of setup at SS, and +27.3 ps and +85.0 ps of hold at FF (review H3, H5).

Causes of the misses
--------------------

- *Shift hold at FF.* ``4_3_shift_hold`` leaves every functional data pin to the functional
  repair, but the tag inputs' shift budgets count from scan_clk's mean arrival, which the
  functional repair never sees. ``repair_timing``'s Vt move had already made the path's cells
  SLVT before routing, and the routed hold ECO has no slower twin for an SLVT cell. A first
  attempt (commit bab5fbc) kept the setup ECO off cells near their shift hold limit; on a copy of
  19d's routed database it left the same -0.02 ps, since the cells were already SLVT, and it was
  reverted. Commit c507410 keeps hold on paths from input ports in ``4_3``: rerun on 19d's
  ``4_2`` database it took 274 hold buffers instead of 254 and put the failing endpoint at
  +29.3 ps with placement parasitics. No build has routed it yet.
- *Port skew.* ``4_1_cts`` put three BUFx4f ahead of the clock gate of
  ``g_settings[2].u_settings.g_slip[3]`` (two in its first round, one in the second, since a gate
  12 ps ahead still gets one buffer). Routed, they take 76 ps at SS, and the gate's registers land
  54.6 ps after the mean of the port registers. The same branch makes the block's skew 95.7 ps.
  A trial that asked a gate to lie a whole buffer (25 ps) ahead after the first round, run from
  19e's placed database to global route with the 4_3 change above, delayed 24 gates in the
  second round instead of 204, but left ``g_settings[2]``'s registers as late as before at
  global-route parasitics (latest +51.5 ps over the flops' mean, against +51.4 ps in 19d) and
  took 755 hold buffers in 4_2 against 414. It was not kept; the late branch is not the third
  buffer alone, and its cause is still open.
- *Flat setup at SS.* The func SS ECO left 11 paths under their margin; the worst, from
  ``u_pc3``'s ``burst_valid``, reads +7.4 ps through the view and -2.7 ps flat.

Not done
--------

- No build of the top has passed sign-off from an empty folder; release 1.1 was not made, and
  ``signoff run --release`` was not run. ``make handoff HANDOFF_RUN=19`` on 19d's databases
  (scripts of 3a6f31c) gave HANDOFF PASS, with the abstract's inputs within 0.01 ps of flat
  timing at SS, TT and FF and output hold +32.9 to +64.2 ps optimistic at SS; ``make
  arrival-table`` gave 13.2 to 13.6 ps at SS and 9.2 to 11.2 ps at FF in every copy.
- The closure margins of the specification were not reached: setup +7.4 ps at SS (flat -2.7 ps)
  against 15 ps, hold -0.015 ps against 5 ps. The partition reached them (setup +14.7 ps, hold
  +5.7 ps against 10 and 5 ps).
- ``optimize_mirroring`` in ``4_2_repair`` turned one cell differently in the two builds; the
  next stage hid it, and its cause was not looked into.
