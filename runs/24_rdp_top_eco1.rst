24: ECO 1 on release 1.2's routed top, second pass
==================================================

This run made ECO 1 (specification, ECO 1: counter saturation interrupt) again on release 1.2's
routed databases, with the planner, patch, route and hold stages of commit ``9fe96eb``. The
build folder held run 22's release 1.2 build with its stamps, so ``make eco1-final
TOP_THREADS=12`` rebuilt only the ECO's stages. ``signoff run signoff/rdp_top_eco1.toml -j 12
--record`` on the result gave **SIGNOFF OPEN**: 29 checks pass, among them ``frozen``,
``slack``, ``equiv``, ``rtl``, ``gatesim``, ``routing``, ``lvs`` and ``drc``, and the one open
item is the ECO's own hold goal, 4.0 ps against 5 ps, which ``signoff/pending`` lists with its
cause. The ECO is therefore not signed off, and release 1.2 stays the block to integrate.
Excerpts are in ``runs/excerpts/24_rdp_top_eco1.txt``; the before-and-after path table is
``runs/excerpts/24_rdp_top_eco1_paths.rst``.

What the first pass got wrong
-----------------------------

Record 23's worst setup path ran from the partitions' tag inputs (``tag1_pc[3]``) into
``irq``'s D. Read back to its source, it went through net ``_24022_``, which the planner had
taken as the reset: ``_24022_`` is the reset ANDed with the inverse of a condition on all four
pseudo-channels' tag lanes (both valid, every ``tag*_pc`` bit set, ``tag0_ready`` low), which
random vectors reach about once in 30,000. It matched the reset in all 6,144 vectors of the
three passes, and the planner preferred it for having one load. With it, the first pass was
functionally wrong: in such a cycle ``IRQ_ENABLE`` bit 8 would be cleared and ``irq`` held low.
The design review lists this as E7.

Planner
-------

``scripts/eco1_plan.py`` now takes a net that random simulation nominates only once Yosys's SAT
solver proves it equal to its function for every input (``prove`` in
``scripts/eco_netlist.py``). An increment is proved equal to the counter's D input with the
access off, the reset released and count bits 0 to 3 and 15 at 0, and may not read the address,
access or counter registers. Candidates are tried shallowest first. A decode deeper than 4
levels is built again from the address registers, since the release's clears lay 6 to 9 levels
deep. The patch logic is mapped by ABC for delay (target 150 ps). Last, the next state of every
register that the patch drives or adds (``cfg_rdata[8]``, ``cfg_rdata[9]``, ``irq``,
``irq_status[8]``, ``irq_enable[8]``) is proved equal to the synthesized patched RTL's, on
cones of up to 351 free sources and 980 gates.

Result: the reset is the reset register's QN and the read strobe the write register's QN, both
at 0 levels. Every increment proved, at 0 to 6 levels. No clear or decode of the release was
used: the four clears found (6 to 9 levels) are built again. The patch is 180 gates and 2
scan registers, 17.26 um2 at synthesis, and all five next states proved equal. The planner
takes 45 s.

``tests/cases/eco1_plan/run.sh`` shows two bad inputs failing: release 1.2's own netlist given
as the patched one, and the reset forced to ``_24022_`` (``ECO1_FORCE``). The second passes
the random comparison and fails the proof of ``irq_status[8]``'s next state.

Physical stages
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it did
   * - ``e1_1_patch``
     - 96 s
     - Placed the 182 cells with every other cell locked. It then sized the patch alone at SS
       with placement parasitics: ``repair_timing`` with every other cell and net
       ``dont_touch`` resized 2 patch cells, taking the worst path through the patch from
       +2.7 to +18.7 ps. The new registers sit where record 23 put them; the four new scan hops
       have 19.4 to 23.6 ps of hold at FF. 495 nets to route.
   * - ``e1_2_route``
     - 2,542 s
     - Routed every net again: global route in 139 s, no overflow, then a hold pass on the
       global route's parasitics. It found 149 endpoints under 12 ps at FF (func with
       ``scan_en`` free). The 50 worst register inputs, from 4.8 to 11.0 ps, got an
       ``HB1xp67`` delay cell each (``eco1_hold_route_*``); output ports and SRAM pins were
       left. Detailed route took 2,335 s (12 threads) to 0 violations.
   * - ``5_3`` to ``5_8``
     - 546 s
     - The release's routed Vt stages. At SS, 101 cells went to SLVT for setup; for hold, 14
       cells went to RVT at FF in func and 4 in shift. The slew stage found no pin within
       20 ps of 320 ps.
   * - ``e1_3_hold``
     - 168 s
     - Shift at FF: 2 candidates for RVT on paths under 7 ps. ``hold10373`` was kept (slew
       42.3 ps, setup +29.1 ps at SS). ``hold9857`` was put back, since its slew at SS would
       reach 328.2 ps against the 320 ps limit.
   * - ``6_1_fill``, ``6_final``
     - 28 s
     - Fill and final database.

The ``make eco1-final`` run took 55 min for ``e1_2`` to ``6_final``; ``e1_3`` and the final
stages took 6.6 min in a second ``make``.

Sign-off
--------

