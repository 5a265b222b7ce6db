rdp_top: second pass from the floorplan (port buffers, grid, tree leaves, late status gates)
============================================================================================

Run 16
------

Run: on a new machine with an empty build folder, ``make pc-final pc-views PC_THREADS=8`` and
``make top-final TOP_THREADS=12`` from commit cc62a34 on, whose flow scripts are those of
commits ae766f6 and fe10ee5. Detailed route and fill were redone under make at commits ba85403
and adfd7ed (below), so the final top is that of commit adfd7ed's flow. Every stage of both
levels ran under make from synthesis on, so every stamp is written. The partition came out as run 12's: the Vt-swap ECO swapped the same 0, 74, 325 and
4 cells, and its whole sign-off (``signoff run signoff/rdp_pc.toml -j 3``, excerpt in
runs/excerpts/16_rdp_pc_signoff_rebuilt.txt) gave ``SIGNOFF PASS rdp_pc: 27 passed`` with every
figure of runs/signoff.csv within its tolerance (the record check passed 17 of 17 items). The
top used that partition's views from the floorplan on (record 13 used run 10's views up to
routing).

An earlier attempt of the same top flow, with placement at 3 threads, was lost in detailed
routing when its machine was replaced. Its figures up to global route are the same as this
run's to the last digit, so placement did not depend on the thread count.

A make call for the own checks, made without ``TOP_THREADS``, found the top's stamps written at
12 threads and began to rebuild the top at 4 (the default then followed ``NUM_CORES``). It was
stopped in ``3_2_place``, before that stage wrote anything; synthesis and ``2_1`` to ``3_1`` had
been redone. Synthesis at 12 threads then gave the same netlist byte for byte, and ``2_1`` to
``3_1`` redone at 12 threads the same databases (md5) as at 4, so the later stages stand on the
same inputs; their stamps were renewed and their databases kept. The flow now pins 12 threads
for the top and 8 for the partition by default.

What changed, and why
---------------------

