rdp_top: release 1.1 built a second time, and the cause of the port-register skew difference
==========================================================================================

Run 21
------

Release 1.1 (commit a46976e) had been built once from an empty build folder (run 20, 20r). Its
top stages had also been built by a trial build of f00d073 (20h) up to detailed route, but no
second build of the released commit existed, and the port-register skew had read 44.1 ps in
20h against 30.7 ps in 20r without a cause. This run builds a46976e again and reads that cause.

The second build (21)
---------------------

``make -j2 signoff`` in a git worktree at commit a46976e, ``build/`` linked to an empty folder,
at the pinned thread counts (8 for the partition, 12 for the top), on the same 15-core machine as
run 20. Started 03:57:20 UTC; SIGNOFF PASS rdp_pc at about 04:50 and SIGNOFF PASS rdp_top at
06:01; the own checks, scan shift (44 chains in 795 s, SCAN-SHIFT PASS) and the four-state run
followed in the same command, which ended at 06:15:50 with exit 0 (2 h 18 min 30 s). From 04:59
a second build (run 22) ran beside it on the same machine, so the stage times are longer than
run 20's (detailed route 2,416 s against 2,095 s); the figures are not. The comparison and the
verdict lines are in runs/excerpts/21_compare_builds.txt.

``scripts/compare_builds.py`` on run 20's build folder and this one::

   pcflow:  every stage equal but 4_2_repair.odb; first difference: 4_2_repair
   topflow: 2_1_floorplan to 6_final equal (odb, def, v and the ECO stages' spef)
   REPEAT FAIL   (the partition's 4_2_repair.odb)

The partition's ``4_2_repair.odb`` differs in the orientation of two flops
(``u_settings_core.held_slip[11]`` FN against N, ``held_slip[13]`` FS against S, read from the
DEF of each database). ``4_3``'s detailed placement sets both again, and every partition stage
from ``4_3_shift_hold`` to ``6_final`` is byte-identical. Run 19 met the same kind of
difference once in the top's ``4_2``; here the top's ``4_2`` is identical. The flip is a
mirroring choice of the detailed placer in ``4_2`` that ends in the same database one stage
later, so no figure depends on it; it is named here and not fixed.

Every top stage is byte-identical to run 20's, and so is every sign-off figure and item:
comparing the two ``report.json`` files of each level, all 241 partition items and 268 top
items have the same text apart from the build folder's path, and the figures differ only in
``rtl_simulation_s`` (the bench's wall time, 50.4 against 56.3 s at the top, with the machine
shared). The own checks' logs (flat timing in both modes at SS and FF, arrival spread, skew and
insertion at both levels) are byte-identical to run 20's. FLAT TIMING PASS and FOUR-STATE PASS.

So a build of the released commit from an empty folder repeats at the pinned thread counts, and
run 20's figures stand for commit a46976e. The rule stays: a released figure comes only from one
``make signoff`` of the released commit from an empty build folder.

The port-register skew between 20h and 20r
-------------------------------------------

20h was built by the flow of f00d073, whose ``4_3_shift_hold`` ran one pass; 20r by that of
a58896f, whose ``4_3`` adds a second pass on input-port paths. The two builds share every stage
up to ``4_2`` and differ from ``4_3`` on, so the difference is a change of input and not a
build that fails to repeat. Its path was read on both routed databases: clock arrival of every
register at SS with sign-off's SPEF (OpenROAD, ``report_wns`` then each register's clock pin),
and a walk up the clock net of the register that sets the skew in 20h,
``g_settings[3].u_settings.cfg_repair_en`` (44.1 ps after the mean of the port registers in 20h).
Arrivals in ps, 20h against 20r, same cells at the same places::

   clkbuf_3_4_0_core_clock/Y      181.8   177.2
   delaybuf_43 ... 47_core_clk/Y  282.7   277.5
   delaybuf_48_core_clk/Y         320.2   318.8
   delaybuf_42_core_clk/Y         380.0   357.2    +21.4 ps on one net
   ICG of g_settings[3] control   466.1   441.9
   the register's leaf buffer     524.3   496.7

The 21 ps come from the net ``delaynet_48_core_clk`` (six pins over 60 x 47 um). Routed, it is
143.9 um in 20h against 118.8 um in 20r (from each ``6_final.def``), and the resistance from its
driver to ``delaybuf_42_core_clk/A`` in sign-off's SPEF is 1,724 ohm against 623 ohm: in 20h
the router reached that pin through the branch of the other sinks instead of directly. Over all
registers the settings branch of ``g_settings[3]`` moved most (cfg registers +27.3 to +27.7 ps
later in 20h), and the mean of all registers moved 4.2 ps.

The port-register skew therefore depends on how the router builds a few long clock nets of the
core tree, which the stages before routing do not fix: the tree is built and balanced at
placement with an estimate on M5, and a change of congestion elsewhere can give one such net a
different topology. No flow change was made for it in this run. Ways to make it robust, not
tried: routing the clock nets first and keeping their routes through the signal routing, or a
routed clock ECO that speeds a late branch by Vt (a footprint-preserving swap) when a port
register lands more than a set margin from the mean.

Stage times
-----------

Run 20 against run 21 (top, seconds)::

   3_2_place          360   398
   4_1_cts            126   133
   4_2_repair         150   155
   4_3_shift_hold      63    61
   5_1_global_route   268   279
   5_2_detail_route  2095  2416
   ECOs 5_3 to 5_8    468   580
