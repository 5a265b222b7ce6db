rdp_pc: shorter core delay chain, then a hold ECO by Vt swaps
=============================================================

Run 09
------

Run: ``make -f flow/rdp_pc.mk pc-final pc-views PC_BUILD=build/pcflow2 PC_THREADS=8`` with the
core tree's delay chain aimed 10 ps short (7 buffers: core registers 308.0 ps, rck registers in
shift 313.9 ps, placement parasitics, SS) and 5 ps of hold margin after the trees (1,832 hold
cells against 2,126; 55.5% after the trees), then ``signoff run signoff/rdp_pc.toml -j 6``
(excerpt in runs/excerpts/09_rdp_pc_signoff_chain7.txt).

26 checks passed (record too: the figures are within 2% of run 08's). ``slack`` failed:

.. code-block:: text

   fail hold/func/SS: -0.000711 ns, scan_in[5] to u_fifo_storage.g_entry[0].stored[121]$_DFF_P_/SI; 1 of 7887 endpoints
   fail hold/func/FF: -0.000836 ns, u_lane_decode.decoded_data[56]$_DFF_P_/QN to u_fifo_storage.g_entry[4].stored[59]$_DFF_P_/SI; 1 of 7887
   fail hold/shift/SS: -0.008349 ns, scan_in[5] to u_fifo_storage.g_entry[0].stored[121]$_DFF_P_/SI; 3 of 8013
   fail hold/shift/FF: -0.009909 ns, u_fifo_storage.g_entry[4].stored[76]$_DFF_P_/QN to u_fifo_read.beat_data[76]$_DFF_P_/D; 96 of 8013

Setup +26.7 ps (func SS), +456.6 ps (shift SS); utilization 55.53%, 15,417 placed cells, power
10.11 mW, IR drop 0.212%, 0 DRC. The shift misses at FF fell from 244 endpoints and -15.8 ps
(run 08) to 96 and -9.9 ps; the smaller repair margin cost two functional endpoints under 1 ps.

Repair attempts that failed
---------------------------

- A buffer ECO on the routed database (``5_3_eco.tcl``: hold repair on extracted parasitics,
  incremental global route, detailed route of the touched nets) crashed the router right after
  track assignment, twice (``make: *** [...5_3_eco.odb] Error 139``).
- A repair at global route in both modes (the shift SDC read over the functional one in the same
  session, two corners) crashed in global route (``Segmentation fault``, Error 139).
- The first Vt-swap script crashed in its second round (``Signal 11 received ...
  sta::Path::vertex``): it held path results across timing queries, which free them. It now
  copies each path's instance names first.
- The Vt-swap sessions first found 2 shift misses at FF where sign-off finds 96. Sign-off reads
  the sequential libraries without the clock gate's ``when : "(ENA) + (!ENA * SE)"`` condition,
  under which OpenSTA passes no edge through a gate whose SE is held at 1; the flow's sessions
  left every register behind a gate untimed in shift. The ECO sessions now read a run-time copy
  of those libraries without the condition: 121 misses at FF in its first round. The other flow
  stages still read the kit's libraries as they are (open).

The Vt-swap ECO (commit e406fe3)
--------------------------------

Four stages after detailed routing, one mode and corner a session (func SS, func FF, shift FF,
shift SS), each on freshly extracted parasitics. For each endpoint under 2 ps of hold slack,
the first cell of its path, from the launch on, whose LVT master has an RVT twin is swapped to
it. A twin keeps the footprint and the pin shapes, so no wire moves and no routing is redone.
Cells with under 60 ps of setup slack in func at SS (55 of them, listed by the first session)
are never swapped, nor the capture delay cells or the clock gates; at FF a cell must keep
160 ps. First pass (six rounds at most)::

   vt_eco: func SS: 2 cells swapped in all
   vt_eco: func FF: 23 cells swapped in all
   vt_eco: shift FF round 1: 121 endpoints under 2.0 ps, 121 cells swapped to RVT
   vt_eco: shift FF round 6: 41 endpoints under 2.0 ps, 41 cells swapped to RVT
   vt_eco: shift FF: 425 cells swapped in all          (worst hold -9.91 -> -4.27 ps)
   vt_eco: shift SS: 3 cells swapped in all

Up to sixteen rounds are now allowed, since each round moves a path by a few picoseconds.
RVT is otherwise barred in this flow (synthesis and repair map to LVT and SLVT); these swaps are
the only RVT cells besides the clock gates.

Run 10: the ECO applied without losing the router's patches
-----------------------------------------------------------

The first ECO build wrote its database after ``extract_parasitics``, which drops the router's
patches; sign-off then failed ``lvs`` (``fail gds/wires: 1 wires, vias or pins of the database
are missing from the GDS: on M2 at 9.114 57.357 um``). The swaps now go to a list, applied by a
fresh session to the database as read (commit e0a6570). Run: ``make -f flow/rdp_pc.mk pc-final
pc-views PC_BUILD=build/pcflow PC_THREADS=8`` from detailed routing on, then ``signoff run
signoff/rdp_pc.toml -j 6 --record`` (excerpt in runs/excerpts/10_rdp_pc_signoff_vt_eco.txt)::

   vt_eco: func SS: 4 cells swapped in all          (worst hold -0.71 -> +4.39 ps)
   vt_eco: func FF: 61 cells swapped in all         (-0.84 -> +3.01 ps)
   vt_eco: shift FF: 661 cells swapped in all       (-9.91 -> +3.03 ps)
   vt_eco: shift SS: 1 cells swapped in all         (-18.98 -> -6.99 ps, no cell left to swap)
   SIGNOFF OPEN rdp_pc (not signed off): 25 passed; open: slack

727 cells are RVT after the ECO (besides the 11 clock gates). Figures (report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +26.7 ps
     -
     - +116.7 ps
   * - hold, func
     - +4.8 ps
     - +8.4 ps
     - +3.0 ps
   * - setup, shift
     - +456.6 ps
     -
     -
   * - hold, shift
     - -7.0 ps (2 endpoints)
     - +4.4 ps
     - +3.0 ps

Utilization 55.53%, 15,417 placed cells, power 10.07 mW (leakage 0.028 mW at the typical
corner), IR drop 0.212% (limit 0.4%), 84,819 um of wire, 0 DRC, 0 router violations, clock skew
28.0 ps, coverage 100% / 100%, mutants 29/30 and 18/20. Mean clock arrival at SS: rck 210 ps,
core_clk 281 ps, scan_clk 284 ps.

The one miss, in signoff/pending: ``scan_in[3]`` to ``u_fifo_storage.g_entry[4].stored[76]``,
the first flop of chain 3, behind a FIFO entry's clock gate and late in the shift tree. Its
input buffer is already RVT and nothing else lies on the path. The flow's own stages read the
kit's clock gate with its ``when`` condition and so never timed this path in shift; only the ECO
sessions read the ungated copy. Next: the ungated libraries in every stage (flow/common/kit.tcl),
so that the shift hold stage after the trees repairs it with a buffer before routing.

Own checks on run 10 (``make check-own-partition CHECKS_BUILD=build/checks/r10``, extracted):
capture spread 12.8 / 12.9 ps (late / early) at SS and 10.3 / 8.7 ps at FF (limit 40 ps); rck
sinks 214.4 to 244.2 ps at SS (skew 29.8 ps, limit 80; insertion 244 ps, limit 350), core_clk
297.6 to 313.9 ps (skew 16.3 ps). Scan shift on its netlist (``check_scan_shift.py rdp_pc
build/pcflow/6_final.odb``): ``SCAN-SHIFT PASS``, 8 chains, 0 wrong bits, 147 s.
The picture is runs/images/10_rdp_pc_final.png.
