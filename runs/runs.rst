Runs
====

One row per run that decided something, newest last. Timing is at SS with 5% derates and the
locked uncertainty; "place" figures use placement parasitics and ideal clocks. Each record below
the table gives the commands, the tool's own lines and what followed.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `01 <01_rdp_pc_first_place.rst>`_
     - rdp_pc
     - detailed placement
     - +26.2 (rck), +32.2 (core_clk)
     - 0
     - +37.2
     - not routed
     - not routed
     - 14,967 cells, 2,689 um2, 53.8%
   * - `02 <02_deskew_window.rst>`_
     - rdp_pc, rdp_top
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 13,014 / 14,769 / 18,689 cells at windows 4 / 8 / 16
   * - `03 <03_rdp_pc_tall_cts.rst>`_
     - rdp_pc (window 8)
     - global route
     - +9.2 (rck), +61.5 (core_clk) after the trees
     - 0
     - +12.8 (SS); -4.9 at FF
     - 0 on every layer
     - not finished
     - 16,232 cells, 54.7%
   * - `04 <04_block_place_window4.rst>`_
     - rdp_pc, rdp_top (window 4)
     - placement; top global route
     - rdp_pc +7.8 (rck), +39.3 (core_clk); rdp_top +3.4, -34.8 at global route
     - 0; -406 at global route
     - +37.0, +8.8
     - 0 on every layer (top)
     - not routed
     - 13,268 + 46,203 cells; 51.9%, 47.4%
   * - `05 <05_reset_and_scan_checks.rst>`_
     - rdp_top RTL, rdp_pc placed (window 4)
     - four-state run, scan shift
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 21 outputs defined after reset; 8 chains of 486 to 505 flops shift
   * - `06 <06_rdp_pc_detail_route.rst>`_
     - rdp_pc (window 4, before the stitch fix)
     - detailed route; fill failed
     - +14.2 at global route
     - 0
     - +10.3 at global route
     - 0 on every layer
     - 0 router violations, 0 antenna
     - 82,405 um of wire
   * - `07 <07_rdp_pc_first_signoff.rst>`_
     - rdp_pc (window 4)
     - GDS, whole sign-off: FAIL (slack in shift)
     - +17.6 func SS; -267 shift (output budget)
     - see record
     - +1.8 func FF; -317 shift SS (test branch)
     - 0 on every layer
     - 0 DRC, 0 router violations
     - 15,542 cells, 55.7%
   * - `08 <07_rdp_pc_first_signoff.rst>`_
     - rdp_pc (window 4, test branch balanced)
     - GDS, whole sign-off: FAIL (shift hold only)
     - +26.4 func SS, +469 shift SS
     - 0
     - +2.3 func FF; -15.8 shift FF (244 endpoints)
     - 0 on every layer
     - 0 DRC, 0 router violations
     - 15,674 cells, 55.85%
   * - `09 <09_rdp_pc_vt_eco.rst>`_
     - rdp_pc (core delay chain of 7)
     - GDS, whole sign-off: FAIL (hold, under 10 ps)
     - +26.7 func SS, +456.6 shift SS
     - 0
     - -0.8 func SS/FF (1 endpoint each); -9.9 shift FF (96)
     - 0 on every layer
     - 0 DRC, 0 router violations
     - 15,417 cells, 55.53%
   * - `10 <09_rdp_pc_vt_eco.rst>`_
     - rdp_pc (run 09 plus the Vt-swap ECO)
     - GDS, whole sign-off: OPEN (one pending item)
     - +26.7 func SS, +456.6 shift SS
     - 0
     - +3.0 func FF; -7.0 shift SS (2 endpoints, pending)
     - 0 on every layer
     - 0 DRC, 0 router violations, LVS pass
     - 15,417 cells, 55.53%
   * - `11 <11_rdp_top_tree_and_global_route.rst>`_
     - rdp_top (partition views of run 08)
     - clock tree, repair, global route
     - +1.4 after the tree (SS, placement RC); -149.1 at global route before repair
     - -30.2 ns at global route
     - +6.5 SS, -13.9 FF after the tree
     - 0 on M2 to M7
     - not routed
     - 50,313 cells, SLVT 8.9%
   * - `12 <12_rdp_pc_signoff_pass.rst>`_
     - rdp_pc (shift hold repaired through the clock gates before routing)
     - GDS, whole sign-off: PASS
     - +12.1 func SS (port budget), +330.8 register paths
     - 0
     - +10.4 func SS, +3.0 func FF, +5.4 shift SS, +2.2 shift FF
     - 0 on every layer
     - 0 DRC, 0 router violations, LVS pass
     - 15,554 cells, 55.70%
   * - `13 <13_rdp_top_routed_signoff.rst>`_
     - rdp_top (run 10's views to routing, run 12's partition in the GDS and sign-off)
     - GDS, whole sign-off: OPEN (23 pass; misses in pending)
     - -43.3 func SS (after the Vt-swap ECO; -83.7 before it)
     - -1,085
     - -10.5 func FF and shift FF
     - 0 on M2 to M7
     - LVS pass, 0 router violations; 2 grid DRC rules
     - 50,453 cells, 51.0%, SLVT 11.0%
   * - `16 <16_rdp_top_second_pass.rst>`_
     - rdp_top second pass under make (port strip, wider grid, tree leaves, late status gates);
       rdp_pc rebuilt
     - GDS, whole sign-off: OPEN (25 pass; misses in pending) after a first run that failed on stale rows
     - -58.7 func SS (after the Vt-swap ECO; -111.0 before it)
     - -614
     - -5.5 func FF and shift FF
     - 0 on M2 to M7
     - LVS pass, 0 router violations; V7 rules at the partitions' north edges
     - 54,167 cells, 51.0%, SLVT 9.9%
   * - `17 <17_rdp_top_closure.rst>`_
     - rdp_top closure pass (registered FIFO head, grid at the partition edges, shift hold
       before routing, 30 um bump map); rdp_pc whole sign-off under the new limits
     - GDS, whole sign-off: PASS (29 checks) after a first run that failed constrained and levels
     - +1.7 func SS (after the Vt-swap ECO; -40.3 before it)
     - 0
     - +2.7 func FF and shift FF
     - 0 on M2 to M7
     - DRC and LVS pass, 0 router violations
     - 55,465 cells, 52.3% (a miss), SLVT 9.1%
   * - `18 <18_rdp_top_release.rst>`_
     - rdp_top area and flat-timing closure (shared ties, delay-cell hold repair, ECO margins
       on partition paths); one ``make -j2 signoff`` at both levels
     - GDS, whole sign-off at both levels: PASS (rdp_pc 27 checks, rdp_top 29), every own check
       passes
     - +5.1 func SS (after the Vt-swap ECO; -43.3 before it)
     - 0
     - +3.2 func FF and shift FF
     - 0 on M2 to M7
     - DRC and LVS pass, 0 router violations
     - 54,247 cells, 51.7%, SLVT 9.9%
   * - `19 <19_rdp_top_clean_build.rst>`_
     - rdp_pc, rdp_top from an empty build folder (``make -j2 signoff`` of 8e4ca23); canonical
       top netlist, closure margins, derated partition views, tag-error count from the decision
       registers
     - GDS, whole sign-off at both levels: rdp_pc PASS (27 checks), rdp_top FAIL (27 of 29:
       shift hold at FF, port-register skew); flat timing fails
     - +7.4 func SS (flat -2.7); -43.6 before the Vt-swap ECO
     - 0
     - -0.015 shift FF, +0.7 func FF
     - 0 on M2 to M7
     - DRC and LVS pass, 0 router violations
     - 54,636 cells, 51.6%, SLVT 9.4%
   * - `20 <20_rdp_top_release.rst>`_
     - release 1.1: rdp_pc, rdp_top from an empty build folder (``make -j2 signoff`` of
       a46976e); late clock-gate branches, shift hold on input paths, derated partition arcs in
       the setup repair
     - GDS, whole sign-off at both levels: PASS (rdp_pc 27 checks, rdp_top 29), ``--release``
       PASS at both; every own check, scan shift and four-state run passes
     - +15.95 func SS (flat +19.7); -18.6 before the Vt-swap ECO
     - 0
     - +5.85 shift FF, +7.1 func FF
     - 0 on M2 to M7
     - DRC and LVS pass, 0 router violations
     - 54,845 cells, 51.7%, SLVT 9.4%
   * - `21 <21_rdp_top_rebuild.rst>`_
     - release 1.1 built a second time: ``make -j2 signoff`` of a46976e from an empty build
       folder; cause of the port-register skew difference between 20h and 20r
     - every top stage byte-identical to run 20's, partition stages too but two flops'
       orientation in 4_2; sign-off items and figures identical at both levels (PASS, 27 and 29
       checks), own checks' logs identical
     - +15.95 func SS (as run 20)
     - 0
     - +5.85 shift FF, +7.1 func FF
     - 0 on M2 to M7
     - DRC and LVS pass, 0 router violations
     - 54,845 cells, 51.7%, SLVT 9.4%
   * - `22 <22_rdp_top_release.rst>`_
     - release 1.2: rdp_pc, rdp_top from an empty build folder (``make -j2 signoff`` of
       5d92706); the SRAM model checks that both clocks of each SRAM rise on one edge
     - every stage byte-identical to run 20 (REPEAT PASS); whole sign-off at both levels: PASS
       (rdp_pc 27 checks, rdp_top 29), ``--release`` PASS at both; mutants 29 of 30 at the top;
       every own check, scan shift and four-state run passes; HANDOFF PASS
     - +15.95 func SS (flat +19.7)
     - 0
     - +5.85 shift FF, +7.1 func FF
     - 0 on M2 to M7
     - DRC and LVS pass, 0 router violations
     - 54,845 cells, 51.7%, SLVT 9.4%
   * - `23 <23_rdp_top_eco1.rst>`_
     - ECO 1 on release 1.2's routed top (run 22's databases), ``make eco1-final`` of f743478 to
       527a1a9; 169 gates and 2 registers (16.7 um2) placed, stitched and routed; the
       incremental route stopped on untouched pins (DRT-1231), so every net was routed again
     - routed, filled, GDS; not signed off (``signoff run`` not run)
     - -35.7 core_clk at SS (the ECO's own paths to ``irq`` and ``irq_status[8]``)
     - -103.6
     - -1.9 func FF (a read-port scan hop moved by the full route)
     - 0 (global route of every net)
     - 0 router violations
     - 171 cells added
   * - `24 <24_rdp_top_eco1.rst>`_
     - ECO 1 on release 1.2's routed top (run 22's databases), ``make eco1-final`` of 9fe96eb;
       180 gates and 2 registers (17.3 um2) with every net of the release proved, sized at SS,
       every net routed again with 50 hold delay cells; ``signoff run`` SIGNOFF OPEN (29 checks
       pass, the hold goal open)
     - routed, filled, GDS, sign-off (open)
     - +20.7 core_clk at SS (sign-off)
     - 0
     - +4.0 shift FF (``scan_in[40]`` hop; goal +5, pending)
     - 0 (global route of every net)
     - 0 (sign-off drc, routing, lvs)
     - 7,869.0 um2, 232 cells added, 0 removed
   * - `25 <25_release_1_3.rst>`_
     - release 1.3: rdp_pc, rdp_top (release 1.2) and rdp_top_eco1 from an empty build folder on
       a new machine; ECO 1 with scan-in hops timed in shift before the route and RVT register
       swaps after it
     - whole sign-off PASS at all three (27, 29 and 30 checks), ``--release`` PASS at all
       three; release 1.2's figures as run 22's; every own check, scan shift and four-state run
       passes on both tops
     - +20.5 func SS (flat +15.3); release +15.95
     - 0
     - +5.42 shift FF, +5.45 func FF (goal +5); release +5.85
     - 0 (global route of every net)
     - 0 (sign-off drc, routing, lvs)
     - 7,869.09 um2, 233 cells added, 0 removed, 0 moved
   * - `26 <26_pointer_bound.rst>`_
     - rdp_pc, rdp_top and rdp_top_eco1 from an empty build folder, with each FIFO pointer path
       bounded to 400 ps in the partition's constraints and in flat timing
     - whole sign-off PASS at all three (27, 29 and 30 checks), ``--release`` PASS at all
       three; the partition byte-identical to release 1.3's at every stage and view; pointer
       paths 206.4 ps (write) and 145.8 ps (read) at SS; hand-off and arrival tables pass
     - +20.5 func SS (flat +15.3); release +15.95; pointer paths +193.6
     - 0
     - +5.42 shift FF (ECO); release +5.85
     - 0 (global route of every net)
     - 0 (sign-off drc, routing, lvs)
     - as run 25: 7,869.09 um2 (ECO), 7,848.84 um2 (release top), 2,609.98 um2 (partition)
   * - `27 <27_single_build.rst>`_
     - rdp_pc, rdp_top and rdp_top_eco1 by one ``make -j2 signoff`` from an empty build folder,
       with ECO 1's ``e1_3`` reading each hold path from its launch
     - whole sign-off PASS at all three (27, 29 and 30 checks); every stage byte-identical to
       run 26's up to ``e1_3``, which now swaps six launching registers and one capturing
       register to RVT (run 26: three capturing); own checks, scan shift and four-state pass
     - +20.5 func SS (flat +15.3); release +15.95
     - 0
     - +5.42 shift FF, +7.03 func FF (ECO; run 26 +5.45); release +5.85
     - 0 (global route of every net)
     - 0 (sign-off drc, routing, lvs)
     - as run 26; ECO 146 cells resized (was 142)
