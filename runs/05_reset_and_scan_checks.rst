Four-state reset run and scan shift simulation
==============================================

Two checks of our own, each seen to fail on a planted bad input before it passed.

Four-state run
--------------

Command: ``python3 scripts/check_four_state.py`` (Icarus 13.0, about 40 s). Every clock runs, every
input is 0, all resets are low from time 0 with every flop unknown and are released together;
each control output must be 0 or 1 at every core cycle after release.

The first run failed twice, on the RTL of commit 3dfb256's successors:

* Icarus rejected ``rdp_order_queue.sv`` ("A reference to a net or variable (``pc``/``lane``) is
  not allowed in a constant expression"), because a variable indexed the outer dimension of a
  packed two-dimensional select. The selects became unpacked arrays.
* With that worked round, ``rd0_poison`` and ``rd1_poison`` stayed unknown (``FAIL
  rdp_top.rd0_poison = xx, unknown first at 18.840 ns``), because poison shared the unreset,
  gated data register. Poison moved to the reset register beside ``rd_valid`` and is held at 0 on
  lanes that are not valid.

After both fixes (commit a400463) the run gives ``FOUR-STATE PASS`` on 21 outputs (tag ready,
read valid and poison, ``cfg_ack``, ``irq``, ``scan_out`` and each partition's ``burst_valid``,
``burst_lost`` and ``stat_live``). The planted input in tests/cases/fourstate removes the reset of
``rd_valid`` and ``rd_poison``, and the run then fails on those four outputs. Data outputs are not
checked, because they are defined only with their valid.

Scan shift
----------

Command: ``python3 scripts/check_scan_shift.py rdp_pc build/pc4s/3_4_detail_place.odb`` (Icarus,
kit cell models read at run time, 2 m 44 s). The netlist is written from the placed database and
every chain is shifted in test mode at 10 ns; each chain's length and polarity must agree between
the simulation, the floorplan check and a walk of the netlist, and a second random pattern must
come out bit for bit.

The first run failed all eight partition chains, and the same check failed the top's twelve:

.. code-block:: text

   every chain: no length found, 407-436 of 864 outputs unknown

The stitch moved ``scan_out[k]`` onto the chain's last net but left the old net, still named
``scan_out[k]`` and driven by a buffer from a tie cell, so the written netlist had two drivers on
every scan output. The floorplan check had passed, because its chain walk never looks at the old
net. Both stitch scripts now destroy the dead driver chain back to the tie (commit f5c1279). On a
copy with only that net removed, all 44 chains of the block shifted with no wrong bit (top run
about 20 minutes). After the fix, on a fresh placement:

.. code-block:: text

   pass  chain 0: length 505 (check_floorplan 505, netlist 505), polarity 1 (netlist 1), 864 bits, 0 wrong
   ...
   pass  chain 7: length 486 (check_floorplan 486, netlist 486), polarity 0 (netlist 0), 864 bits, 0 wrong
   SCAN-SHIFT PASS

The planted inputs in tests/cases/scanshift leave one flop's SI open (chain 3) and tie one flop's
SE low (chain 6); each makes its chain fail and leaves the others passing.

Not run: the top's scan shift after the fix (about 20 minutes), and either check on a routed
netlist. The partition's detailed route running at the time was started before the fix, so its
netlist still has the fault.