``signoff run`` on commit ``cb6e996``'s configuration (the tree of ``9fe96eb``) took 20.5 min.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 22)
     - ECO 1 (this run)
   * - Setup at SS, func
     - +15.95 ps
     - +20.7 ps (goal +15)
   * - Hold, worst of every mode and corner
     - +5.85 ps (shift FF)
     - +4.0 ps (shift FF; goal +5, pending)
   * - Hold at FF, func
     - +7.1 ps
     - +5.6 ps
   * - Hold at SS, shift
     - +10.7 ps
     - +4.9 ps
   * - Cells added, removed, resized, moved (sign-off's ``frozen`` figures)
     - (the start)
     - 232, 0, 120, 0 (goals 250 and 50)
   * - Cell area
     - 7,848.8 um2
     - 7,869.0 um2 (+20.2 um2; goal 7,870)
   * - Wire length
     - 633,026 um
     - 637,206 um
   * - Power
     - 203.5 mW
     - 203.5 mW

``[frozen]`` keeps ports, pins, pin order, outline and placement against release 1.2's
``6_final.odb``, now with no exception. The first configuration excepted the ECO's cells and
fill, and a probe of that check on record 23's database failed it: an exception must match a
change, and added cells and fill do not count as changes.

The ECO's own endpoints at SS in func: ``cfg_rdata[9]`` +26.3 ps (release +88.9),
``cfg_rdata[8]`` +32.6 ps (+76.8), ``irq`` +323.1 ps (+413.1), ``irq_status[8]`` +120.2 ps,
``irq_enable[8]`` +674.0 ps.

The hold goal is missed on one hop, in shift: ``scan_in[40]`` through the release's hold cell
``hold9857`` to the first flop of chain 40. It went from +11.8 ps in release 1.2 to +4.0 ps,
because the full route moved the clock wires at the chain's first flop. In func the same hop
has +8.6 ps (release +16.1): shift reads it 4.6 ps lower in both builds, since the port budget
counts from the mean arrival of ``scan_clk``. The global-route hold pass timed func only, and it
stopped at 50 cells (4.8 to 11.0 ps), so it did not reach this hop. Nor was the global route a
good guide: the four register inputs that sign-off reads worst at FF (4.0 to 7.0 ps) all read
11 ps or more there, so that a pre-route margin mends the routed hold only by chance. ``e1_3_hold`` cannot slow
``hold9857`` without breaking the slew limit at SS. Two further attempts did not reach
5 ps either: hold cells on the new hops before the route (record 23), and the pre-route pass
above. The shift SS figure on the same hop is +4.9 ps.

Before and after
----------------

``runs/excerpts/24_rdp_top_eco1_paths.rst`` lists the release's ten worst setup and hold
endpoints at SS and FF in func and shift (five for shift hold, which is all that sign-off's
reports keep). For each it gives the release's slack (run 22's sign-off) and the ECO's slack at
the same endpoint (this run's), then the ECO's own worst. ``scripts/eco_path_table.py`` writes
it from the two sign-off folders.

Scan and checks on the ECO database
-----------------------------------

- Scan shift (``scripts/check_scan_shift.py rdp_top build/eco1/flow/6_final.odb``): SCAN-SHIFT
  PASS, 44 chains, 746 s. Chain 38 holds both new registers: it is 717 flops long (715 in
  release 1.2, by the floorplan check on run 22's database) with polarity 1, as before, since
  each added SDFHx1 inverts once. Every other chain's length is as in release 1.2.
- Four-state run on the patched RTL: FOUR-STATE PASS (13.7 s).
- Own checks on the ECO database (``make check-own-block check-own-cases
  CHECKS_BUILD=build/checks/eco1 CHECKS_TOP_ODB=build/eco1/flow/6_final.odb``), all PASS:

  - flat timing of both netlists: func SS setup +22.0 ps, hold +18.7 ps; func FF hold +5.6 ps;
    shift hold +24.0 ps at SS and +7.0 ps at FF;
  - block ``core_clk`` skew 74.2 ps at SS (limit 100) and insertion 519.6 ps (limit 590);
  - top utilization 51.8% (limit 52%); SLVT share 9.5% at the top and 7.8% over the block
    (limit 35%);
  - the arrival-spread checks; and the checks' own bad inputs, which fail as they should.
- ``make handoff-eco1 HANDOFF_RUN=24``: HANDOFF PASS into ``build/handoff/eco1``, for trial
  only, since the ECO is not signed off.
- ``tests/cases/eco1_plan/run.sh``: both bad inputs fail as they should.

Not run
-------

- The clean ``make -j2 signoff`` from an empty build folder at the release commit, and
  ``signoff run --release`` on the three configurations.
- A fourth hold attempt. Since the global route misjudges routed hold by 4 ps and more, it
  needs routed parasitics: delay cells placed after the route and wired by a route of their
  nets alone, which the router's stops on untouched pins (DRT-1231) prevent so far. The cell
  area goal leaves 1 um2 for them.

Layout
------

``runs/images/24_rdp_top_eco1.png`` shows the whole block, and
``runs/images/24_rdp_top_eco1_region.png`` the status registers' region (x 55 to 128 um, y 98
to 175 um). Both are drawn from ``build/eco1/flow/6_final.def``, with the ECO's 230 cells named
``eco1_*`` in black. The patch and the hold cells of the route are among them; the two new
registers are not.
