rdp_pc detailed route at the window of 4
========================================

Run: ``make pc-final PC_BUILD=build/pc4 PC_THREADS=6``, on the placement of run 04 and the flow of
commit e208e7f, which is before the scan stitch fix of run 05. Its chains therefore still carry the
dead ``scan_out`` nets, and the run is a trial of the routing stages, not a hand-off.

After the trees and repair, global route had no overflow on any layer (M2 31.4%, M3 45.4%,
M4 10.8%, M5 15.3% used) with setup +14.2 ps and hold +10.3 ps at SS on global-route parasitics.

Detailed route converged in 36 minutes (3 h 7 min of CPU):

.. code-block:: text

   Start 0th optimization iteration.   Number of violations = 3805.
   Start 1st optimization iteration.   Number of violations = 317.
   Start 2nd optimization iteration.   Number of violations = 186.
   Start 3rd optimization iteration.   Number of violations = 11.
   Start 4th guides tiles iteration.   Number of violations = 0.
   Total wire length = 82405 um.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The fill stage then stopped::

   [ERROR DPL-0050] No fillers found for SLVTN.

The stage offered only LVT fillers, and the one-site filler of each flavour falls under the
``*xp*`` dont-use pattern, so a gap beside an SLVT cell had no filler. The stage now offers the
fillers and decaps of every flavour and lifts their dont-use; run alone on this routed database it
placed 17,816 filler instances with no error (``[INFO DPL-0001] Placed 17816 filler instances.``).
No final database, GDS, extraction or routed views came out of this run, and nothing of it has
been through sign-off.
