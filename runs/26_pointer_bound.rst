26: FIFO pointer paths bounded to the loop's budget, release 1.3 signed off again
=================================================================================

The partition's constraints bounded every path between rck and ``core_clk`` by one 900 ps
``set_max_delay``. That allowed 900 ps on each Gray pointer, while the six-entry FIFO loop
leaves only 1,176 ps for both pointer paths together, with their sampling windows and skew
(specification, The clock-crossing FIFO). A layout that used the allowance would have passed
sign-off and yet dropped bursts at some phases of the 16:17 drift. Nothing in the runs had
reported the two routed pointer delays, so the margin was not known.

The fix is in the constraints only (commit ``4bc5003``). Each pointer gets its own 400 ps
bound, from the pointer flop to the first flop of the other side's synchronizer, in the
partition's SDC and in flat timing. 400 ps each leaves 376 ps of the loop for the two
sampling windows and the two skews. The 900 ps bound stays for the other crossings. Flat
timing also prints each copy's worst write and read pointer path.

Then everything was built again from an empty build folder on a new machine. This was run 26.

How it was run
--------------

On 15 cores, by a script that runs what ``make -j2 signoff`` runs, with the top's sign-off
beside the ECO's stages rather than before them:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Wall time
     - Result
   * - ``make -j2 signoff-rdp_pc signoff-top-built`` (empty build folder: the partition to GDS
       and its views, the partition's ``signoff run --record``, the top to GDS)
     - ``4bc5003``
     - 20:30 to 22:19 (1 h 49 min)
     - SIGNOFF PASS rdp_pc, 27 checks
   * - ``make pc-final PC_THREADS=8``, then ``make pc-views``, in a second checkout with its own
       empty build folder
     - ``1da0bdc`` (release 1.3)
     - 20:59 to 21:39, beside the above
     - the released partition and its views, for comparison
   * - ``signoff run signoff/rdp_top.toml -j 6 --record``, beside ``make eco1-final
       TOP_THREADS=12``
     - ``4bc5003``
     - 22:19 to 23:00 (top sign-off), 22:19 to 23:41 (ECO stages)
     - SIGNOFF PASS rdp_top, 29 checks; the ECO routed, filled and streamed
   * - ``signoff run signoff/rdp_top_eco1.toml -j 12 --record``, beside ``make check-own
       check-own-cases``, scan shift of both release levels and the four-state run
     - ``4bc5003``
     - 23:41 to 00:12 (sign-off), 23:41 to 00:19 (the others)
     - SIGNOFF PASS rdp_top_eco1, 30 checks; FLAT TIMING PASS and every other own check,
       SCAN-SHIFT PASS at both levels, FOUR-STATE PASS
   * - ``make check-own-block check-own-cases CHECKS_BUILD=build/checks/eco1``,
       ``tests/cases/eco1_plan/run.sh``, scan shift and four-state run of the ECO, as
       ``signoff-own-eco1``, ``signoff-scan-eco1`` and ``signoff-four-state-eco1`` run them
     - ``9d8a638`` (the bad input's last change; no build input differs from ``4bc5003``)
     - 00:12 to 00:26
     - all PASS
   * - ``signoff run ... --release`` on ``rdp_pc``, ``rdp_top`` and ``rdp_top_eco1``
     - ``b9bffa5`` (``runs/signoff.csv`` with the partition's new row)
     - 22:24 to 00:44, beside the above
     - SIGNOFF PASS: 28, 30 and 31 checks
   * - ``make handoff HANDOFF_RUN=26 HANDOFF_COMMIT=4bc5003``, then ``make arrival-table``
     - ``e0b2297``
     - 00:27 to 00:52 (after a first try that stopped, below)
     - HANDOFF PASS (``build/handoff`` and ``build/handoff/eco1``); ARRIVAL TABLE PASS for both
       tables, with every figure as run 25's

The split follows ``make signoff``'s order except that the top's sign-off and the ECO's stages
ran side by side, since the ECO's stages do not read the sign-off's output. The partition's
sign-off ran beside the top's flow, as ``make -j2 signoff`` runs it.

The released partition against the new bound
--------------------------------------------

The partition built at ``4bc5003`` is the released one. ``scripts/compare_builds.py`` of the
two build folders gave REPEAT PASS: every stage from ``1_synth`` to ``6_final`` is byte-identical
to the one built at ``1da0bdc``, and so are the three Liberty views and the LEF (the SPEF views
differ only in their date line). The bound changes no repair decision, since the pointer paths
have far more slack than any path that the flow repairs. So the released layout was timed
against the bound as it stands, and no ECO and no new layout was needed.

Flat timing (``make check-own``, ``build/checks/final/flat_func_*.log``) reads the same paths in
all four copies:

.. list-table::
   :header-rows: 1

   * - Pointer path, worst bit
     - SS: delay, slack
     - FF: delay, slack
   * - write: ``u_fifo_write.write_code[1]`` to ``u_fifo_read.u_write_code_sync.stage1[1]``
     - 206.4 ps, +193.6 ps
     - 97.0 ps, +303.0 ps
   * - read: ``u_fifo_read.read_code[3]`` to ``u_fifo_write.u_read_code_sync.stage1[3]``
     - 145.8 ps, +254.2 ps
     - 76.2 ps, +323.8 ps

The delay runs from the pointer flop's clock pin to the synchronizer flop's setup time, with
clock latency left out, as the bound counts it. A report of the write path on the same netlist
and SPEF (an sta session with the partition's SDC) shows the flop's 96.9 ps clock-to-output, a
hold cell (``hold2529``, 47.7 ps) from the flow's hold repair, the synchronizer's clear
gate (22.3 ps) and 39.4 ps of setup. Together the two paths take 352.2 ps of the
loop's 1,176.4 ps at SS. The partition's clock skew is 31.9 ps on rck and 16.2 ps on
``core_clk`` at SS (``make check-own``), so about 776 ps remain for the two sampling windows.
The sixteen pointer and first-stage synchronizer flops lie in a patch of about 4 by 9 um at the
partition's west edge, x 1.2 to 4.5 um and y 75.9 to 84.5 um of ``6_final.def``
(``runs/images/26_rdp_pc_pointers.png``, black).

The partition's sign-off read the bound too. Its worst setup item in func moved to the write
pointer at every corner (+193.62 ps at SS, +266.11 ps at TT, +303.01 ps at FF; release:
+330.83, +452.92 and +479.46 ps on other paths). Every other item and figure equals run 22's
(``runs/excerpts/26_pointer_bound.txt``). ``runs/signoff.csv`` changed in three of the
partition's figures only: 12 exceptions (was 10), 894 excepted endpoints (886) and 1.8 ns of
bounds (1.4).

The bound fails when it should
------------------------------

``tests/cases/owncheck/flat/run.sh`` gains a bad input: bit 0 of the write pointer reaches its
first synchronizer flop through five more delay cells. Flat timing then reads the path at
563.4 ps, over the 400 ps bound but under the 900 ps that bounded it before, and fails:

.. code-block:: text

   problem: path delay setup WNS -163.4 ps
   pass pointer_path: u_pc0  write  563.4  400.0  -163.4  u_pc0/u_fifo_write.write_code[0]$_SDFFE_PN1P_/QN -> u_pc0/u_fifo_read.u_write_code_sync.stage1[0]$_SDFF_PN1_/D

A first try with ten cells took the path to 969.7 ps, past the old bound as well, and broke a
``core_clk`` path through the synchronizer's clear gate. That showed nothing about the new
bound, so the case was cut to five cells and asks for the path delay group's failure.

The tops
--------

The top and the ECO were built from the same inputs as release 1.3, since the partition's
views that they read are byte-identical. Their stage databases were not compared byte for byte,
because run 25's are not on this machine. Every sign-off figure equals run 25's, and the top's
equal run 22's:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rdp_top`` (runs 22 and 25; this run)
     - ``rdp_top_eco1`` (run 25; this run)
   * - Setup at SS, func
     - +15.951 ps; +15.951 ps
     - +20.511 ps; +20.511 ps
   * - Hold, worst of every mode and corner
     - +5.85 ps; +5.85 ps
     - +5.417 ps; +5.417 ps
   * - Cell area
     - 7,848.84 um2; 7,848.84 um2
     - 7,869.09 um2; 7,869.09 um2
   * - Wire length
     - 633,026 um; 633,026 um
     - 637,138 um; 637,138 um
   * - Power
     - 203.49 mW; 203.49 mW
     - 203.49 mW; 203.49 mW

``runs/signoff.csv`` kept both tops' rows unchanged. Of the items that the excerpts of runs 22
and 25 print, every one reads the same (53 at the top, 63 on the ECO), except the top's mutant
score, which is 30 of 30 here as it has been since the bench of ``a8f4a09`` (run 22 had 29),
and three item names that two checks share. The ECO's ``e1_3`` made the same three RVT swaps.

Flat timing of the release top equals run 22's: func SS setup +19.7 ps, func FF hold +7.1 ps
(``core_clk``) and +7.0 ps (rck), shift hold +24.0 ps at SS and +7.0 ps at FF. On the ECO
database it equals run 25's: func SS setup +15.3 ps, func FF hold +5.4 ps. Both now also time
the pointer paths, whose slack group (path delay) reads +193.6 ps at SS and +303.0 ps at FF. Scan
shift passed through 8 chains of the partition and 44 of each top (chain 38 of the ECO 717 flops,
polarity 1), the four-state run passed on both RTLs, and the planner's bad inputs failed as
before.

Hand-off
--------

The first ``make handoff`` stopped in the abstract check at all three corners:

.. code-block:: text

   Error: abstract_check.tcl, 88 abstract_check: no wrapper form for: set_max_delay -ignore_clock_latency -from [list [get_cells {u_pc0/u_fifo_read.read_code[0]$_SDFFE_PN1P_}] ...

The check builds a wrapper around the top's timing abstract and gives it the flat design's
constraints, port by port. The flat constraints now hold the pointer bounds, which name
registers inside a partition copy, and the check stops on any object it cannot map to the
wrapper. Such a bound never reaches a port, so the check now leaves out a ``set_max_delay``
whose every object is a register of a partition copy (``e0b2297``). The second run passed, with
the abstract within 0.01 ps of flat timing at the inputs, as before. ``make handoff-cases``
then passed on the new views: each of its seven bad inputs fails the read-back as it should,
the abstract check's among them (an input with no arc in the abstract).

Not run
-------

- One ``make -j2 signoff`` of the final commit as a single command (above).
- A byte comparison of the tops' stages with run 25's, whose databases are gone.
