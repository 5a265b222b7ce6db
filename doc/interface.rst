WHIPCORD-RDP interface
======================

``rdp_top`` connects to the PHY on its south edge and to the memory controller and the fabric on
its north edge. Each of the four pseudo-channels brings one 336-bit word per cycle of its own
forwarded clock ``rckK``. The controller names a reorder slot and a request position for each
read on a tag port, and reads the data back in request order on a read port. A register port
carries the lane settings, the status and the counters. How the block works inside is in the
specification, and where the pins are, with the port budgets, in the integration notes.

Two versions of the block are specified here. Release 1.2 reads version 0x01 in ``INFO``. The
ECO 1 block reads version 0x02 and adds one interrupt, ``counter_saturated``, which is raised
when an event counter saturates. The ECO 1 block is the one to integrate once it is signed off; until then it is release 1.2 (see the integration notes). Its ports, partitions
and every other register behave as in release 1.2, and a statement that holds for one version
only names that version.

Ports of rdp_top
----------------

``K`` runs from 0 to 3, ``P`` from 0 to 1, and ``L``, the lane of a two-lane port, from 0 to 1.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``rckK``
     - in
     - 1
     -
     - forwarded word clock of pseudo-channel ``K``, 1.0 GHz
   * - ``rckK_rst_n``
     - in
     - 1
     -
     - reset of partition ``K``'s rck side, active low, asserted asynchronously
   * - ``phyK_data``
     - in
     - 336
     - ``rckK``
     - PHY word, bit ``8*l + u`` is UI ``u`` of physical lane ``l``
   * - ``phyK_valid``
     - in
     - 1
     - ``rckK``
     - the word carries a burst on its slip-0 lanes
   * - ``tagP_valid``
     - in
     - 2
     - core
     - one bit per tag lane
   * - ``tagP_pc``
     - in
     - 4
     - core
     - pseudo-channel of lane ``L`` in ``[2L+1:2L]``
   * - ``tagP_slot``
     - in
     - 14
     - core
     - slot of lane ``L`` in ``[7L+6:7L]``
   * - ``tagP_pos``
     - in
     - 12
     - core
     - request position of lane ``L`` in ``[6L+5:6L]``
   * - ``tagP_ready``
     - out
     - 1
     - core
     - registered, the port accepts tags on both lanes
   * - ``rdP_valid``
     - out
     - 2
     - core
     - one bit per lane, lane 0 is the older
   * - ``rdP_data``
     - out
     - 512
     - core
     - slot data of lane ``L`` in ``[256L+255:256L]``
   * - ``rdP_id``
     - out
     - 18
     - core
     - ``{pc[1:0], slot[6:0]}`` of lane ``L`` in ``[9L+8:9L]``
   * - ``rdP_poison``
     - out
     - 2
     - core
     - the lane's data must not be used
   * - ``rdP_ready``
     - in
     - 1
     - core
     - the controller accepts the beat on the port
   * - ``cfg_req``
     - in
     - 1
     - none
     - register request, four-phase handshake
   * - ``cfg_write``
     - in
     - 1
     - none
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 10
     - none
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - none
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - core
     - registered acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - core
     - read data, valid while ``cfg_ack`` is high
   * - ``irq``
     - out
     - 1
     - core
     - registered, OR of the enabled status bits
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, mode ``shift`` only
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in test, selects ``scan_clk`` for every register
   * - ``scan_en``
     - in
     - 1
     -
     - 1 while shifting, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 44
     - ``scan_clk``
     - chain inputs, ``[8K+7:8K]`` partition ``K``, ``[43:32]`` the top
   * - ``scan_out``
     - out
     - 44
     - ``scan_clk``
     - chain outputs, same split

Slot data bit ``32*u + j`` is DQ lane ``j`` of beat ``u`` of the burst, after DBI decode and
correction.

Port timing
~~~~~~~~~~~

The PHY word is timed from the ``rckK`` edge at the pin and every core-clock port from the mean
arrival of ``core_clk`` at the block's registers. The budgets of every port and mode are in the
integration notes, section "Port budgets". The register port has no clock, and its inputs and
outputs are bounded by a maximum delay of one core period.

Ports of rdp_pc
---------------

