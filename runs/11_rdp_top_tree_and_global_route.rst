rdp_top: clock tree, two-corner repair and global route; not routed
=====================================================================

Run (main): ``make -f flow/rdp_top.mk top-place top-cts top-route TOP_BUILD=build/topflow
TOP_THREADS=6`` with the partition views of run 08 (``make pc-views``, build of 00:13: core_clk
insertion 297.7 ps at SS, 180.4 ps at FF) copied to build/topflow/pc_views, on the flow of
commit 952a6ce. The route stage was stopped during its repair at global route.

Placement (705 s; SS, placement parasitics, ideal clocks): setup +10.5 ps, hold +9.3 ps.

Tree (``4_1_cts``): the SRAM and partition clock pins come off the net before the tree is built
and are hung back after it on tree nets chosen by arrival, each through a BUFx4f: read clocks at
the flops' mean, write clocks 100 ps early, partition pins early by the views' core_clk
insertion. Gates of ten flops or fewer within 30 um drive their flops directly, and the twelve
chains are stitched again in clock-net order, which cut the hold endpoints from about 4,900 to
1,099. Repair (``4_2_repair``, two corners, 2,331 s), reports with placement parasitics and
propagated clocks, one corner a session (build/topflow/reports/4_cts_SS.rpt, 4_cts_FF.rpt):

.. code-block:: text

   SS: core_clk setup wns 1.4 ps, hold wns 6.5 ps; rck0-3 setup +451.9 ps, hold +65.3 ps
   FF: core_clk setup +197.5 ps, hold -13.9 ps (4 endpoints, TNS -40.7 ps: scan SI hops in the
       order queue moved by legalization); rck hold +49.1 ps
   Tree at SS: flops 403.5 to 486.9 ps (mean 440.6), SRAM read clocks -9 to +25 ps and write
   clocks -127 to -54 ps against the flops' mean; partition pins 185 to 197 ps, plus the views'
   297.7 ps, which puts the partitions' registers 45 to 55 ps after the top's mean
   Cells 50,313 (LVT 45,383, SLVT 4,489 = 8.9%, RVT 421 clock gates)

Global route (``5_1``, 505 s): the tree builder's double-spacing rule on 861 clock nets made a
trial route take 61 minutes; with those nets put back on the default rule it converged in 18
extra rounds with 0 overflow on M2 to M7 (usage M2 45.9, M3 48.1, M4 44.0, M5 30.1, M6 24.0,
M7 9.0%; 735,774 um). At global-route parasitics, before repair::

   setup -149.1 ps (TNS -30.2 ns), hold -44.8 ps

The worst paths are SRAM write and read addresses and the order queues' clock-gate enables: the
write clocks' 100 ps of early arrival comes out of the write-address paths, which had about
35 ps at global route before the tree (run 04). The repair then removed two buffers on an SRAM
write-address net and went to -539.9 ps, and stayed near -330 ps; it was stopped. With buffer
removal off, a trial on the same database (build/topflow3_gr) reached -65.3 ps (TNS -1.46 ns)
before the session ended it. Detailed routing was not started on the main run, since timing was
not nearly met.

A trial (build/topflow3_fast: the tree of an earlier main run, partition views from before the
SPEF fix, setup repair at SS only, no hold repair) routed globally in 3,650 s (0 overflow after a
second round of 30) at -85.6 ps setup and -108.1 ps hold; its detailed route is the only one
started on the top, as a timing of the router.

Decisions for the next run: close the SRAM address paths before the tree (register the write
address next to the SRAMs, or bring the write clocks less early), then repair at global route
without buffer removal and route. The picture is runs/images/11_rdp_top_cts.png (the main run
after its tree: partitions in the south, slot FIFOs and settings in the strip, SRAMs, order
queues and read ports in the north).
