rdp_top: routed to GDS and a whole sign-off run (OPEN, misses in pending)
=========================================================================

Run 13 (build/top12b)
---------------------

The committed stages ``4_1_cts`` to ``6_final`` of commits bf0e121 and 1a26ec6, run one by one
with the same environment as ``flow/rdp_top.mk`` sets (``TOP_INPUT``, ``TOP_OUTPUT``,
``TOP_BUILD``, ``TOP_PC_*``), on the placed database of record 11 (``build/topflow/3_2_place.odb``,
which was placed with run 08's partition views; the partition's LEF has not changed since).
Partition views of run 10 served the tree, repair, route and ECO stages; the GDS merge and the
sign-off read run 12's views and layout (same LEF; run 12 differs from run 10 inside the
partition by its shift hold repair). Threads: 4 for every stage but detailed route (12). The
stages were not run through make, so their stamps were not written; ``make signoff`` redoes the
top from synthesis.

A second run from record 11's repaired database (build/top12a, the stages of commit 952a6ce
after ``4_2``) was stopped after 91 minutes in the repair at global route (setup -158.1 ps
before repair, -4.3 ps at iteration 430 and still iterating at 551), to give its cores to this
run's detailed route.

Tree and repair
---------------

``4_1_cts`` (267 s) now delays a hung clock pin that lands more than 10 ps ahead of its target
(commit bf0e121). At SS with placement parasitics::

   cts: early round 0, flops' mean 466.4 ps, 11 hung pins delayed
   cts: flops 8520, clock arrival 431.6 to 515.4 ps, mean 466.4 ps
   write clocks -104.0 to -51.8 ps from the flops' mean (target -100; record 11: -126.9 to -54.8)
   partition pins -285.1 to -276.6 ps (target -281.8, the views' insertion; record 11: -257.8 to -246.1)

``4_2_repair`` (1,047 s; setup repaired to 25 ps at placement parasitics, since global route had
read 150 ps worse in record 11)::

   before: worst slack max -99.95, min -83.85
   setup: 425 endpoints, 206 resized (136 Vt), 23 buffers, 1 clone -> +25.0 ps in the tool
   hold: 812 endpoints, 1,500 hold buffers
   after legalization: setup +5.28 ps, hold -7.15 ps (SS and FF)

Global route and repair (``5_1``): 0 overflow on M2 to M7 (usage M2 45.8, M3 48.2, M4 44.2,
M5 30.3, M6 23.9, M7 9.0%), 736,666 um, 704 s. At global-route parasitics, two corners::

   before repair: setup -142.86 ps (TNS -7.69 ns), hold -58.78 ps
   repair: 101 slew buffers; 256 setup endpoints (39 buffers, 305 resized, 10 clones);
           396 hold endpoints, 84 hold buffers
   after: setup -40.53 ps (TNS -827 ps), hold -16.70 ps

Detailed route (``5_2``, 5,980 s on 12 threads; the first try on 4 threads was stopped after
22 minutes and restarted): violations by iteration 35,163, 9,110, 8,251, 407, 25, 5, 5, 0.

Vt-swap ECO (commit 1a26ec6; one mode and corner a session on OpenROAD's extraction)::

   5_3 func FF: worst setup +178.4 ps, hold -15.98 ps; 3,196 cells within 10 ps of hold listed
   5_4 func SS: setup -83.74 ps; 8 rounds swapped 933 cells to SLVT (none sent back for hold);
                hold at SS 2 cells to RVT; after: setup -43.26 ps, hold +4.58 ps
   5_5 func FF: hold, 5 rounds, 279 cells to RVT; -15.98 -> -10.12 ps, 102 endpoints under
                3 ps have no swappable cell left (from this stage on, hold buffers may be
                swapped too)
   5_6 shift FF: 60 cells to RVT; hold -10.12 ps
   5_7 shift SS: 0 cells; hold +4.58 ps

Inside the sessions, ``report_worst_slack -max`` read -575 ps (5_4), -841 ps (5_5) and
-4,383 ps (5_6) after rounds of swaps. In 5_4 the next full update read -43.26 ps again, and
sign-off, timing the written database afresh, reads -43.3 ps, so the written databases agree
with the figures above; the in-session readings are a weakness of the ECO sessions, not
explained.

Sign-off
--------

``signoff run signoff/rdp_top.toml -j 8 -D top_build=build/top12b -D pc_views=build/pcflow/views
--out build/signoff/rdp_top``. The GDS was merged as ``flow/rdp_top.mk`` does, with run 12's
partition layout (build/top12b/finish.sh, outside the repository).

First whole run (3,361 s at -j 8; excerpt in runs/excerpts/13_rdp_top_signoff_first.txt)::

   SIGNOFF FAIL rdp_top (not signed off): 21 passed; failed: structure, crossings, ir, drc,
   parasitics, slack, clocks, electrical, record

Passed among others: lvs, routing, equiv, gatesim, bench, coverage, mutants, power (200.19 mW),
sdc, exceptions, constrained, corners, macros, placement, grid, size and levels (the partition's
whole run 12 passed on the same GDS). The failures:

.. code-block:: text

   slack      setup/func/SS -43.3 ps (80 of 20,498 endpoints, -1.085 ns in all)
              hold/func/FF  -10.5 ps (66 endpoints), hold/shift/FF -10.5 ps (67)
   ir         VDD 5.93% (41.5 mV at the north edge, x 75 to 150 um), VSS 2.19% (limit 1.6%)
   drc        M6.W.2 (1,112 markers: M6 power straps wider than 640 nm), V6.S.1-2-3 (53,832:
              V6 via arrays of the M6-M7 power connection closer than 45 nm), both in the grid
   clocks     slew at the top's flops 149.75 ps at TT (limit 60; 1,419 of 8,520 pins)
   electrical slew 198 pins over 320 ps (worst 383 ps), capacitance 1 pin (23.6 fF of 23.04),
              and 1,353 ports that meet the partitions' pins with no buffer between
   parasitics 1,356 nets without parasitics: the PHY and word-clock nets, whose top ports lie
              on the partitions' pins (LVS passes; see below)
   structure  6 cfg_rdata bits that no register holds and 10 cfg_wdata bits that none stores
   crossings  the func-mode scan ports into and out of the partitions, and the resets that go
              on to the partitions' pins
   record     runs/signoff.csv had no row for rdp_top

Structure and crossings were configuration: the bits read 0 by the interface's register map
(``SLIP_WIDTH`` is 2 at a window of 4 UI), and the partitions' own sign-off judges their reset
and scan crossings; signoff/rdp_top.toml now lists them under [[allow]] and [[crossing]] with
those reasons (commit 35d3fc7). Every other failure stands in signoff/pending with its figure.
The parasitics rows are marked ``tool:``: the check counts a net joined by coincident pin
shapes as unrouted. ``scripts/check_abutted_pins.py`` stands in (``make check-abutted``): on this
database all 1,356 such nets join one top port to one partition pin whose shapes overlap on one
layer, and its case (a port moved 2 um off its pin) fails.

A second whole run with these entries and rows failed crossings only on the top's reset entry,
which still named the word-clock resets that now reach only the partitions
(``rck0_rst_n ... matches no crossing that an earlier entry has not taken``); it was stopped, the
entry narrowed to ``core_rst_n`` (commit 59019b6; ``--only crossings,structure`` then passed 8 of
8 and 7 of 7 items), and a third whole run made with ``--record``, which writes the top's row of
runs/signoff.csv (3,101 s at -j 12; excerpt in runs/excerpts/13_rdp_top_signoff_open.txt)::

   SIGNOFF OPEN rdp_top (not signed off): 23 passed; open: ir, drc, parasitics, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every open item is a row of signoff/pending with run 13's figure; the figures are those of the
first run.

Own checks
----------

``make check-own-block CHECKS_BUILD=build/checks/r13 CHECKS_TOP_ODB=build/top12b/6_final.odb
CHECKS_PC_ODB=build/pcflow/6_final.odb`` (log build/checks_r13.log), each partition copy under
the top with the partition's own netlist and parasitics:

.. code-block:: text

   capture spread per copy: 12.4 / 12.2 ps (late / early) at SS, 10.4 / 8.6 ps at FF (limit 40)
   SS  rck0-3 skew 27.7 ps, insertion 231.4 ps (limits 80, 350)
       core_clk in each partition: skew 16.3 ps; u_pc0 511.7..527.9, u_pc1 489.0..505.2,
       u_pc2 478.8..495.1, u_pc3 513.2..529.5 ps
       core_clk top flops 439.6..534.6 ps; block: 12,420 flops, skew 95.0 ps (limit 100),
       insertion 534.6 ps (limit 590); write clocks -121.1..-80.9 ps from the flops' mean (490.5)
   FF  block skew 82.9 ps, insertion 329.5 ps; write clocks -79.9..-52.0 ps from the mean
   top utilization 51.0% of the rows (limit 52%); SLVT 5,540 of 50,453 top cells (11.0%),
   block 9,400 of 112,669 (8.3%; limit 35%); channels between partitions 5.94 to 6.37 um,
   between SRAMs 2.01 to 9.78 um (limit 12)

Flat timing across the levels (``scripts/flat_timing.sh``, part of the same make target: both
final netlists, each level's SPEF written with the kit's rcx rules, the partition's under each
copy; log build/checks/r13/flat_*.log) fails, as sign-off does, and reads hold inside the
partition copies worse than the views do:

.. code-block:: text

   func  SS: core_clk setup -43.6 ps (77 endpoints), hold +4.6 ps; rck0-3 setup +349.2, hold +10.4
             path delay (func-mode scan inputs into the partitions' rck chains) -273.1 ps (24)
   func  FF: core_clk setup +201.2 ps, hold -19.3 ps (94 endpoints; worst
             g_settings[3].u_settings.cfg_slip[42] -> u_pc3/u_settings_core.held_slip[42]/D)
   shift SS: scan_clk setup +5,392.9 ps, hold +22.5 ps
   shift FF: scan_clk hold -3.6 ps (1 endpoint)
   every corner: 1,356 nets partly annotated (the PHY and word-clock nets, see parasitics below)

The cfg_slip paths into u_pc3 read -10.5 ps with the partition's views and -19.3 ps flat; the
partition copies' core_clk trees land 479 to 530 ps from the block pin, u_pc3 among the latest.

Scan shift on the routed top (``python3 scripts/check_scan_shift.py rdp_top build/top12b/6_final.odb
--partition build/pcflow/6_final.odb``, log build/scanshift_top_r13.log; 1,029 s): 44 chains
(the top's twelve and the four partitions' eight each) up to 710 flops, 864 bits each, 0 wrong,
``SCAN-SHIFT PASS``.

Diagnosis of the setup misses
-----------------------------

The 80 setup endpoints are the order queues' status clock-gate enables (all but two) and two
read-port skid gates. The worst path (sign-off's, -43.3 ps) runs from a write-slot FIFO's read
pointer (south of the SRAM row) through a BUFx24 that drives 127 loads (128.6 fF, 270 ps slew
at the far end, 89 ps of wire), the FIFO head multiplexer, an OR4 into a BUFx3 that drives
39.7 fF across the SRAM row (211 ps slew, 65 ps of wire), and the position decode of an order
queue entry (north of the SRAMs) into its gate's enable. The clock gate's clock pin arrives
before its flops, which takes another 30 to 50 ps from the path. The picture shows why: the
write-slot FIFOs (purple) sit in the strip south of the SRAM row and the order queues (green) in
the north, so every enable crosses the SRAM row twice in wire. A cure needs the enable's
logic (or a register of it) on one side of the row, or a fanout limit in repair so that the
read-pointer trees are buffered before routing; neither has been tried yet.

The hold misses at FF (66 functional endpoints, -10.5 ps) are settings registers of the top to
the partitions' ``cfg_slip`` pins and a few order-queue scan hops; their paths hold no cell
with a slower twin, and the ECO adds no buffers on a routed database (the partition's router
crashed on one, record 09).

The slew misses (198 pins over 320 ps at SS, worst 383 ps) are on long nets with small
drivers, read on sign-off's SS parasitics: a BUFx2 driving 8 loads over a 120 um box, an INVx2
driving 7 loads over 150 um, a BUFx5 driving 4 loads over 130 um, and a BUFx10 driving 110
loads. Repair at global route left them under the limit on its own estimate; routed and
extracted, they are over it. ``repair_design`` with a slew margin at global route, or a fanout
limit before routing, would take them; a Vt swap cannot widen a driver.

.. image:: images/13_rdp_top_final.png
   :width: 700

*The routed top: partitions (dark grey) along the PHY edge in the south, the strip with the
write-slot FIFOs (purple) and settings (brown), the row of 16 SRAMs, and the order queues
(green) and read ports (red) under the north edge.*
