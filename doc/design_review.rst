Design review
=============

The plan of WHIPCORD-RDP was reviewed before design work started by working concrete cases
through it, from the requirements and the plan alone. Cases R1 to R13 come from the first
review. Cases S1 to S4 come from a second review of the corrected plan. Cases M1 to M5 are the
counterexamples that the protocol model check found in the rules as they were then written.
Cases L1 and L2 come from the first whole sign-off of the routed top (record 13) and change
the floorplan. Every case below failed on the design as it then stood, and each is fixed in the
specification.

The last column names the testbench run (``+test=NAME``), model or flow run that covers the
case. Every testbench run named here passes on the RTL, the top's sign-off stages ``lock``,
``design`` and ``bench`` pass, and ``make model`` passes, with the message model and the pipeline
model each passing and every failing form of a rule giving its error. Flow runs that have not
been made yet are marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reads are picked in two consecutive cycles while ``rdP_ready`` falls. With a port register
       and one skid entry the second read has nowhere to land, its slots are already free, and
       two ids never return.
     - high
     - Two skid entries per port. Picks stop on the registered occupancy plus the beats in
       flight, and ``rdP_ready`` only enables registers.
     - ``test=backpressure``, and the pipeline model with ``rdP_ready`` as a free input, which
       also catches picks that ignore the occupancy
   * - R2
     - An rck reset of one partition in mid-traffic loses the bursts in flight while their slots
       stay pending. The port stalls on them for good, or later bursts pop the wrong slots. A
       drop at a full FIFO, a tag to a busy slot and a stale burst after a core reset do the
       same.
     - high
     - Every event that breaks a tag and burst pair retires slots as full and poisoned instead
       of shifting them. Lost counts travel through the FIFO, a tag to a busy slot takes a
       discard entry, and a blocked pseudo-channel has its write-slot FIFO flushed.
     - ``test=rck_reset``, ``test=core_reset``, ``test=protocol``, and the message model with
       lost beats, rck reset and core reset
   * - R3
     - About 580 write-side nets cross the middle of the bit-sliced band. Over the SRAMs only M6
       runs horizontally, so a 42 um band has too few tracks and global route overflows.
     - high
     - The band's height follows its track demand. A 15 um strip under the SRAM row carries
       the write side on M2, M4 and M6, M6 has no power over the band, and each partition's
       settings registers sit above it. The estimate becomes a 55 um band and a block of about
       240 x 160 um.
     - global route of the placed top (run record 04): no overflow on M2 to M7. An earlier
       placement had 6,087 overflow, mostly horizontal over the SRAM backs, until the SRAM
       channels got soft blockages and the strip was sized for all 576 crossing nets
   * - R4
     - With one feed point per bump on M9, the static drop over the SRAM band comes to about
       4.9%, far above the top's share.
     - high
     - Feed points are spread along the M9 straps under each bump. The 2% limit is split as
       0.3% in a partition and 1.7% at the top, and the top grid is sized to meet it.
     - planned: ``signoff`` IR check on the first placed top and the first placed partition
   * - R5
     - The capture hold budget left out OCV and the flop's hold time. With the delay string
       shorter than the rck insertion, hold at SS keeps about 4 ps and fails once the tree
       grows.
     - medium
     - The matched delay is longer than the rck insertion at every corner (about 180 ps at SS
       and 105 ps at FF against 150 and 90 ps), which leaves about 50 ps of hold and 500 ps of
       setup.
     - planned: partition timing after clock tree synthesis at SS and FF from ``phy_data`` to
       R0, and the arrival-spread table
   * - R6
     - A partition's output flop writes an SRAM just above it. The early path is about as short
       as the SRAM's 50 ps write hold plus uncertainty and OCV, so hundreds of bits would need
       hold buffers in the crowded band.
     - medium
     - The SRAM write clocks are taken about 100 ps early and the read clocks stay balanced with
       the port registers. SRAM clock pins are reported against their planned offsets.
     - planned: flat timing script at SS and FF from ``burst_*`` and the write-slot FIFO to the
       SRAM write pins
   * - R7
     - With a toggle handshake for the settings, the shadows after a reset of one domain depend
       on whether an odd or even number of writes came before it. A write during an rck reset
       hangs the register port or is lost.
     - medium
     - A four-phase request and acknowledge that either reset clears, a reload of every setting
       after either side leaves reset, and register writes that never wait on the rck domain.
     - ``test=core_reset`` after three and after four settings writes, ``test=rck_reset`` with
       two settings writes during the reset, both passing
   * - R8
     - The kit's scan flops check D whatever SE is, so mode ``shift`` times every functional
       path at ``scan_clk``. With separate test clock feeds the rck and core trees differ by
       200 to 300 ps, and the crossings and the partition boundary fail hold. Capture was not
       defined.
     - medium
     - In test mode every register hangs on the core tree. ``scan_clk`` is muxed at its root,
       and a partition's rck mux selects the ``core_clk`` pin through a matched branch. Capture
       is ``test_mode`` 1 and ``scan_en`` 0 on the same clock.
     - planned: ``signoff`` timing in mode ``shift`` at SS and FF, and the flat timing script
       across the levels
   * - R9
     - A state lookup one cycle ahead reads a head as pending when its burst is written in the
       same cycle. The pick then comes a cycle late, or the head is never refreshed and the port
       stalls.
     - medium
     - A registered head window of four entries per port, updated by the same cycle's writes,
       so a slot written in cycle ``t`` can be picked in ``t + 1``.
     - the pipeline model, whose window invariant fails when the window does not take the same
       cycle's burst writes. ``test=reorder`` checks that each return follows the previous one
       within four core cycles while ``rd_ready`` is high
   * - R10
     - At two bursts per ns per port, 64 positions hold a tag lead of about 28 ns. A controller
       with a 40 ns lead would hold the block to about 720 Gb/s.
     - medium
     - The lead is derived in the specification and stated as a controller rule (below 28 ns),
       and the bank depth of 128 is shown to equal the block's 128 outstanding reads.
     - ``test=workload`` (1,024.1 Gb/s) and ``test=lead`` (571.3 Gb/s at a lead beyond the
       rule), both on the RTL
   * - R11
     - The top has about 6,300 flops (7,400 with R1), more than eight chains of 700 can hold.
     - medium
     - Twelve chains at the top and eight in each partition, 44 in all, with no chain over 800
       flops.
     - the floorplan checks count flops per chain after stitching (run record 04): 486 to 505
       in each partition chain, 709 to 710 in each top chain. Planned: the scan shift
       simulation
   * - R12
     - The six-entry FIFO has no spare entry. A registered full flag, a later read or a third
       synchronizer flop makes it drop one burst in every 16 rck cycles at the 16:17 ratio.
     - low
     - The loop is fixed, with two synchronizer flops each way, the full test taken from the
       second rck flop, and the read at the first core edge after the second core flop shows
       the entry.
     - ``test=workload``, which checks ``CNT_DROPPED_p`` at 0 with one fixed rck phase per
       partition. Planned: the rck phase swept against ``core_clk``
   * - R13
     - The kit's Verilog model of ``fakeregfile_128x64`` is single-port and ORs a write into the
       word, so a reused slot would read old data ORed with new.
     - low
     - Our own two-port model from the Liberty pins, in which a write replaces the word. The
       design uses ``rdata_out`` only in the cycle after a read.
     - ``test=reuse``
   * - S1
     - After an rck reset, a read that is still in flight writes its data into the slot of a new
       tag.
     - high
     - The pseudo-channel stays blocked until the controller resumes it, after its old reads
       have come back, and the partition has then been quiet for 32 core cycles.
     - ``test=rck_reset``, and the message model with an rck reset in mid-traffic
   * - S2
     - After a core reset, the controller rule allowed new tags while old bursts were still
       inside the partition.
     - high
     - A core reset blocks every pseudo-channel, and the same resume rule with its 32-cycle
       quiet timer applies.
     - ``test=core_reset``, and the message model with a core reset in mid-traffic
   * - S3
     - One tag order set both where bursts landed and the order of return, so the controller
       could not reorder the reads of a pseudo-channel.
     - high
     - Each tag carries its request-order position. The write-slot FIFO keeps burst order and
       the order queue is written at the position.
     - ``test=reorder``, and the message model, in which tags of one pseudo-channel go out in
       any order
   * - S4
     - A burst that arrived before its stalled tag was dropped, and later data shifted by one
       slot.
     - high
     - An interface rule that a read is issued only after its tag handshake, and a beat that
       finds an empty write-slot FIFO blocks the pseudo-channel.
     - ``test=protocol``, bursts with no tag, and the message model, which checks that a
       controller that keeps the rules never causes a beat with an empty write-slot FIFO
   * - M1
     - After a core reset a read is still in the DRAM. Its word reaches the PHY pins and the
       controller resumes, but the quiet timer restarted only on beats and expired long ago, so
       the flag clears while the burst is inside the partition. The beat finds an empty
       write-slot FIFO, or the slot of a newer tag.
     - high
     - The quiet timer also restarts on the resume write, and its 32 cycles outlast the time
       from the PHY pins to ``burst_valid``.
     - message model, whose failing form must give its error. ``test=core_reset`` resumes while
       five old words are still inside the partition and checks that they are dropped
   * - M2
     - After a core reset the controller resumes, tags the pseudo-channel while it is still
       blocked, and issues that read after the clear. The beat finds an empty write-slot FIFO.
     - high
     - From seeing a pseudo-channel blocked until seeing it clear the controller sends no tag
       for it, and from seeing it blocked it issues no read that it had not issued before.
     - message model. ``test=protocol`` tags a blocked pseudo-channel and checks the poisoned
       return. Planned: a testbench case that issues such a read after the clear
   * - M3
     - The controller polls ``PC_STATUS`` for the clear. The flag clears and an rck reset blocks
       the pseudo-channel again between two reads, so the controller waits for ever and its
       position never tags.
     - high
     - ``PC_EVENT`` keeps every block event per pseudo-channel, and the controller answers every
       event, with a drain and a new resume whenever the pseudo-channel is blocked.
     - message model. ``test=rck_reset`` blocks the pseudo-channel again after the clear and
       before the controller's poll, and checks that a second event is seen and answered
   * - M4
     - A resume written to a pseudo-channel that is already clear stays armed. A later rck reset
       blocks it, a tag and read follow before the controller sees the block, and the stale
       arming clears the flag before that read's beat, which finds an empty write-slot FIFO.
     - high
     - A resume for a pseudo-channel that is not blocked is ignored, and every block event
       cancels the arming.
     - message model. ``test=protocol`` writes a resume to a clear pseudo-channel, then blocks
       it with a burst that has no tag, and checks that it stays blocked
   * - M5
     - Both ports send positions 0 and 1 to one pseudo-channel, and the controller tags both
       positions 1 first. They take every slot of a bank of two, positions 0 get none, and both
       ports stop.
     - medium
     - A controller rule that a pseudo-channel never has more reads outstanding than its bank has
       slots (128 = 2 x 64). The sizes meet it, and any change of queue or bank depth must keep
       it.
     - message model with two reads on port 1. Planned: a testbench case with out-of-order tags
       that fill a bank while an earlier position waits
   * - L1
     - The PHY, word-clock and word-clock reset ports lie on the partitions' own pins. Sign-off
       finds 1,353 ports that meet logic with no buffer, and 1,356 nets with no wire and so no
       parasitics.
     - medium
     - A strip of eight rows between the south edge and the partitions holds one BUFx4f for
       each of those ports, the same cell for every bit and clock, kept from repair. The
       partition's matched capture delay then shifts alike for every bit. The M5 straps are cut
       back to 0.7 um short of the partitions' edges before detailed route, since a partition
       pin in line with a strap end cannot otherwise be reached (record 16).
     - run 16: sign-off ``electrical`` and ``parasitics``, and the capture arrival spread of the
       block (``make check-spread-block``)
   * - L2
     - The M5 straps end short of the pins on the north edge, and the top row's rail is fed only
       along M1 and M2 from where the straps reach it. The grid probe of record 13's placement
       reads 53 mV there, against 11.2 mV (1.6%).
     - high
     - The core stops four rows short of the north and south edges, and M8 and M9 straps are
       2 um wide at a 6 um pitch.
     - run 16: sign-off ``ir`` (the north rows read 12.1 mV; the limit is still missed in the
       port strip and at the east SRAMs, record 16)