The partition's south edge faces the PHY and its north edge the SRAM band.
``SLIP_WIDTH`` is ``$clog2(DESKEW_UI)``, 2 at the default window of 4.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rck``
     - in
     - 1
     -
     - forwarded word clock (south)
   * - ``rck_rst_n``
     - in
     - 1
     -
     - rck side reset, active low (south)
   * - ``phy_data``
     - in
     - 336
     - ``rck``
     - PHY word (south)
   * - ``phy_valid``
     - in
     - 1
     - ``rck``
     - the word carries a burst (south)
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, and ``scan_clk`` in test mode
   * - ``core_rst_n``
     - in
     - 1
     -
     - core side reset, active low
   * - ``burst_valid``
     - out
     - 1
     - core
     - a beat is shown this cycle
   * - ``burst_lost``
     - out
     - 1
     - core
     - with ``burst_valid``, the beat retires one slot and carries no data
   * - ``burst_poison``
     - out
     - 1
     - core
     - with a data beat, the burst is poisoned
   * - ``burst_data``
     - out
     - 256
     - core
     - decoded burst, bit ``32*u + j`` is DQ lane ``j`` of beat ``u``
   * - ``cfg_slip``
     - in
     - 42 x ``SLIP_WIDTH``
     - core
     - slip of physical lane ``l`` in ``[SLIP_WIDTH*l +: SLIP_WIDTH]``
   * - ``cfg_repair_en``
     - in
     - 1
     - core
     - repair enabled
   * - ``cfg_repair_lane``
     - in
     - 6
     - core
     - repaired lane ``r``
   * - ``cfg_dbi_en``
     - in
     - 1
     - core
     - DBI decode enabled
   * - ``cfg_update``
     - in
     - 1
     - core
     - one-cycle pulse, a settings register of this partition was written
   * - ``stat_live``
     - out
     - 1
     - core
     - rck side out of reset and settings loaded
   * - ``stat_parity``
     - out
     - 1
     - core
     - with a data beat, a beat of the burst failed parity
   * - ``stat_corrected``
     - out
     - 1
     - core
     - with a data beat, at least one code was corrected
   * - ``stat_uncorrectable``
     - out
     - 1
     - core
     - with a data beat, at least one code was uncorrectable
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``rck``, ``core_clk``
     - eight chains, 0 to 5 on the rck tree and 6 and 7 on ``core_clk`` in mode ``func``

Every ``burst_*`` and ``stat_*`` output comes from a register and is valid about 250 ps after
the mean clock arrival at the partition. When ``burst_valid`` is 0, ``burst_lost``,
``burst_poison`` and ``stat_*`` are 0 and ``burst_data`` holds the last data beat, because its
register is clocked for data beats only. At the edge at which a reset clears C0 to C2,
``burst_data`` may load the beat that was cleared. The partition has no ready input, and the top
takes every beat in the cycle in which it is shown. A lost beat has ``burst_poison`` at 1,
``stat_*`` at 0 and ``burst_data`` unchanged. The ``cfg_*`` inputs may change at any time, since
the partition keeps its own held copy for the transfer.

PHY read word
-------------

The PHY launches a word and its valid bit on the rise of ``rckK`` and the partition captures
them on the next rise. A word is one burst position on every lane. ``phyK_valid`` is high with
the word in which the lanes with slip 0 carry a burst. Every other lane may carry its part of
the burst up to ``DESKEW_UI - 1`` UI earlier, and its slip setting holds it back. Bursts may come
in every cycle. ::

    rckK rise      e0          e1          e2          e3
    phyK_data      | word w-1  | word w    | word w+1  |
    phyK_valid     | 0         | 1         | 1         |
    captured                   w-1 at e1   w at e2     w+1 at e3

Here bursts sit in words ``w`` and ``w+1``. A lane with slip 3 carries the first three bits of
the burst of word ``w`` in UI 5 to 7 of word ``w-1``. The partition drops every word while its
rck side or the core side is in reset, and until its settings have been loaded after the reset.

Tag port
--------

A tag lane transfers at a rising edge of ``core_clk`` at which its ``tagP_valid`` bit and
``tagP_ready`` are both 1. This edge is the tag handshake. While ``tagP_ready`` is 0 nothing is
sampled, and the controller may change or withdraw its tags. Either lane may be valid alone.
Tags of one cycle are taken in the order port 0 lane 0, port 0 lane 1, port 1 lane 0, port 1
lane 1, which is called lane order below. ::

    cycle              0     1     2     3     4     5
    tag0_ready         1     1     0     0     1     1
    tag0_valid[0]      1     1     1     1     1     0
    tag0_slot[6:0]     A     B     C     C     C     .
    handshake          A     B     .     .     C     .

A tag passes three stages. With its handshake at the edge that ends cycle ``t``, cycle ``t + 1``
is its lookup cycle, in which the busy bitmap, the valid bits of its port's order queue and the
blocked flag of its pseudo-channel are read as they stand at the start of the cycle. The lookup
also sees the decisions of the tags one cycle ahead, which are written at the end of the same
cycle, and the earlier lanes of its own handshake. The decision is registered at the end of
``t + 1``, and the write-slot FIFO entry, busy bit and order-queue entry are written at the end
of ``t + 2``. A beat that arrives in cycle ``t + 3`` or later finds the entry. Busy and position
errors are counted and set their ``IRQ_STATUS`` bits at the end of ``t + 2``.