Each change answers a miss of record 13's whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Miss in record 13
     - Cause found
     - Change
   * - electrical ``port_buffers`` (1,353 ports) and ``parasitics`` (1,356 nets without a wire)
     - the PHY, word-clock and reset ports lay on the partitions' own pins
     - a strip of eight rows (4.32 um) below the partitions with one BUFx4f for every such port
       (1,356), the same cell for every bit and clock, kept from repair
   * - ir: VDD 5.93% at the north edge
     - the M5 straps end short of the north pins, so the last row's rail is fed along M1 and
       M2 only (53 mV in a grid probe of record 13's placement)
     - the core stops four rows short of the north and south edges
   * - ir away from the edge; drc M6.W.2 and V6.S.1-2-3
     - M8 and M9 straps of 1.2 and 1.6 um at 5.4 and 10.8 um; pdngen's default M5-M8 stack
       with V6 cuts 34 nm apart and an M6 pad as tall as the M8 strap (1,176 nm)
     - M8 and M9 straps 2 um wide at 6 um; M5-M8 stacks with an 80 nm cut pitch and at most six
       rows (M6 pads 454 nm); feed points every 2 um across each 16 um bump pad
   * - clocks: flop clock slew 149.75 ps at TT (limit 60)
     - ICGx1 gates driving up to ten flops directly (1,276 of the 1,279 pins over 60 ps at
       placement parasitics) and leaves of 30 sinks within 60 um
     - such gates are swapped to ICGx3; leaves of 12 sinks within 20 um; a flop left on a trunk
       net moves to the nearest leaf at global route
   * - slack: setup -43.3 ps on the order-queue gate enables
     - the marks from the slot FIFOs cross the band and the SRAM row into the entries' status
       gates and registers (-97 ps after the tree), while every path from the status
       registers has 260 ps to spare
     - the 128 status gates are balanced 50 ps after the other flops
   * - slack: hold -10.5 ps into u_pc3's ``cfg_slip``; electrical slew (198 pins)
     - run 10's views up to routing; repair without margins
     - run 12's views from the floorplan on; ``repair_design`` with 20% slew and 10%
       capacitance margins, hold repaired to 8 ps

Grid probe
----------

Before the run, the grids were compared in OpenROAD's own drop analysis on record 13's placed
database (build/pdnexp, outside the repository): supplies rebuilt by pdngen with each variant,
extraction resistances per square, the feed points of each variant, vectorless power with the
SRAMs at 2.5 mW and the partitions at 10.1 mW. Its absolute figures depend on that power model;
its record-13 grid read VSS 15.7 mV at an SRAM, where sign-off read 15.3 mV.

.. code-block:: text

   variant                                   north row   cells    SRAM pins   M6 pads
   record 13 (M8 1.2/5.4, M9 1.6/10.8)       53.0 mV     24.9     25.4 VDD    1,176 nm
   M8, M9 2.0/6.0, six cut rows              55.6        14.9     15.6        454
     with feed points every 2 um             53.9        12.8     13.3        454
     with M5 straps twice as dense           54.6         9.8     13.1        454
     with pdngen's default M5-M8 stack       52.4        10.0     10.9        1,968 (fails)

The north row's drop comes from the straps' ends and the others from the M8 and M9 mesh
between the bump rows, which are 80 um apart for each rail. The run takes the third grid
(2 um straps, six cut rows, feed points every 2 um, M5 as before) with the edge rows. Denser M5
straps would take a fifth more of M5's tracks for 2 mV, and were left out.
On run 16's own placed database the probe reads its worst drops on the top row's clock mux,
whose vectorless power is far above its sign-off power (3.7 uW in record 13), and 14.7 mV
(VDD) at the east SRAMs, 2.1% of 0.7 V; so the grid is not expected to meet 1.6%.

Placement trial with a region for the order queues
--------------------------------------------------

A first placement held both order queues and the pick logic to the middle 40% of the width in
an inclusive region. The placer gave the group 803 um2 of free area for 749 um2 of cells
(target density 0.92), ``check_placement`` then stopped with an internal error
(``vector::_M_range_check``), and on the legalized database the window refill paths inside a
queue missed by 406 ps at placement parasitics, against +19 ps without the region. The region
was dropped, and the late status gates above were used instead.

Placement, tree and repair
--------------------------

``3_2_place`` (576 s): 1,356 port buffers in the strip, 12 chains of 709 to 710
flops, ``check_floorplan_top.py`` passes (partitions 4.32 um above the edge, channels 5.94 to
6.37 um, pins, NoC tracks, chains). At placement parasitics: setup +19.2 ps, hold +9.1 ps.

``4_1_cts`` (163 s): 262 gates drive their flops directly and are ICGx3; 128 status gates set
50 ps late; flops 439.8 to 540.0 ps, mean 470.1 ps at SS; write clocks -104.7 to -45.1 ps
from the mean (target -100), read clocks -4.7 to +13.2 ps; partition pins within 8 ps of the
views' 281.4 ps. Clock slew at TT on placement parasitics (``/tmp`` probe with the report's
measure): 60.7 ps at most and 3 pins over 60 with the first leaves (16 within 24 um); with
the final leaves all pins under 60 ps but one flop on a trunk net (154.5 ps), which
``5_1`` moves.

``4_2_repair`` (923 s): before repair setup -123.9 ps (SRAM write addresses), hold -78.8 ps;
repair 42 slew buffers, 193 setup endpoints (183 resized, 13 buffers), 1,190 hold endpoints
(1,042 buffers); after legalization setup +4.3 ps, hold -2.8 ps.

