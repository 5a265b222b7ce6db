23: ECO 1 on release 1.2's routed top, first pass
================================================

ECO 1 adds ``IRQ_STATUS`` bit 8, ``counter_saturated`` (specification, ECO 1: counter
saturation interrupt). This run made the ECO's stages for the first time, on release 1.2's
routed databases. The build folder held run 22's release 1.2 build (commit ``5d92706``, copied
with its stamps, so that ``make`` found every release stage current), and ``make eco1-final
TOP_THREADS=12`` of commits ``f743478`` to ``527a1a9`` built the ECO on it. The ECO is routed
and streamed to GDS, but it misses setup at SS by 35.7 ps and hold at FF by 1.9 ps in the
flow's own timing reports. ``signoff run`` was not run on it, and nothing of the ECO is signed
off. Excerpts are in ``runs/excerpts/23_rdp_top_eco1.txt``.

Patch
-----

``scripts/eco1_plan.py`` found the patch's inputs among the release's nets by function in
random simulation (2,048 vectors a pass): the reset, the read strobe, the ``IRQ_STATUS`` write
strobe, the clears of four counters, and the increment of every counter (the partitions'
``stat_*`` pins, and four dropped and three tag-error nets that have no name). The clears of
the other 13 counters and the three address decodes of ``INFO``, ``IRQ_STATUS`` and
``IRQ_ENABLE`` exist nowhere in the release, so the patch builds them from the address
registers. Mapped by Yosys and ABC onto the release's LVT cells, the patch is 169 gates and 2
scan registers, 16.68 um2. The patched netlist agreed with the synthesized patched RTL at all
13,759 points (every register's next state, every macro input and every output) in each of
three passes, a general one, one with the counters at 0xFFF8 to 0xFFFF and the address on the
status registers, and one that reads the increments. Given release 1.2's own netlist as the
patched one, the comparison fails (``tests/cases/eco1_plan/run.sh``).

``e1_1_patch`` (30 s) took the fill out, placed the 171 cells next to their nets with every
other cell locked (largest move 22.2 um), hung ``IRQ_STATUS`` bit 8 on leaf
``clknet_leaf_87_core_clock_regs`` between ``irq_status[2]`` and ``pc_event[3]``, and
``IRQ_ENABLE`` bit 8 on ``u_status_registers.enable_clock`` between ``irq_enable[5]`` and
``irq_enable[6]``. The four new scan hops had 20.7, 16.3, 21.0 and 18.0 ps of hold at FF in
shift, so no hold buffer was needed. No cell became dead, and 489 nets were left to route.

Route
-----

The route step was tried first on the release database, with 60 of the patch's input nets
unrouted. Global route took 5 s, and detailed route stopped after 495 s with::

   [ERROR DRT-1231] Pin g_queue\[0\].u_order_queue.g_entry\[39\].payload\[0\]$_DFF_P_/SI does not have access point

That pin's net was not touched. On the patched database the same happened three times, each
time on another untouched pin once the nets named before had been unrouted (the payload SI
above, then ``u_slot_busy.busy[91]``'s SE, then ``g_intake[3].u_slot_fifo.g_entry[27]``'s D),
at 4 to 8 minutes a try. Computing every access point first (``pin_access``) changed nothing.
The stage therefore unroutes the named nets and routes again once, and after a second stop
routes every net again in a session of its own (``flow/rdp_top_eco1/e1_2_route.sh``). A first
version ran that session from inside the first one, which still held 24 GB, and the kernel
killed it for lack of memory.

The full route removed the wires of 58,245 nets, routed them globally in 142 s with no
overflow and in detail in 2,123 s (12 threads) to 0 violations, with no antenna violation.

Routed stages
-------------

The release's routed stages then ran on the patched database as they do in the release.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (run 22)
     - ECO 1 (this run)
   * - ``5_3_eco_hold_list``, setup / hold (ps)
     - +204.1 / +3.7
     - +169.9 / -1.86
   * - ``5_4_eco_func_ss``, cells swapped; setup / hold (ps)
     - 709; +15.95 / +9.19
     - 190; -24.49 / +1.17
   * - ``5_5_eco_func_ff``, cells swapped; hold (ps)
     - 10; +7.08
     - 54; -1.86
   * - ``6_final`` at SS, core_clk setup
     - +0.5 ps (the flow's report, before sign-off's budgets)
     - -35.7 ps, 6 endpoints
   * - ``6_final`` at FF, core_clk hold
     - +7.1 ps
     - -1.9 ps, 2 endpoints

The failing setup paths are the ECO's own. At SS, ``tag1_pc[3]`` reaches ``irq``'s D through 8
levels at -35.7 ps, and ``u_config_port.access_address[5]`` reaches ``irq_status[8]``'s D
through 15 levels at -24.4 ps. The patch was mapped for area, with the 13 missing clears
built from the address registers in front of a 17-way OR, and placed without timing, so its
longest path is as deep as the counters' own logic and spans the status registers' spread
(the patch's cells lie between x 59 and 124 um and y 103 and 171 um). The Vt stages find no
cell to swap on these paths that helps enough. The hold misses are direct QN to SI hops of the
read ports (``u_read_port1.rd_data[276]`` to ``g_skid[0].stored[274]`` at -1.9 ps), which the
full route moved: the release's routed hold stages cannot slow a direct hop.

Next
----

- Map the patch for delay at the corner of sign-off and with SLVT allowed, or reuse more of the
  release's decode nets, and size the patch's cells in ``e1_1`` with the rest locked, before
  the route. Judge it there, with placement parasitics, against the 15 ps margin.
- Give the direct scan hops that the full route moves a hold buffer before the route, or route
  only the patch's nets once the access-point stop is understood.
- Then run ``signoff run signoff/rdp_top_eco1.toml`` with its ``[frozen]`` table and goals,
  the own checks, scan shift and four-state run on the ECO database, and the release build.

Layout
------

``runs/images/23_rdp_top_eco1.png`` is the whole block, and
``runs/images/23_rdp_top_eco1_region.png`` the status registers' region (x 55 to 128 um, y 98
to 175 um), both from ``build/eco1/flow/6_final.def`` with the patch's cells in black over the
registers' unit colours.