``tagP_ready`` is a register, and both ports show the same value. It is 1 in cycle ``c + 1``
exactly when, for every pseudo-channel, the entries of its write-slot FIFO after the edge that
ends cycle ``c``, plus every tag for it that is still in the lookup or decision stage after that
edge (accepted at the end of ``c`` or ``c - 1``), leave room for four more entries of the 32. A
tag in those stages counts whether or not it will take an entry (a tag for a blocked
pseudo-channel takes none), and a discard entry counts like a normal one. Four is the most that one
cycle can bring to one pseudo-channel, so a tag accepted while ``tagP_ready`` is high always finds
room. The order queues are not part of the test, since rule 3 below keeps each port within its
64 positions.

Read port
---------

A beat of port ``P`` carries one or two slots. Lane 0 holds the older slot, and lane 1 is valid
only together with lane 0 and holds the next position, so ``rdP_valid`` is never ``10``. A beat
transfers at a rising edge at which ``rdP_valid[0]`` and ``rdP_ready`` are both 1. Until then the
beat stays on the port unchanged. ``rdP_ready`` may change in any cycle. ::

    cycle              0     1     2     3     4     5
    rd0_ready          1     1     0     0     1     1
    rd0_valid          00    11    01    01    01    00
    rd0_id lane 0      .     a     c     c     c     .
    rd0_id lane 1      .     b     .     .     .     .
    transfer           .     a,b   .     .     c     .

In this example the beat ``a,b`` is accepted at the end of cycle 1. Beat ``c`` waits on the port
while ready is low and is accepted at the end of cycle 4. The block returns every position of a
port exactly once and in position order, each with the ``{pc, slot}`` of its tag.
``rdP_poison`` is 1 when the burst was poisoned, when it was lost or dropped, or when the tag was
an error, and 0 on a lane whose ``rdP_valid`` bit is 0. The data of a poisoned lane is the
decoded burst if one was written, and otherwise whatever the slot last held. ``rdP_data`` and
``rdP_id`` are defined only on valid lanes.

A slot written by a beat in cycle ``t`` can be picked in cycle ``t + 1``. A pick in cycle ``t``
reads the SRAM at the end of ``t``, loads the port register at the end of ``t + 1`` if the port
is free, and shows ``rdP_valid`` in ``t + 2``. A port picks only while the beats it holds (port
register and two skid entries) plus the beat picked in the previous cycle are at most 2, so a
pick always has a place to land. With ``rdP_ready`` held at 1 a port can return a beat in every
cycle.

Register port
-------------

The register port is a four-phase handshake with no clock at the port. The requester sets
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and then raises ``cfg_req``. It holds all three
stable until it sees ``cfg_ack`` high. The block samples ``cfg_req`` through a two-flop
synchronizer, performs the access in one core cycle and raises ``cfg_ack`` from a register, with
``cfg_rdata`` valid for a read. The requester then drops ``cfg_req``, and the block drops
``cfg_ack`` once it has seen ``cfg_req`` low. The next request starts only after ``cfg_ack`` is
low. ::

    cfg_req     ____/------------------\______________/----
    cfg_addr    ====X===== held =======X==================X==
    cfg_ack     _______________/-----------------\__________
    cfg_rdata   ---------------<  valid  >------------------

Counted in ``core_clk`` edges from the rise of ``cfg_req``, the request is seen after the second
edge, the address and data are captured at the third, the access is made in the cycle after it,
and ``cfg_ack`` rises with ``cfg_rdata`` at the fourth edge. Each step comes one edge later when
the rise falls in the synchronizer's sampling window. ``cfg_ack`` falls at the third edge after
``cfg_req`` falls. A read returns each register as it stood at the start of the access cycle. A
write takes effect at the edge at which ``cfg_ack`` rises, so a read that follows sees it.
``cfg_rdata`` is 0 during a write's acknowledge. While ``core_rst_n`` is asserted, ``cfg_ack``
stays low, and a request that is still held when the reset ends is served after it as a new
access.

Register map
------------