``5_1_global_route`` (781 s): 0 overflow (M2 42.1%, M3 42.4%, M4 38.5%, M5 27.5%, M6 26.4%,
M7 10.4%), 732,904 um. At global-route parasitics, two corners: before repair setup
-52.2 ps, hold -34.5 ps (record 13: -142.9 and -58.8); repair 13 slew buffers, 44 setup
endpoints, 452 hold endpoints (397 buffers); after setup -11.9 ps, hold +1.3 ps (record 13:
-40.5 and -16.7).

Detailed route: the first try stalled at the partition edges
-------------------------------------------------------------

The first ``5_2`` (commit cc62a34) went down as in record 13 for three iterations and then
stopped improving::

   violations by iteration: 31,718  8,525  7,214  875  553  497  475  456  449  441  438  435
                            428  424  423  419  414  653  476  449

The markers of iteration 15 (419) lie in two bands: 162 just south of the partitions
(y = 4.1 to 4.3 um) and 257 just north of them (y = 101.5 to 101.7 um)::

   129  Metal Spacing   M5  supply strap ends
    68  Metal Spacing   M5  port-buffer nets (phyN_data[i]_buffered)
    65  Short           M5  port-buffer nets with VDD
    54  Short           M3, M4  nets to the north pins with the partition's obstruction
    59  end-of-line     M5
    44  others          M4 spacing, M5 shorts of supply straps, M6 spacing

The partitions' north and south pins are M5 stubs, 24 nm wide and 300 nm tall, on the edges,
and the partition's obstruction covers M1 to M6 up to its edge. The top's M5 straps end 96 nm
from those edges (``y`` 1.327 to 4.224 um in the port strip, from 101.616 um above). In a
script on the global-route database, 107 of a partition's 717 pins lay within 40 nm of a strap
in ``x``: such a pin can be reached only down M5 in line with it, through the strap's end. Record
13 had no port strip, so the south pins met their ports with no wire. The run was stopped in
iteration 20.

``5_2`` now cuts each M5 strap end beside a partition edge back by 0.6 um, with the via stacks
to M2 under the cut (133 strap ends, 130 stacks), before ``detailed_route``; a wire can then come
in on M4 and drop onto the pin. The rails under the cut are fed from the straps on either side.
The cut belongs in the grid stage, and moves there when the top is next run from its floorplan;
here it spared the placement and global route, which are unchanged.

With the cut, ``5_2`` (5,043 s of routing on 12 threads) converged::

   violations by iteration: 31,046  8,052  6,529  328  21  0

Vt-swap ECO
-----------

The stages of record 13, one mode and corner a session on OpenROAD's extraction::

   5_3 func FF: worst setup +175.8 ps, hold -9.17 ps; 3,179 cells on paths within 10 ps of
                hold listed
   5_4 func SS: setup -111.0 ps; 8 rounds swapped 793 cells to SLVT (330 endpoints under 0 in
                the first round, 24 in the last); after: setup -58.7 ps
   5_5 func FF: hold, 5 rounds, 124 cells to RVT; 14 endpoints under 3 ps left, -5.54 ps
   5_6 shift FF: 2 cells to RVT; 5_7 shift SS: none

The remaining setup misses are SRAM write addresses (``waddr_in``) from the write-slot FIFOs'
read pointers; the SRAM write clocks are balanced 100 ps before the flops by plan, and these
paths do not afford it. As in record 13, ``report_worst_slack -max`` read hundreds of ps off
inside the ECO sessions after rounds of swaps (-588 ps in 5_4, -411 ps in 5_5); sign-off,
timing the written database afresh, is the figure that counts.

Fill and the port buffers' supply pins
--------------------------------------

The first quick sign-off of the final database (``--only slack,clocks,electrical,parasitics,ir,power``)
stopped in ``ir``::

   error run: the current of port_buffer_phy0_data_0_, port_buffer_phy0_data_100_,
   port_buffer_phy0_data_101_ and 1353 more cannot be counted, since their supply pins are on
   no supply net