Review of the registered slot FIFO head
---------------------------------------

The slot FIFO's head used to be ``entry[read_pointer]``, read through a 32-entry multiplexer.
It is now a register loaded from ``head_next``, the value that entry will hold after the
cycle's pushes and pop, and each of a bank's four SRAMs gets its own copy of the head slot as
its write address. The same change takes the SRAM write clocks 50 ps early instead of 100 ps,
and it turns the func-mode paths from the partitions' ``scan_in`` ports to ``rck0`` to ``rck3``
into false paths. Cases H1 to H9 were worked against the RTL in the working tree, the
synthesis netlist of run 17 (``build/topflow17/1_synth.v``, the only stage of that run that
was finished) and the routed block of run 16 at FF.

The testbench and the proof of H1 are in ``tests/cases/slot_fifo_head/`` and are run with
``tests/cases/slot_fifo_head/run.sh [CYCLES [SEED]]`` from the repository root (default
200,000 cycles, seed 1, about 3.5 minutes). The testbench runs the new FIFO in lockstep with
the old one (``rdp_slot_fifo_reference.sv``, kept unchanged apart from its name) and a bank
fed from ``head_next`` beside a memory written at the old head. The proof is a k-induction
(``sby``, depth 6, yices) that ``head`` equals ``entry[read_pointer]`` after every edge with
``scan_en`` low, from any state. The script passes only when the design passes both and each
planted fault fails. The planted faults are a ``head_next`` without the push bypass (the first
form of the change), a read target that ignores reset, one that ignores the pop, a bypass from
the wrong lane, and one stuck address copy (which only the simulation can see). Every fault
failed both checks.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Case
     - Failing case or question
     - Severity
     - Outcome
     - Covered by
   * - H1
     - Does ``head`` differ from the old ``entry[read_pointer]`` in any cycle? The directed
       cases were: reset with four pushes in each reset cycle, release with two pushes, pop
       and push behind the head with one entry, a full FIFO and then a 33rd entry over the
       head, a full FIFO with a pop and a push to the popped entry, a blocked flush of 32
       entries with pushes behind it, a pop with the FIFO empty, alone and with a push, and
       a reset in the middle of pushes. Random phases followed, with a core reset every
       1,500 cycles on average.
     - none
     - No difference, X included, in any cycle after an edge with ``scan_en`` low. Count and
       empty match as well, and every bank write lands at the old head's slot in its own
       cycle. Seed 11 ran 2,000,076 cycles (1,301 resets, 116,939 bypassed pushes, 127,461
       pushes past a full FIFO, 21,712 pushes to the popped entry, 4,385 pops with the FIFO
       empty), and seed 13 ran 1,000,076 cycles, both with no mismatch. The proof passes.
     - ``tests/cases/slot_fifo_head/run.sh``
   * - H2
     - With ``scan_en`` high the RTL clock gates pass every edge, so every entry loads its
       lane's value. Two entries are held, and ``scan_en`` is raised for one cycle with no
       push. The old head reads ``0000`` at once, while the new one keeps ``19fb`` for that
       cycle and agrees again from the next.
     - none
     - This is accepted, because the functional mode holds ``scan_en`` at 0 and in the
       netlist ``scan_en`` shifts the chains, the head included. Seed 12 ran 2,000,076
       cycles with 1 to 8 cycle pulses of ``scan_en``. It found no mismatch in the 1,996,888
       cycles after edges with ``scan_en`` low, and 1,685 differences in the 3,188 cycles
       that follow edges with it high. Without that condition the proof fails on a trace
       with ``scan_en`` at 1.
     - ``run.sh``, the run with scan pulses
   * - H3
     - The four address copies of a bank do not survive synthesis. In run 17's netlist the
       ``waddr_in`` pins of all four SRAMs of each bank share seven nets, driven through
       ``INVx1`` cells by six flops named ``g_sram[1].write_address[5:0]`` and by the FIFO's
       own ``head[6]``. That makes 7 flops a bank where 28 were meant. ``(* keep *)`` on the
       variable does not reach the flop cells, so ``opt_merge`` merges the identical flops.
       ``synth -flatten`` of ``rdp_reorder_bank`` alone gives the same 7 flops. With
       ``(* keep *)`` on the ``always_ff`` instead it keeps 28. Nothing in the placement
       stage puts a copy beside its SRAM either.
     - medium
     - Answered by changing the plan, not the RTL. Copies beside each SRAM would add three
       loads to every bit of ``head_next``, the path of H6 that flat timing reads worst, for a
       setup and hold room that one flop per bit already has. On run 19's routed block, flat
       timing reads the ``waddr_in`` pins at +262.6 ps of setup at SS and +27.3 ps of hold at FF
       (``scripts/probe_flat.tcl``), with 7 flops a bank in ``1_synth.v`` (6 copy bits and
       ``head[6]``). The specification's write-clock lead is derived from the partitions' data
       paths (H4), which do not depend on the copies.
     - run 19, flat timing at SS and FF; ``1_synth.v``
   * - H4
     - The 50 ps write-clock lead does not cover the shortest write paths. In run 16 at FF
       (flat, func), the write clocks landed -77.4 to +19.1 ps from the flops' mean of
       286.1 ps against the planned -100 ps, and ``4_1_cts`` delays only pins that land
       early. The shortest paths run from the partitions' ``burst_data`` flops, not from the
       address flops. The worst is ``u_pc1`` ``burst_data[16]`` to bank 1 SRAM 0
       ``wdata_in[16]``, with -1.1 ps of hold slack even with two hold buffers already in
       it (launch clock 246.7 ps, SRAM clock 305.2 ps). 177 of the 1,024 ``wdata_in`` pins
       have less than 50 ps of hold slack and 600 have less than 75 ps. So do 2 of the 16
       ``wen_in`` pins.
     - high
     - Confirmed and answered. Run 17's first placement took the write clocks 50 ps early,
       and repair needed 2,590 hold buffers (record 16: 1,439) and left the top at 52.2%. The
       lead went back to 100 ps, and the specification (Clocking, The core tree) now derives
       it from the partitions' data paths at FF. On the routed run 17 flat func hold at FF
       is +2.7 ps.
     - record 17, flat timing at FF
   * - H5
     - The write enable still passes through ``rdp_pc_control``'s gates from
       ``burst_valid``, ``blocked``, the count and ``head[14]``. In run 16 the shortest
       enable path started at a FIFO entry flop and went through the head multiplexer (six
       gates, 14.8 ps of hold slack at FF with the 100 ps lead). ``head[14]`` is now a flop
       one or two gates from the pin.
     - low
     - Answered by timing, not by a register. Registering the enable would move each bank
       write a cycle later, and with it the 1,024 data bits and the head window's forwarding of
       the write, which the plan's cycle of a FULL slot relies on. On run 19's routed block,
       flat timing reads the ``wen_in`` pins at +181.3 ps of setup at SS and +85.0 ps of hold at
       FF (``scripts/probe_flat.tcl``), so the gates ahead of the pin cost no margin.
     - run 19, flat timing at SS and FF
   * - H6
     - Does the path into the head register and the copies meet setup? ``head_next``
       depends on ``pop``, so it starts at ``burst_valid`` (valid 250 ps after the clock).
       It then passes the pop gate, the ``read_target`` add, the 32-entry multiplexer and
       the bypass before the wire to copies across the band.
     - question
     - Confirmed. Sign-off, through the partition's Liberty view, read these paths at
       +1.7 ps on the routed run 17, but flat timing read -6.9 ps on five endpoints from
       ``burst_valid`` through the pop and the select into ``head`` at SS. The view was up to
       29 ps optimistic on them. Run 18's ECO speeds every path from a partition to 32 ps in
       the view, and flat timing passes at SS and FF. Closed for this layout; the RTL path is
       unchanged.
     - records 17 and 18, flat timing at SS
   * - H7
     - Does the func-mode false path from ``scan_in[31:0]`` to the word clocks hide a real
       path? In run 16's netlists each of these ports passes one buffer at the top and one
       or two in the partition, and then reaches only the SI pin of its chain's first flop.
       Five of each partition's eight chains start on rck registers. With ``scan_en`` at 0
       the SI pin is never selected. In shift the same paths keep their 4,000 ps budgets at
       ``scan_clk``.
     - none
     - No hidden path was found. The exception retires record 16's failing row "func-mode
       scan inputs -252.8 ps (24)" at SS, which carries no data in func.
     - ``signoff`` timing in mode ``shift``
   * - H8
     - Can an X after reset reach a control output? ``head`` and the address copies hold X
       until the first push, as the old head did. ``wen_in`` stays 0 because the
       pseudo-channel is blocked after reset and the FIFO is empty.
     - none
     - ``check_four_state.py`` on the changed RTL gives ``FOUR-STATE PASS``.
     - ``make check-four-state``
   * - H9
     - Do the Murphi models need rerunning? They would if the change moved the cycle in
       which a slot becomes FULL or changed how the head window forwards a burst write.
     - none
     - No. The head, the marks taken from it and the SRAM write address are the same in
       every cycle (H1). ``make model`` was not run in this review.
     - H1