Addresses are word addresses on ``cfg_addr``. Unknown addresses read 0, and writes to them are
ignored. Bits that a table does not name read 0. ``p`` is the pseudo-channel, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 16 26 12 10 36

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``INFO``
     - RO
     - see fields
     - ``[4:0]`` ``DESKEW_UI``, ``[15:8]`` version. At the block's window of 4 the ECO 1 block
       (version 0x02) reads 0x00000204 and release 1.2 (version 0x01) reads 0x00000104
   * - 0x001
     - ``IRQ_STATUS``
     - W1C
     - 0
     - event bits ``[8:0]``, below (``[7:0]`` in release 1.2)
   * - 0x002
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit, ``[8:0]`` (``[7:0]`` in release 1.2)
   * - 0x003
     - ``PC_STATUS``
     - RO
     - 0x0F
     - ``[3:0]`` blocked, ``[7:4]`` live (``stat_live``), one bit per pseudo-channel
   * - 0x004
     - ``PC_RESUME``
     - WO
     - 0
     - ``[3:0]`` write 1 to resume a blocked pseudo-channel, reads 0
   * - 0x005
     - ``PC_EVENT``
     - W1C
     - 0
     - ``[3:0]`` block event of a pseudo-channel, one bit per pseudo-channel
   * - 0x010 + 4p
     - ``CNT_PARITY_p``
     - clear on write
     - 0
     - ``[15:0]`` bursts from ``p`` with a parity failure
   * - 0x011 + 4p
     - ``CNT_CORRECTED_p``
     - clear on write
     - 0
     - ``[15:0]`` bursts from ``p`` with at least one corrected code
   * - 0x012 + 4p
     - ``CNT_UNCORRECTABLE_p``
     - clear on write
     - 0
     - ``[15:0]`` bursts from ``p`` with at least one uncorrectable code
   * - 0x013 + 4p
     - ``CNT_DROPPED_p``
     - clear on write
     - 0
     - ``[15:0]`` beats from ``p`` that arrive while ``p`` is blocked or find its write-slot
       FIFO empty, and every lost beat, each beat counted once
   * - 0x020
     - ``CNT_TAG_ERRORS``
     - clear on write
     - 0
     - ``[15:0]`` busy and position errors of both ports
   * - 0x100 + 16p + n
     - ``SLIP_p_n``, n = 0 to 5
     - RW
     - 0
     - slip of physical lane ``8n + i`` in ``[4i+3:4i]``
   * - 0x106 + 16p
     - ``LANE_CTRL_p``
     - RW
     - 0
     - ``[0]`` dbi_en, ``[8]`` repair_en, ``[21:16]`` repair_lane
   * - 0x107 + 16p to 0x10F + 16p
     - none
     -
     -
     - read 0, writes ignored and no ``cfg_update``

Every counter is 16 bits wide and saturates at 0xFFFF. A write of any value clears it.
``CNT_TAG_ERRORS`` can count up to four errors in one cycle. The parity and ECC counters count
every data beat with the flag set, whether the top keeps the burst or drops it, and a lost beat
carries no flag. A data beat popped by a discard entry is dropped without a count in
``CNT_DROPPED_p``, since its tag was already counted as an error.

Only the low ``SLIP_WIDTH`` bits of each slip field are stored, and the other bits of the field
read 0. ``SLIP_p_5`` holds only lanes 40 and 41, and its bits ``[31:8]`` read 0. Every write to
``SLIP_p_n`` or ``LANE_CTRL_p`` pulses ``cfg_update`` to partition ``p``, even if the value is
unchanged.