``global_connect`` passes over dont-touch instances, and the port buffers are dont-touch from
``3_2_place`` on; they sat in the rows on the rails, but their VDD and VSS pins were on no net.
``6_1_fill`` now connects the supply pins of every dont-touch cell (2,712 pins) and stops if any
supply pin is left on no net; only ``6_1_fill`` and later were redone. The connection belongs
where the buffers are made, in ``3_2_place``, and moves there with the grid's strap cut.

Sign-off
--------

``signoff run signoff/rdp_top.toml -j 12 --record --out build/signoff/rdp_top`` on the final
database (excerpt in runs/excerpts/16_rdp_top_signoff.txt). Before it, a run of
``--only slack,clocks,electrical,parasitics,ir,power`` showed which rows of record 13 no longer
fail, and they were taken out: ``parasitics`` (every net now has wire), ``electrical``
capacitance and ``port_buffers``. The grid DRC rows of record 13 were taken out on the grid's
change.

The whole run (2,634 s at -j 12)::

   SIGNOFF FAIL rdp_top (not signed off): 24 passed; failed: ir, drc, clocks; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, faults, record

Two of the three failures were rows of record 13 under which nothing failed any more
(``ir:drop/VSS`` and the two ``clocks`` slew rows at TT, which the quick run had not yet
judged when this run started); the third was new, two V7 rules in ``drc``. The rows were
taken out, the V7 rules and run 16's IR figure put in, and those three checks run again::

   OPEN  ir           1 of 2 items passed
   OPEN  drc          3 of 5 items passed
   PASS  clocks       10 of 10 items passed
   SIGNOFF PARTIAL rdp_top (not signed off): 1 passed; open: ir, drc

(``--only ir,clocks,drc``, 2,377 s at -j 10, appended to the same excerpt.) With the whole run's
other checks, 25 checks of run 16 pass and slack, electrical, ir and drc fail only on pending
rows. A third whole run with the corrected rows (``signoff run signoff/rdp_top.toml -j 14
--record --out build/signoff/rdp_top.final``, 2,900 s; excerpt in
runs/excerpts/16_rdp_top_signoff_open.txt) confirmed it::

   SIGNOFF OPEN rdp_top (not signed off): 25 passed; open: ir, drc, slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Flop clock slew at TT is 50.6 ps at most (limit 60; record 13: 149.75), and
the port registers' skew 25.8 ps at SS (limit 47.1).

The misses, each a row of signoff/pending with its figure:

.. code-block:: text

   slack      setup/func/SS -58.7 ps (24 of 20,498 endpoints, -614 ps in all): SRAM write
              addresses from the write-slot FIFOs' read pointers
              hold/func/FF and hold/shift/FF -5.5 ps (8 endpoints): scan hops into write-slot
              FIFO entries and read-port skid registers
   electrical slew 65 pins over 320 ps at SS (worst 373 ps): one BUFx24 with 127 loads on
              g_intake[3]'s read pointer, and a BUFx5 with 25 loads over 108 um
   ir         VDD 7.99% (55.9 mV) in the port strip; 2.21% (15.5 mV) at the east SRAMs
              elsewhere; VSS 1.16% passes
   drc        V7.S.1-2-3 (176 markers) and V7.W.1 (28) at the partitions' north edges

Passed among others: lvs, routing, parasitics, crossings, structure, equiv, rtl, gatesim, bench,
coverage, mutants, power (204.5 mW), grid, placement, macros and corners. Against record 13,
``parasitics``, ``clocks`` (flop clock slew now under 60 ps at TT) and the capacitance and
port-buffer items of ``electrical`` pass, and the grid's M6 and V6 rules are gone; the block's
skew own check and the strip's drop are new misses.

