rdp_top: release 1.2, the SRAM model's clock-edge check
=======================================================

Run 22
------

Release 1.1 left two mutants alive at the top, both clock inversions that a zero-delay bench
does not see in its data. One of them, mutant 28 of sign-off's draw, feeds the write clock of
``g_intake[2].u_bank.g_sram[3]`` from the inverted read clock of another SRAM, so that the bank
writes on the falling edge of ``core_clk``. The write then lands half a cycle early with the same
word, and since the design never reads a live slot in the cycle it is written (specification,
Reorder banks), no returned word changes.

The change (commit 5d92706)
---------------------------

- ``tb/models/fakeregfile_128x64.sv``, the bench's model of the SRAM, records the time of each
  rise of its read and write clocks and asserts at each fall of the read clock that the two last
  rises coincide. Every SRAM port of the block runs on ``core_clk`` (specification, Reorder banks),
  so the assertion states the design's clocking and nothing of the data path.
- ``tests/cases/bench/sram_write_edge.patch`` writes every bank on the falling edge of
  ``core_clk``; ``tests/cases/bench/run.sh sram_write_edge`` builds the bench on the patched RTL
  and its ``conflict`` run fails on the assertion at 1 ns (``%Error: fakeregfile_128x64.sv:42:
  Assertion failed``). The script now counts an ``$error`` or failed assertion as a failing run,
  as sign-off's bench check does.
- Before the build, on run 20's databases and the new model: ``signoff run --only
  lock,design,bench`` PASS (19 of 19, 53 s of runs), ``--only mutants`` PASS with 29 of 30 caught
  (mutant 28 caught; the survivor is mutant 4, the rck mux output of ``u_pc0`` inverted),
  ``--only gatesim`` PASS (24 of 24, 800 s), and ``make check-four-state`` FOUR-STATE PASS.
- No flow stage reads the bench or its model, so the layout is the same as release 1.1's.

The clean run
-------------

``make -j2 signoff`` in a git worktree at commit 5d92706, ``build/`` linked to an empty folder,
at the pinned thread counts (8 for the partition, 12 for the top), on the 15-core machine of
runs 20 and 21, started 04:59:27 UTC. Run 21 ran beside it until 06:16, and a CI run
(``make test NUM_CORES=6`` on a clean clone of 4a78f78, 15 min, passed) from 06:20 to 06:36, so
the stage times are longer than run 20's (placement 466 s, detailed route 2,608 s). The
partition's sign-off printed SIGNOFF PASS at 05:41 and the top's at 07:05; the own checks, scan
shift and four-state run followed in the same command, which ended at 07:20:42 with exit 0 (2 h 21 min 15 s).

``scripts/compare_builds.py`` on run 20's build folder and this one gives REPEAT PASS: every
stage of both levels is byte-identical, from synthesis to ``6_final`` (the partition's
``4_2_repair.odb`` too, which differed in two flops' orientation in run 21). Sign-off's items
and figures equal run 20's at both levels but for the mutants and the bench's wall time:

   SIGNOFF PASS rdp_pc: 27 passed
   SIGNOFF PASS rdp_top: 29 passed
   pass  all     96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   pass  control 100 %, 20 of 20 (run 20: the same)

Excerpts of both reports are in runs/excerpts/22_rdp_pc_signoff.txt and
22_rdp_top_signoff.txt; the layout picture runs/images/22_rdp_top_release.png is byte-identical
to run 20's. Top figures (as run 20): setup +15.95 ps at SS (an output budget; register paths
+21.9 ps), hold +7.1 ps at FF in func and +5.85 ps in shift, port-register skew 30.7 ps at SS
(limit 47.06), worst slew 264.1 ps, IR VDD 0.80% and VSS 1.34%, cell area 7,848.8 um2, wire
633,030 um, power 203.5 mW at TT. Partition: setup +14.7 ps, hold +5.7 ps, wire 85,005 um.

Own checks in the same command: FLAT TIMING PASS (func SS setup +19.7 ps, func FF hold +7.1 ps,
shift FF hold +7.0 ps), skew and insertion (block core_clk 71.9 ps at SS and 62.9 ps at FF,
insertion 514.2 ps at SS; rck skew 31.9 ps at SS, insertion 250.4 ps from the partition's pin
and at most 269.8 ps from the top's ``rckK`` port), arrival spread, utilization, SLVT and
channels pass; SCAN-SHIFT PASS at both levels (rdp_top 44 chains in 759 s, rdp_pc 8 chains in
96 s); FOUR-STATE PASS. The 25 logs and tables of the own checks under ``build/checks`` are
byte-identical to run 20's.

Run 20's record and the README gave the block's core_clk skew at FF as 66.2 ps. That figure is
the skew of the early arrivals at SS in the same table; the skew at FF is 62.9 ps (run 20's and
this run's logs agree). Both places are corrected.

Release
-------

On the same databases, in the same worktree: ``signoff run signoff/rdp_pc.toml --release``
gave SIGNOFF PASS rdp_pc (28 passed, the record check 17 of 17 against runs/signoff.csv), and
``signoff run signoff/rdp_top.toml --release`` SIGNOFF PASS rdp_top (30 passed, record 17 of
17). ``make -j2 signoff`` left runs/signoff.csv unchanged, since its recorded figures equal run
20's. ``make handoff HANDOFF_RUN=22`` gave HANDOFF PASS; every view is byte-identical to run 20's
but for the write dates in the GDS and SPEF files, so the integration notes' figures of run 20
hold. ``make arrival-table HANDOFF_RUN=22`` gave ARRIVAL TABLE PASS and rewrote
doc/arrival_spread.rst with the same figures (13.2 to 13.6 ps at SS, 9.2 to 11.2 ps at FF in
every copy) and the new run and commit.

Still open
----------

- Mutant 4 survives: ``u_pc0``'s rck mux output inverted moves the whole rck side of one
  partition by half a cycle. The PHY word is valid from 380 ps after its launching edge
  (integration notes), so the falling edge at 500 ps captures the same word, and the
  asynchronous crossing hides the half cycle. No zero-delay run sees it; sign-off's timing would.
- The port-register skew depends on the routing of a few long core-tree nets (record 21).