Review of the tag-error count
-----------------------------

A clean build of release 1.0 missed setup at SS by 0.65 ps on one path, from the tag pipeline's
input index through the slot and position compares and the sum of the four lanes' errors into
the count register. The sum is now formed from the decision registers, which hold the same
per-lane terms one register later, and feeds the counter's adder directly. The case below was
worked against the RTL of that change with ``tests/cases/tag_error_count/run.sh`` from the
repository root (default 200,000 cycles, seed 1, about 6 minutes). It runs the new pipeline in
lockstep with the one from before the change (``rdp_tag_pipeline_reference.sv``, kept unchanged
apart from its name) and proves every output equal by k-induction (``sby``, depth 6, yices).
The script passes only when the design passes both and each of five planted faults fails both.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Case
     - Failing case or question
     - Severity
     - Outcome
     - Evidence
   * - H10
     - Does ``CNT_TAG_ERRORS`` move at another edge, or show X or a stale count around a core
       reset, now that the count is summed from the decision registers instead of registered
       from the lookup? ``decide_valid`` is cleared at the reset edge that cleared the old
       count register.
     - none
     - No difference. Every output of the tag pipeline matches the old one in every cycle from
       the first reset edge on, reset cycles and X in the registers without reset included.
       The count equals the busy and position events of its own cycle, so the counter and
       ``IRQ_STATUS`` move at the same edge, the second after the edge that takes the tag into
       the input registers. Seed 1 ran 200,009 cycles (511 core resets, 241 of them one cycle
       long, 45,328 busy and 164,610 position errors, 15,765 cycles with four errors) with no
       mismatch, and the proof passes. The five planted faults (a cycle late, a cycle early,
       busy errors of blocked pseudo-channels counted, idle lanes counted, a valid copy without
       reset) each fail both. The top's testbench passes on the changed RTL (``signoff run
       --only lock,design,bench``, 19 of 19 items).
     - ``tests/cases/tag_error_count/run.sh``