The IR figure was read from sign-off's ``ir/VDD.voltage.csv`` by band: 12,900 strip pins up to
55.9 mV, the band with the SRAMs up to 15.5 mV, the north rows up to 12.1 mV (53 mV in the grid
probe of record 13's north row). The strip's M5 VDD straps stop at 3.72 um after the cut, below
the M8 VDD strap at 4.08 to 6.08 um; the VSS strap at 1.08 to 3.08 um still crosses them, so
VSS reads 3.4 mV there. The V7 markers lie where the M8 VDD strap at 100.08 to 102.08 um
straddles the partitions' north edge: the partitions' M7 straps run on to 102.08 um with their
M7-M8 arrays (26 x 7 cuts at 78 nm), and the grid's M5-M8 stacks (cuts at 80 nm) land in the
same free stretch of M7 over them, so two V7 arrays of different pitch overlap. Both call for
the grid stage to keep its straps and stacks clear of the partitions' edges by itself, with a
VDD strap over the strip.

Own checks
----------

``make check-spread-block check-clocks-block CHECKS_BUILD=build/checks/r16`` and then ``make -k
check-physical check-flat`` (the first call stopped at the skew failure), with the final
databases through links, so that make could not rebuild them. On run 16's partition
``make check-own-partition`` gave run 12's figures again (spread 13.4 / 13.1 ps SS, skews 27.7
and 16.3 ps).

.. code-block:: text

   capture spread per copy: 13.0 to 13.6 ps (late and early) at SS, 9.1 to 11.2 ps at FF
   SS  rck0-3 skew 27.7 ps, insertion 259.4 ps (limits 80, 350)
       core_clk in each partition: skew 16.3 ps, 481.4 to 508.2 ps
       core_clk top flops 441.6..573.5 ps; block: 12,420 flops, skew 131.9 ps (limit 100), FAIL,
       insertion 573.5 ps (limit 590); write clocks -118.8..-17.0 ps from the flops' mean (483.7)
   FF  block skew 116.2 ps, FAIL; insertion 366.2 ps; write clocks -77.4..+19.1 ps
   top utilization 51.0% of the rows (limit 52%); SLVT 5,337 of 54,167 top cells (9.9%),
   block 9,197 of 116,383 (7.9%; limit 35%); channels 5.94 to 6.37 um between partitions,
   2.01 to 9.78 um between SRAMs (limit 12)
   flat: func SS core_clk setup -58.7 ps (25), func-mode scan inputs -252.8 ps (24);
         func FF hold -5.5 ps (10); shift SS and FF pass (hold +22.5, +3.0 ps); every net
         annotated

The 192 top flops later than 530 ps at SS are all in the order queues (``g_queue``), whose
status gates ``4_1_cts`` balances 50 ps after the others (a histogram of the top's flop
arrivals, read in sta on the same netlist and SPEF by a script outside the repository). That moved the order-queue enables off
the setup list (record 13: 80 endpoints there) but took the block past its 100 ps skew limit.
The SRAM write clocks also spread: -118.8 to -17.0 ps from the mean against a target of -100
(-104.7 to -45.1 ps after the tree on placement parasitics).

Scan shift on the routed top (``python3 scripts/check_scan_shift.py rdp_top
build/topflow/6_final.odb --partition build/pcflow/6_final.odb``, 947 s): 44 chains up to 710
flops, 864 bits each, 0 wrong, ``SCAN-SHIFT PASS``. The partition's own (``rdp_pc``, 120 s):
8 chains, 0 wrong.

``make -k check-own-cases`` on the same databases: each own check failed on each of its bad
inputs (a slow lane, a late flop, a slow path, a partition over its utilization and SLVT
limits, a top with too wide a channel, and a missing database, netlist or SPEF), as in record 13; the case of the retired coincident-pin check went
with it.

.. image:: images/16_rdp_top_final.png
   :width: 700

*The routed top of run 16: the port strip under the partitions (dark grey), the strip with the
write-slot FIFOs (purple) and settings (brown), the 16 SRAMs, and the order queues (green) and
read ports (red) under the north edge.*
