rdp_pc: shift hold timed through the clock gates before routing; sign-off PASS
==============================================================================

Run 12
------

Run: ``make pc-final pc-views PC_THREADS=8`` at commit fcdc204, which redid the partition from
``4_3_shift_hold`` on (the stages before it kept their stamps from run 10), then
``signoff run signoff/rdp_pc.toml -j 6 --out build/signoff/rdp_pc --record`` with the pending
list empty (excerpt in runs/excerpts/12_rdp_pc_signoff_pass.txt; figures in runs/signoff.csv).

Diagnosis (from run 10)
-----------------------

Run 10 was OPEN on one item, shift hold at SS: -7.0 ps on two endpoints from ``scan_in[3]`` to
``u_fifo_storage.g_entry[4].stored[76]``, a register behind a clock gate. The kit's clock gate
carries ``when : "(ENA) + (!ENA * SE)"``; with SE held at 1 in shift, OpenSTA passes no clock edge
through it, so the flow's shift-mode repair (``4_3_shift_hold``) never timed any register behind a
gate, and only the routed-database Vt-swap ECO, which read an ungated copy, saw them. A swap
cannot add the delay that an input-to-SI path with no cell between needs.

Fix
---

``flow/common/kit_ungated.tcl`` writes a run-time copy of the sequential views without the
condition (outside the repository, beside the stage's output) and reads it with the other views;
it stops with an error if the condition is not found. ``4_3_shift_hold`` and the Vt-swap ECO
both read it. The first attempt kept the stage's 8 ps hold margin::

   [INFO RSZ-0046] Found 436 endpoints with hold violations.     (worst -3.31 ps)
   [INFO RSZ-0032] Inserted 619 hold buffers.                    (+1.4% area)

which would have taken the partition over its 56% utilization, so the run was stopped in global
route and the margin set to 5 ps, as in the functional repair::

   [INFO RSZ-0046] Found 101 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 199 hold buffers.
   worst slack min 3.09   (after legalization, placement parasitics, SS and FF)

Against run 10's 62 endpoints and 62 buffers at this stage. Detailed route took 2,426 s
(8 threads), 0 violations. The Vt-swap ECO then swapped 403 cells to RVT (run 10: 727)::

   vt_eco: func SS: 0 cells swapped in all
   vt_eco: func FF: 74 cells swapped in all
   vt_eco: shift FF: 325 cells swapped in all
   vt_eco: shift SS: 4 cells swapped in all

Result
------

``SIGNOFF PASS rdp_pc: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults, record``. The pending row of run 10 failed first in a run with the row still
listed (``nothing fails under the pending row rdp_pc:slack:hold/shift/SS: remove the row``);
that run was stopped and the row removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - hold, shift SS (worst)
     - -7.0 ps (2 endpoints)
     - +5.4 ps (``cfg_slip[3]`` to ``held_slip[3]``)
   * - hold, shift FF
     - +3.0 ps
     - +2.2 ps
   * - hold, func SS / FF
     - +4.8 / +3.0 ps
     - +10.4 / +3.0 ps
   * - setup, func SS (sign-off's setup figure, the worst of register paths and port budgets)
     - +26.7 ps
     - +12.1 ps (the output budget of ``scan_out[3]``); register paths +330.8 ps
   * - placed cells, utilization
     - 15,417, 55.53%
     - 15,554, 55.70%
   * - power (workload, TT), IR drop VDD / VSS
     - 10.07 mW, 0.212%
     - 10.10 mW, 0.212% / 0.153%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - mutants (all, control)
     - 29/30, 18/20
     - 29/30, 18/20

Own checks on the routed partition (``make check-own-partition CHECKS_BUILD=build/checks/r12``,
log build/checks_r12.log): capture arrival spread 13.4 / 13.1 ps (late / early) at SS and
11.1 / 9.3 ps at FF (limit 40); rck skew 27.7 ps and insertion 240.4 ps at SS (24.2 ps, 141.0 ps
at FF; limits 80 and 350); core_clk skew 16.3 ps and 313.7 ps from the pin at SS (13.9 ps,
187.5 ps at FF). ``check_physical.py --partition build/pcflow/6_final.odb``: utilization 55.7%
(limit 56%), SLVT 965 of 15,554 cells (6.2%), LVT 14,175, RVT 414. Scan shift on the routed netlist (``python3 scripts/check_scan_shift.py rdp_pc
build/pcflow/6_final.odb``, log build/scanshift_pc_r12.log): 8 chains of 486 to 505 flops, 864
bits each, 0 wrong, ``SCAN-SHIFT PASS``.

The partition's views for the top were written from this database (``make pc-views``); the LEF
is the same as run 10's but for its header comments, and ``pc-views`` now copies the GDS beside
the views, where the top's sign-off reads it.

.. image:: images/12_rdp_pc_final.png
   :width: 300
