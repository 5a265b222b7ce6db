Deskew window from the first synthesis
======================================

Runs: ``make pc-synth`` on the partition RTL with ``DESKEW_UI`` set to 4, 8 and 16 (the default
edited in three copies of the tree, two threads each, ORFS synthesis with ``ABC_AREA = 1``, LVT
first, SLVT second, RVT only for the clock gate), and ``make top-synth`` on the top. The top's
placed count comes from its first placement on the estimated partition outline, the
partition's from its first clock tree run at a window of 8 (16,036 cells after 14,933 at
synthesis, +7.4%).

.. list-table::
   :header-rows: 1

   * - ``DESKEW_UI``
     - partition cells
     - partition flops
     - partition area (um2)
     - block estimate, placed
   * - 4
     - 13,014
     - 4,004
     - 2,092
     - about 106,000
   * - 8
     - 14,769
     - 4,256
     - 2,293
     - about 113,000
   * - 16
     - 18,689
     - 4,676
     - 2,692
     - about 130,000

From the synthesis statistics::

   DESKEW_UI=4    13014 2.09E+03 cells    Chip area for module '\rdp_pc': 2092.142520
   DESKEW_UI=8    14769  2292.53 cells    Chip area for module '\rdp_pc': 2292.530040
   DESKEW_UI=16   18689 2.69E+03 cells    Chip area for module '\rdp_pc': 2691.584640

The top synthesized to 48,219 cells (6,625 of them buffers and ties, 8,696 flops) with
``SYNTH_ARGS = -noabc`` and to 47,876 with ``ABC_AREA = 1``, so the mapping is not where the size
comes from. The block estimate takes the top at about 50,000 placed cells.

Decision: ``DESKEW_UI`` = 4, the value nearest 97,000 placed cells. Even so the block is about
9% above the target, because the top is nearly three times the plan's 17,000 cells (its 8,700
flops with their enables and muxes, the four 512-entry busy lookups and the crossbar). That is
left open in the README. The bench passed all twelve runs at 4 (``signoff run --only
lock,design,bench,goals``, return_gbps 1024.1).

Not done: the top's exact placed count at the final window, which the next top placement gives.