.. list-table:: ``IRQ_STATUS`` and ``IRQ_ENABLE`` bits
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Name
     - Set by
   * - 0
     - ``tag_busy``
     - a tag for a slot that is busy or named by an earlier lane of the same handshake
       (whatever that lane's own outcome), when the tag is no position error and its
       pseudo-channel is not blocked
   * - 1
     - ``tag_position``
     - a tag for a position that is already valid in its port's order queue, or named by an
       earlier lane of the same port in the same handshake, blocked or not
   * - 2
     - ``burst_no_tag``
     - a beat that found its write-slot FIFO empty while its pseudo-channel was not blocked
   * - 3
     - ``burst_lost``
     - a lost beat while its pseudo-channel was not blocked, also one that pops a discard entry
       or finds the FIFO empty (lost beats while blocked are only counted)
   * - 4
     - ``pc_blocked``
     - a block event of any pseudo-channel, on the same cycles as ``PC_EVENT``
   * - 5
     - ``parity``
     - a data beat with ``stat_parity``, kept or dropped
   * - 6
     - ``uncorrectable``
     - a data beat with ``stat_uncorrectable``, kept or dropped
   * - 7
     - ``corrected``
     - a data beat with ``stat_corrected``, kept or dropped
   * - 8
     - ``counter_saturated``
     - ECO 1 block only: a counter that moves to 0xFFFF from a lower value (see `Counter
       saturation`_). In release 1.2 bit 8 reads 0 in both registers and writes to it are
       ignored

A beat's events are counted and set their bits at the end of the cycle in which the beat is
shown on ``burst_valid``, and a tag's errors at the end of its decision cycle.
``counter_saturated`` is set at the same edge as the count that takes its counter to 0xFFFF.
``irq`` is a register. It is 1 in the cycle after any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, so an enabled event in cycle ``t`` raises ``irq`` in ``t + 2``. This holds for
bit 8 as for bits 0 to 7. For example, in the ECO 1 block with ``CNT_DROPPED_1`` at 0xFFFE and
only bit 8 enabled, a beat shown by blocked pseudo-channel 1 in cycle ``t`` is dropped and
counted. At the end of ``t`` the counter becomes 0xFFFF and bit 8 is set, so a read in ``t + 1``
sees both, and ``irq`` is 1 from ``t + 2``.

A block event of pseudo-channel ``p`` sets bit ``p`` of ``PC_EVENT``. It is either a blocked flag
going from 0 to 1 (after a beat with no tag or a fall of ``stat_live``) or a fall of ``stat_live``
of ``p`` while ``p`` is already blocked. A core reset blocks every pseudo-channel but is not an
event. Each event also cancels a pending resume of ``p``.

Counter saturation
~~~~~~~~~~~~~~~~~~

This applies to the ECO 1 block. Bit 8 of ``IRQ_STATUS``, ``counter_saturated``, is set at the
end of every cycle in which one of the 17 counters (``CNT_PARITY_p``, ``CNT_CORRECTED_p``,
``CNT_UNCORRECTABLE_p`` and ``CNT_DROPPED_p`` for each ``p``, and ``CNT_TAG_ERRORS``) moves to
0xFFFF from a lower value. The bit does not say which counter it was, so software clears the
bit and then reads the counters and clears the ones at 0xFFFF. Clearing the bit first means that
a counter which saturates while the others are being read sets it again.

A driver must write 0 to every bit that its version of the block does not name, and should read
the ``INFO`` version before it enables bit 8. A driver written for release 1.2 that writes all
ones to ``IRQ_ENABLE`` and clears ``IRQ_STATUS`` with 0xFF would enable bit 8 without ever
clearing it, and after the first saturation ``irq`` would stay high.

A pseudo-channel counter counts at most one event a cycle. It sets the bit when it holds 0xFFFE
and counts an event in a cycle in which it is not written. ``CNT_TAG_ERRORS`` counts up to four
errors a cycle and can step past 0xFFFF. It stops at 0xFFFF, and a step past counts as reaching
it.

.. list-table:: ``CNT_TAG_ERRORS`` near saturation
   :header-rows: 1

   * - Count at the start of the cycle
     - In the cycle
     - Count after it
     - Bit 8 set
   * - 0xFFFA
     - four errors
     - 0xFFFE
     - no
   * - 0xFFFB
     - four errors
     - 0xFFFF
     - yes
   * - 0xFFFD
     - three errors
     - 0xFFFF
     - yes
   * - 0xFFFE
     - one error
     - 0xFFFF
     - yes
   * - 0xFFFF
     - four errors
     - 0xFFFF
     - no
   * - 0xFFFE
     - four errors and a write to ``CNT_TAG_ERRORS``
     - 0x0004
     - no

A counter that stays at 0xFFFF sets the bit only once, so it can set it again only after it has
been cleared and has counted back up. How a saturation meets a counter write, a W1C write or a
reset is listed under `Events that meet in one cycle`_ and `Resets`_. In release 1.2 the counters
saturate in the same way and nothing is reported.

Rules for the memory controller
-------------------------------

The block keeps tags and bursts paired only if the controller keeps these rules.

#. It issues a read command to the DRAM only after the read's tag handshake has completed.
#. It sends the tags of each pseudo-channel in the order in which it issues their reads to the
   DRAM. Tags of one cycle count in lane order.
#. It numbers the requests of each port 0, 1, 2 and so on modulo 64, in the order in which they
   must return, starting at 0 after a core reset. It reuses a position only after the read port
   has accepted that position's return, so each port has at most 64 requests outstanding.
#. It names a slot in a tag only when the slot is free, that is when it has not been used since
   the core reset or its last return has been accepted on the read port.
#. The tag lead, from the tag handshake to the burst's beat on ``burst_valid`` of its
   partition, stays below 28 ns. A word needs about 9 ns from its launch by the PHY to the top,
   so this is a lead of about 19 ns from the tag handshake to the launch of the burst's word at
   the PHY pins.
#. It changes the settings of a pseudo-channel only while that pseudo-channel has no read
   outstanding, and lets the word of its next read leave the PHY no sooner than 20 ns after
   ``cfg_ack`` of the last settings write.
#. It never has more reads outstanding to one pseudo-channel than the pseudo-channel's bank has
   slots, which is 128. This is met by rule 3, since the two ports together hold at most
   2 x 64 = 128 requests. Without it, tags sent out of position order can fill a bank while an
   earlier position waits for a slot, and both ports stop for good.
#. It answers every block event (bit ``p`` of ``PC_EVENT``) as below, with a drain and a new
   resume whenever ``PC_STATUS`` shows ``p`` blocked.
#. From seeing a block event of pseudo-channel ``p`` until it sees ``p`` clear in
   ``PC_STATUS``, it sends no tag for ``p``.
#. From seeing ``p`` blocked in ``PC_STATUS``, it never issues a read to ``p`` that it had not
   issued before. The positions of those reads return poisoned, because their write-slot FIFO
   entries are flushed or were never written.

Resuming a pseudo-channel
~~~~~~~~~~~~~~~~~~~~~~~~~

A pseudo-channel is blocked after a core reset, while its partition is not live, and after a
beat that found no tag. ``PC_STATUS`` shows the flags, and ``PC_EVENT`` keeps every block event.
When bit ``p`` of ``PC_EVENT`` is set, the controller:

#. writes 1 to bit ``p`` of ``PC_EVENT`` to clear it, and stops tags for ``p``
#. reads ``PC_STATUS``, and if ``p`` is clear there, sends tags for ``p`` again and stops here
#. drops every read to ``p`` that it has not yet issued
#. waits until every read it issued to ``p`` has delivered its word at the PHY pins
#. writes any settings of ``p`` that it needs (after a core reset they are 0)
#. writes 1 to bit ``p`` of ``PC_RESUME``
#. reads ``PC_STATUS`` and ``PC_EVENT`` until either bit ``p`` of blocked is 0, and then sends
   tags for ``p`` again, or bit ``p`` of ``PC_EVENT`` is set, and then starts again at step 1

A pseudo-channel that is clear in step 2 has been resumed since the event, because an event
leaves the pseudo-channel blocked and cancels any earlier resume. The event was then answered by
that resume, and dropping reads at that point would be wrong, because their tags hold live
write-slot FIFO entries.

The flag clears at the end of cycle ``r + 33`` at the earliest, where ``r`` is the access cycle
of the last resume write before the clearing cycle, once ``stat_live`` of ``p`` is 1, its
write-slot FIFO is empty and ``p`` has shown no beat in the last 33 cycles, the clearing cycle
included. Settings written before the resume are in force by then. A new event before the clear
cancels the resume, so the flag stays set until the next resume. A resume write for a
pseudo-channel that is not blocked is ignored. Every position that was outstanding on ``p``
returns, poisoned where its burst was lost or its read was dropped, so position numbering carries
on as before.

The event bit must be cleared before the drain, not after the resume. A clear written after the
resume could remove an event that arrived in between, and the controller would then wait for a
clear that never comes.

After a core reset every pseudo-channel is blocked, every slot is free, ``PC_EVENT`` is 0 and
both ports start at position 0. The controller takes each pseudo-channel through steps 3 to 7
before it sends tags for it, so the reads it issued before the reset also drain. Tags it sends
before that return poisoned.

Events that meet in one cycle
-----------------------------

"Cycle" is a ``core_clk`` cycle at the top. A flag or state is read as it stands at the start
of the cycle and written at its end. A tag is looked up in the cycle after its handshake, its
lookup cycle, and its entries are written at the end of the cycle after that (see `Tag port`_).
The requests that can meet on one slot, position, FIFO, bank, flag or register are listed
below with their outcome, and where the order between them is free, the table says so.

Tags
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - two tag lanes, of one port or of both, name one slot in one handshake
     - the earlier lane in lane order is decided as usual. The later lane sees the slot busy,
       also when the earlier lane is a position error and takes no slot, which then stays free.
       If its pseudo-channel is not blocked, the later lane is a busy error (discard entry in the
       write-slot FIFO, its position returns poisoned with its own id, counted). If it is
       blocked, the later lane's entry is full and poisoned, does not own the slot and is not
       counted
   * - two lanes of one port name one position in one handshake
     - the earlier lane is entered, and the later is a position error (discard entry if its
       pseudo-channel is not blocked, counted). The position returns once, with the earlier
       tag's id
   * - lanes of the two ports name the same position number
     - no interaction, the ports have separate queues
   * - tags one cycle apart name one slot or one position
     - the later tag sees the earlier one's decision, so the outcome is as if they came in
       separate cycles
   * - a tag's lookup cycle is the cycle in which its slot is picked, or the cycle after
     - the tag sees the slot busy and is a busy error. A slot picked in cycle ``t`` is free for
       tags whose lookup cycle is ``t + 2`` or later, that is whose handshake is at the end of
       cycle ``t + 1`` or later. Rule 4 keeps the controller well clear of this
   * - a tag's lookup cycle is the cycle in which its position is picked
     - the tag sees the position valid and is a position error. A position picked in cycle
       ``t`` is free for tags whose lookup cycle is ``t + 1`` or later. Rule 3 keeps the
       controller well clear of this
   * - a tag for a blocked pseudo-channel names a position that is already valid
     - a position error, counted, with no other effect
   * - several tags for one pseudo-channel in one handshake
     - they enter its write-slot FIFO in lane order, which is also the order in which their
       bursts must arrive

Write-slot FIFOs and beats
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - a beat from ``p`` finds write-slot FIFO ``p`` empty in the cycle at whose end a tag's
       entry is written
     - the beat is dropped, counted, sets ``burst_no_tag`` and blocks ``p``. Rule 1 prevents
       this
   * - a tag's entry enters write-slot FIFO ``p`` while a beat or a flush pops a non-empty
       FIFO ``p``
     - both take place
   * - a data beat with a discard entry at the head of its FIFO
     - the entry is popped and the data dropped, with no count in ``CNT_DROPPED_p``. The beat's
       parity and ECC flags are counted as for every data beat
   * - a lost beat with a discard entry at the head of its FIFO
     - the entry is popped. The beat is counted in ``CNT_DROPPED_p`` and sets ``burst_lost``,
       and nothing else happens
   * - a lost beat with an empty FIFO
     - the beat is counted once, sets ``burst_no_tag`` and ``burst_lost`` and blocks ``p``
   * - beats from several partitions in one cycle
     - each goes to its own bank and order-queue entry, the order is free
   * - a tag names a slot whose burst is being written, or a beat writes a slot while a tag
       names it
     - the slot is busy from its owner's decision to its release, so the tag is a busy error.
       A beat writes only through a normal FIFO entry, whose tag owns the slot, so a free slot
       is never written

Order queues, picks and SRAM reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - a burst write, lost beat or flush marks an order-queue entry full while a pick is made
     - picks use the registered window, so the entry is picked from the next cycle on
   * - a slot is written by a beat in cycle ``t`` and picked in ``t + 1``
     - the pick returns that beat's data
   * - the first picks of both ports want one bank (a port that may not pick wants no bank)
     - the port named by the bank's turn bit reads, and the bit flips to the other port
   * - the first pick of one port and the second pick of the other want one bank
     - the first pick reads and the second is denied, turn bit unchanged
   * - the second picks of both ports want one bank that the first picks left free
     - the port named by the bank's turn bit reads, and the bit flips to the other port
   * - a port's first pick is denied
     - its second pick is denied too
   * - a pick reads a slot in the cycle in which a beat writes it
     - only possible for an entry that does not own the slot (a busy error, or a tag for a
       blocked pseudo-channel whose slot was busy). The lane returns poisoned, and its data may
       be the old or the new word (the testbench's SRAM model returns the old one)
   * - ``rdP_ready`` falls in the cycle after a pick
     - the pick lands in a skid entry, nothing is lost
   * - ``rdP_ready`` is low while a port holds three beats, or two with one in flight
     - the port makes no pick until a beat leaves

Blocking and resume
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - a pseudo-channel becomes blocked in the cycle in which a beat arrives or a tag for it is
       in its lookup cycle
     - the beat or tag is handled as not blocked. A tag so entered is flushed later and returns
       poisoned
   * - a pseudo-channel's flag clears in the cycle in which a tag for it is in its lookup cycle
     - the tag is handled as blocked and returns poisoned with no FIFO entry. Rule 9 prevents
       this
   * - a resume write and a block event of the same pseudo-channel
     - the event wins. The pseudo-channel is not armed, the flag stays set and the event is
       reported, so the controller answers it with a new resume
   * - the clear of a blocked flag would happen and a beat arrives
     - no clear. The beat is dropped and counted and restarts the quiet counter
   * - a resume write for a pseudo-channel that is not blocked, including one that becomes
       blocked in that cycle
     - ignored. A block in that cycle is an event, which the controller answers
   * - a resume write while the pseudo-channel is blocked and its FIFO not yet empty or
       ``stat_live`` still 0
     - it is armed. Unless an event comes first, the flag clears at the end of cycle ``r + 33``
       at the earliest, where ``r`` is the access cycle of the last resume write before the
       clearing cycle, once ``stat_live`` of ``p`` is 1, its write-slot FIFO is empty and ``p``
       has shown no beat in the last 33 cycles, the clearing cycle included
   * - a second resume write while the pseudo-channel is armed
     - it stays armed, and the quiet counter starts again
   * - ``stat_live`` falls while the pseudo-channel is blocked and armed
     - a block event, and the arming is cancelled

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - a counter increments in the cycle in which it is written
     - the counter takes that cycle's increment (up to four for ``CNT_TAG_ERRORS``), so no
       event is lost. In the ECO 1 block this never sets ``counter_saturated``, also when the
       counter held 0xFFFE or 0xFFFF
   * - a counter at 0xFFFF increments
     - it stays at 0xFFFF. In the ECO 1 block it does not set ``counter_saturated`` again,
       whether or not the bit has been cleared since the counter reached 0xFFFF
   * - ``CNT_TAG_ERRORS`` steps past 0xFFFF (ECO 1 block)
     - the counter stops at 0xFFFF and ``counter_saturated`` is set, as for a step onto 0xFFFF
   * - several counters reach 0xFFFF in one cycle (ECO 1 block)
     - ``counter_saturated`` is set once
   * - an ``IRQ_STATUS`` bit is set in the cycle in which a 1 is written to it
     - set wins, the bit stays 1. In the ECO 1 block this holds for ``counter_saturated`` too,
       so a counter that reaches 0xFFFF in the cycle of a W1C write of bit 8 leaves the bit at 1
   * - a 1 is written to ``counter_saturated`` while a counter stays at 0xFFFF (ECO 1 block)
     - the bit clears and stays 0 until a counter moves to 0xFFFF again
   * - a bit of ``PC_EVENT`` is set in the cycle in which a 1 is written to it
     - set wins, the bit stays 1
   * - a register is read in a cycle in which it changes
     - the read returns the value at the start of the cycle. For example, a counter read in
       the cycle in which it reaches 0xFFFF reads 0xFFFE (or lower for ``CNT_TAG_ERRORS``), and
       ``IRQ_STATUS`` read then still shows bit 8 as it was
   * - a write to ``IRQ_ENABLE`` and a status bit set in one cycle
     - both take place, and ``irq`` rises one cycle after both registers show the bit
   * - a write to ``SLIP_p_n`` or ``LANE_CTRL_p`` while a settings transfer of ``p`` is pending
     - the register takes the value at once and reads it back. The value goes to the rck side
       with the next transfer, and ``cfg_ack`` does not wait. Every word that the PHY launches
       20 ns or more after ``cfg_ack`` is decoded with the new value
   * - a write to ``SLIP_p_n`` or ``LANE_CTRL_p`` while ``rckp_rst_n`` is asserted
     - the register takes the value, and the rck side loads it after the reset ends
   * - a settings write while the pseudo-channel has reads outstanding
     - the new settings take effect at one rck edge, and a burst in flight may be misaligned.
       Its slot pairing holds, but its data and poison are not specified. Rule 6 prevents this

Resets
------

``core_rst_n`` resets the core side of every partition and all of the top. ``rckK_rst_n`` resets
the rck side of partition ``K``, and the partition's core side follows it through a synchronizer.
Each reset is asserted asynchronously. Its domain leaves reset two edges of its own clock after
the pin rises, or three if the release falls in the synchronizer's sampling window, and counts
below are from that internal release.

.. list-table::
   :header-rows: 1

   * - Port
     - During and after a core reset
     - During and after an rck reset of partition K
   * - ``phyK_data``, ``phyK_valid``
     - every word is dropped until each partition has reloaded its settings
     - partition K drops every word until it has reloaded its settings
   * - ``tagP_ready``
     - 0 during the reset, 1 again from the first edge after the internal release, so the
       first handshake can be at the second edge
     - unchanged, tags for K return poisoned until K is resumed
   * - ``rdP_valid``
     - 0 during the reset, and a beat held on the port is withdrawn. Every earlier request is
       discarded
     - unchanged, both ports keep returning, K's outstanding positions poisoned
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_ack`` low during the reset, every register back to its reset value. A request held
       through the release is seen two edges after it
     - unchanged
   * - ``irq``, ``PC_EVENT``
     - 0
     - bit K of ``PC_EVENT`` set, ``irq`` raised if ``pc_blocked`` is enabled
   * - counters, ``IRQ_STATUS``, ``IRQ_ENABLE``
     - 0, bit 8 included in the ECO 1 block
     - kept. K's counters go on counting, and in the ECO 1 block one that reaches 0xFFFF sets
       ``counter_saturated`` as usual
   * - ``PC_STATUS``
     - 0x0F, and each live bit rises once its partition is out of reset and has reloaded its
       settings, about 10 ns after both its resets have ended
     - live bit K falls and blocked bit K is set. The live bit rises again once K has reloaded
       its settings

The events of a reset meet other requests as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - ``rckK_rst_n`` falls while beats of K are in flight
     - about three core edges after the fall, ``stat_live`` of K falls and the partition's core
       stages are cleared in the same cycle. Beats shown before that are taken as usual, and
       K becomes blocked at the end of the first cycle with ``stat_live`` at 0. Every slot whose
       burst was still inside the partition is retired by the flush and returns poisoned
   * - ``core_rst_n`` falls while a register access is in progress
     - the access may or may not take effect, and every register is reset anyway. A request
       still held after the release is served as a new access, so a write held across the reset
       is made again. A ``PC_RESUME`` write held in this way arms the pseudo-channels, which the
       reset has blocked, before the controller has drained them
   * - ``core_rst_n`` falls at a tag handshake or with tags in the pipeline
     - those tags are discarded with everything else in the top
   * - ``core_rst_n`` is asserted in a cycle in which a counter would reach 0xFFFF (ECO 1
       block)
     - the reset wins. The counter, ``IRQ_STATUS`` and ``IRQ_ENABLE`` are 0 after it, bit 8
       included, and the reset itself never sets ``counter_saturated``
   * - ``core_rst_n`` and ``rckK_rst_n`` asserted together
     - as a core reset, and partition K's rck side restarts only after both are released
   * - an access in the first cycle after a reset ends
     - served by the rules above. After a core reset every pseudo-channel is blocked, so a tag
       accepted at once returns poisoned, and a register access completes as in `Register
       port`_