Review of ECO 1
---------------

ECO 1 adds ``IRQ_STATUS`` bit 8, ``counter_saturated``, as a change on the routed top of release
1.2 (specification, ECO 1: counter saturation interrupt). Its plan was reviewed from the
requirements and the plan alone, which gave E1 to E4. The RTL patch was then reviewed by working
cases through it in simulation and by proof, which gave E5 and E6. E7 was found in the
first pass's layout, by reading its worst setup path back to the net it came from. The function held in every
case that was worked: saturation by one event and by a ``CNT_TAG_ERRORS`` step of 1 to 4 from
every count 0xFFF8 to 0xFFFE, a counter write or a W1C write meeting an event, a counter held at
0xFFFF, reset of the gated ``IRQ_ENABLE`` register, read-back (``INFO`` reads 0x00000204 and no
settings register drives bit 8 or 9 below address 0x100) and ``irq`` at t + 2. The detector was
proved equal to "the count is 0xFFFF now and was not one cycle earlier" for any increment from
0 to 7 and any clear (k-induction with yices), and three planted faults each failed the proof.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new flop stitched into the chain nearest by place takes a hop from another clock
       branch, 50 to 90 ps apart in this tree, and the routed Vt stages cannot slow a direct
       QN to SI hop, so shift hold at FF fails. "Nearest" can also fall behind a synchronizer's
       first stage.
     - high
     - Each new flop hangs on a clock net of its neighbours and goes between two flops of that
       net whose hop is direct, never behind a synchronizer's first stage, and a new hop under
       12 ps of hold at FF in shift gets a hold buffer before the route
       (``flow/rdp_top_eco1/e1_1_patch.tcl``). Since the route moves every wire (E3), the
       route stage also gives each register input under 12 ps of hold at FF on the global
       route a delay cell before the detailed route (at most 50, worst first), where setup
       at SS spares 60 ps (``flow/rdp_top_eco1/e1_2_full_route.tcl``). The scan-in hops
       are timed in shift on the same global route, and each under 16 ps gets one too (at
       most 8; ``e1_2_shift_hold.tcl``). The global route misjudged the routed hold of the
       ``scan_in[40]`` hop by more than 15 ps (record 25), so the last stage (``e1_3``) also
       swaps a hop's launching register, or else its capturing one, to RVT where no logic
       cell can be slowed. The swap is checked at its inputs in both modes at FF and in
       shift at SS, and for setup at SS. Record 27: six launching registers and one
       capturing register swapped, hold in func at FF +7.03 ps.
     - shift hold at FF and SS and the crossings check in the ECO's sign-off, and scan shift
       through every chain of the ECO database (record 24: hold +4.0 ps, goal missed;
       record 25: hold +5.42 ps, goal met, SCAN-SHIFT PASS; record 27 the same)
   * - E2
     - Copying the changed registers' fan-in cones duplicates shared logic, and a detector on
       the counters' next value copies 17 adders, against about 47 um2 left under the top's
       52% utilization.
     - medium
     - The detector works from the registered count and its increment. The patch's inputs are
       found among the release's nets by their function (``scripts/eco1_plan.py``) and only
       the logic between them is added, mapped for delay: 180 gates and 2 registers, 17.3 um2
       at synthesis (records 24 and 25).
     - the planner's proofs and comparison against the patched RTL's netlist, sign-off's
       equiv and rtl checks, the ECO's area goal and the top utilization check on the ECO
       database (record 25: 7,869.09 um2 against 7,870, 51.8% against 52%)
   * - E3
     - The incremental route of touched nets on a routed database crashed the router early in
       the project, and its recovery has moved slack by up to 7 ps elsewhere.
     - medium
     - The route step was tried on the release database first. It stopped there too, each
       time on a pin of an untouched net without an access point (DRT-1231), three times on
       three pins. The stage therefore routes every net again (``e1_2_full_route.tcl``; the
       incremental try stays in ``e1_2_route.tcl``, run with ``ECO1_ROUTE=incremental``), with
       the hold margin of E1 given before the detailed route. The routed timing, hold and
       slew stages of the release then run on the result.
     - the trial route on release 1.2's database and the ECO's sign-off with the release's
       margins as goals (record 23 for the trial; record 24's sign-off ended with the hold goal
       open, record 25's passes every goal)
   * - E4
     - Every top scan flop has only a QN output, so an inserted flop lengthens its chain by
       one and inverts every bit shifted through it after it.
     - low
     - The integration notes state each changed chain's length and polarity.
     - scan shift through every chain of the ECO database (records 24 and 25: SCAN-SHIFT PASS, chain 38 at 717 flops)
   * - E5
     - The release's testbench run on the ECO's RTL fails the cfg and ecc runs: it expects
       ``INFO`` version 0x01, ``IRQ_ENABLE`` eight bits wide and no bit 8 after the counters
       saturate.
     - high
     - The ECO's bench patch ``eco/eco1_bench.patch`` checks version 0x02, bit 8 and its
       meetings, and the release's bench stays as it is for release 1.2.
     - ``test=cfg`` of the ECO's bench, and ``tests/cases/eco1/run.sh`` (five bad inputs)
   * - E6
     - A driver written for release 1.2 writes all ones to ``IRQ_ENABLE`` and clears
       ``IRQ_STATUS`` with the eight bits it knows (0xFF). After a counter saturates, bit 8
       stays set and enabled, so ``irq`` stays high.
     - low
     - The interface and integration notes say that bits a version does not name must be
       written 0, and that a driver reads the ``INFO`` version before enabling bit 8.
     - document only
   * - E7
     - The planner of the first pass (record 23) took the patch's reset from net ``_24022_``,
       which equals the reset in every random vector but is also cleared when both tag lanes
       of every pseudo-channel arrive at once with all ``tag*_pc`` bits set (a condition that
       random vectors reach about once in 30,000). With it, ``IRQ_ENABLE`` bit 8 is cleared
       and ``irq`` held low in that cycle; it also put the partitions' tag inputs on the
       ECO's worst setup path. Random simulation of 13,759 points did not see it.
     - high
     - A net found by simulation is only a candidate. The planner takes it once Yosys's SAT
       solver proves it equal to its function for every input (an increment under the
       conditions at which it is read, and reading no address, access or counter register),
       and it proves the next state of every register that the patch drives or adds equal to
       the synthesized patched RTL's (``scripts/eco1_plan.py``, ``scripts/eco_netlist.py``).
     - ``tests/cases/eco1_plan/run.sh``: the reset forced to ``_24022_`` fails the proof of
       ``irq_status[8]``'s next state while the random comparison passes (record 24)
