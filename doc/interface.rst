WHIPCORD-RDP interface
======================

``rdp_top`` connects to the PHY on its south edge and to the memory controller and the fabric on
its north edge. Each of the four pseudo-channels brings one 336-bit word per cycle of its own
forwarded clock ``rckK``. The controller names a reorder slot and a request position for each
read on a tag port, and reads the data back in request order on a read port. A register port
carries the lane settings, the status and the counters. This document gives every port, protocol
and register, and the rules that the controller must keep. How the block works inside is in the
specification.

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

Core-clock budgets count from the mean arrival of ``core_clk`` at our registers. PHY budgets
count from the ``rckK`` edge at the pin. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``phyK_data``, ``phyK_valid``
     - input delay 60 ps minimum, 380 ps maximum, captured on the next rise
   * - ``tagP_valid``, ``tagP_pc``, ``tagP_slot``, ``tagP_pos``
     - input delay 470 ps
   * - ``tagP_ready``
     - output delay 425 ps
   * - ``rdP_valid``, ``rdP_data``, ``rdP_id``, ``rdP_poison``
     - output delay 425 ps
   * - ``rdP_ready``
     - input delay 380 ps
   * - register port
     - asynchronous, bounded by a maximum delay through the synchronizer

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
     - ``core_clk``
     - eight chains

Every ``burst_*`` and ``stat_*`` output comes from a register and is valid about 250 ps after
the mean clock arrival at the partition. When ``burst_valid`` is 0, ``burst_lost``,
``burst_poison`` and ``stat_*`` are 0 and ``burst_data`` holds the last data beat, because its
register is clocked for data beats only. The partition has no ready input, and the top takes
every beat in the cycle in which it is shown. A lost beat has ``burst_poison`` at 1, ``stat_*`` at
0 and ``burst_data`` unchanged. The ``cfg_*`` inputs may change at any time, since the partition
keeps its own held copy for the transfer.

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
lane 1. ::

    cycle              0     1     2     3     4     5
    tag0_ready         1     1     0     0     1     1
    tag0_valid[0]      1     1     1     1     1     0
    tag0_slot[6:0]     A     B     C     C     C     .
    handshake          A     B     .     .     C     .

``tagP_ready`` is high in a cycle exactly when every write-slot FIFO has room for four more
entries after all tags that were accepted at earlier edges, counting those that have not yet
been processed. Four is the most that one cycle can bring to one pseudo-channel, so a tag
accepted while ``tagP_ready`` is high always finds room. Both ports see the same condition.

The block looks a tag up in the cycle after its handshake, against the busy bitmap, the order
queue and the blocked flags as they stand at the start of that cycle, and writes its write-slot
FIFO entry, busy bit and order-queue entry at the second core edge after the handshake. Tags one
cycle apart see each other's effects, because the lookup forwards the writes of the stage ahead.

Read port
---------

A beat of port ``P`` carries one or two slots. Lane 0 holds the older slot, and lane 1 is valid
only together with lane 0 and holds the next position. A beat transfers at a rising edge at
which ``rdP_valid[0]`` and ``rdP_ready`` are both 1. Until then the beat stays on the port
unchanged. ``rdP_ready`` may change in any cycle. ::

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

A write takes effect in the cycle before ``cfg_ack`` rises, so a read that follows sees it.
``cfg_rdata`` during a write's acknowledge is not specified. While ``core_rst_n`` is asserted,
``cfg_ack`` stays low. A request that is still held when the reset ends is served after it.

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
     - ``[4:0]`` ``DESKEW_UI``, ``[15:8]`` version 0x01 (0x00000108 at ``DESKEW_UI`` = 8)
   * - 0x001
     - ``IRQ_STATUS``
     - W1C
     - 0
     - event bits, below
   * - 0x002
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit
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
     - ``[15:0]`` beats from ``p`` dropped while blocked or with an empty write-slot FIFO,
       plus lost beats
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

Every counter is 16 bits wide and saturates at 0xFFFF. A write of any value clears it.
``CNT_TAG_ERRORS`` can count up to four errors in one cycle. The parity and ECC counters count
every data beat with the flag set, whether the top keeps the burst or drops it.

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
     - a tag for a slot that is busy or named by an earlier lane of the same cycle, when its
       pseudo-channel is not blocked
   * - 1
     - ``tag_position``
     - a tag for a position that is already valid in its port's order queue
   * - 2
     - ``burst_no_tag``
     - a beat that found its write-slot FIFO empty while its pseudo-channel was not blocked
   * - 3
     - ``burst_lost``
     - a lost beat while its pseudo-channel was not blocked (beats dropped while blocked are
       only counted)
   * - 4
     - ``pc_blocked``
     - a block event of any pseudo-channel, on the same cycles as ``PC_EVENT``
   * - 5
     - ``parity``
     - a data beat with ``stat_parity``
   * - 6
     - ``uncorrectable``
     - a data beat with ``stat_uncorrectable``
   * - 7
     - ``corrected``
     - a data beat with ``stat_corrected``

``irq`` is a register. It is 1 in the cycle after any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``.

A block event of pseudo-channel ``p`` sets bit ``p`` of ``PC_EVENT``. It is either a blocked flag
going from 0 to 1 (after a beat with no tag or a fall of ``stat_live``) or a fall of ``stat_live``
of ``p`` while ``p`` is already blocked. A core reset blocks every pseudo-channel but is not an
event. Each event also cancels a pending resume of ``p``.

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
   outstanding.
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

The flag clears at the earliest 32 core cycles after the resume write, once ``stat_live`` of
``p`` is 1, its write-slot FIFO is empty and no beat from ``p`` has arrived for 32 cycles.
Settings written before the resume are in force by then. A new event before the clear cancels
the resume, so the flag stays set until the next resume. A resume write for a pseudo-channel
that is not blocked is ignored. Every position that was outstanding on ``p`` returns, poisoned
where its burst was lost or its read was dropped, so position numbering carries on as before.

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
of the cycle. A tag is looked up in the cycle after its handshake, its lookup cycle, and its
entries are written at the end of the cycle after that.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - two tag lanes, of one port or of both, name one slot
     - the earlier lane in lane order takes the slot, and the later is a busy error (discard
       entry in the write-slot FIFO, its position returns poisoned with its own id, counted)
   * - two lanes of one port name one position
     - the earlier lane is entered, and the later is a position error (discard entry if its
       pseudo-channel is not blocked, counted). The position returns once, with the earlier
       tag's id
   * - lanes of the two ports name the same position number
     - no interaction, the ports have separate queues
   * - a tag's lookup cycle is the cycle in which its slot is freed
     - the tag sees the slot busy and is a busy error. A slot picked in cycle ``t`` is free for
       tags whose lookup cycle is ``t + 2`` or later, that is whose handshake is at the end of
       cycle ``t + 1`` or later. Rule 4 keeps the controller well clear of this
   * - a beat from ``p`` finds write-slot FIFO ``p`` empty in the cycle at whose end a tag's
       entry is written
     - the beat is dropped and blocks ``p``. Rule 1 prevents this
   * - a tag enters write-slot FIFO ``p`` while a beat pops a non-empty FIFO ``p``
     - both take place
   * - a burst write, lost beat or flush marks an order-queue entry full while a pick is made
     - picks use the registered window, so the entry is picked from the next cycle on
   * - beats from several partitions in one cycle
     - each goes to its own bank and order-queue entry, the order is free
   * - the first picks of both ports want one bank
     - the port named by the bank's turn bit reads, and the bit flips to the other port
   * - the first pick of one port and the second pick of the other want one bank
     - the first pick reads and the second is denied, turn bit unchanged
   * - the second picks of both ports want one bank left free by the first picks
     - port 0's second pick reads and port 1's is denied, turn bit unchanged
   * - a read of a slot while a burst writes it
     - only possible for an entry of a tag error, which does not own the slot. The read returns
       the old word, and the entry is poisoned anyway
   * - ``rdP_ready`` falls in the cycle after a pick
     - the pick lands in a skid entry, nothing is lost
   * - a pseudo-channel becomes blocked in the cycle in which a beat arrives or a tag for it is
       in its lookup cycle
     - the beat or tag is handled as not blocked. A tag so entered is flushed later and returns
       poisoned
   * - a resume write and a block event of the same pseudo-channel
     - the event wins. The pseudo-channel is not armed, the flag stays set and the event is
       reported, so the controller answers it with a new resume
   * - the clear of a blocked flag would happen and a beat arrives
     - no clear. The beat is dropped and counted and restarts the quiet counter
   * - a resume write for a pseudo-channel that is not blocked, including one that becomes
       blocked in that cycle
     - ignored. A block in that cycle is an event, which the controller answers
   * - a bit of ``PC_EVENT`` is set in the cycle in which a 1 is written to it
     - set wins, the bit stays 1
   * - a lost beat with a discard entry at the head of its FIFO
     - the discard entry is popped and nothing else happens
   * - a tag for a blocked pseudo-channel names a position that is already valid
     - a position error, counted, with no other effect
   * - a counter increments in the cycle in which it is written
     - the counter takes that cycle's increment, so no event is lost
   * - an ``IRQ_STATUS`` bit is set in the cycle in which a 1 is written to it
     - set wins, the bit stays 1
   * - a register is read in a cycle in which it changes
     - the read returns the value at the start of the cycle
   * - a write to ``SLIP_p_n`` or ``LANE_CTRL_p`` while a settings transfer of ``p`` is pending
     - the register takes the value at once and reads it back. The value goes to the rck side
       with the next transfer, within about 15 core cycles, and ``cfg_ack`` does not wait
   * - a write to ``SLIP_p_n`` or ``LANE_CTRL_p`` while ``rckp_rst_n`` is asserted
     - the register takes the value, and the rck side loads it after the reset ends
   * - a write to ``IRQ_ENABLE`` and a status bit set in one cycle
     - both take place, and ``irq`` follows in the next cycle

Ports during a reset
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - During and after a core reset
     - During and after an rck reset of partition K
   * - ``phyK_data``, ``phyK_valid``
     - every word is dropped until each partition has reloaded its settings
     - partition K drops every word until it has reloaded its settings
   * - ``tagP_ready``
     - 0 during the reset, high again within two cycles after it ends
     - unchanged, tags for K return poisoned until K is resumed
   * - ``rdP_valid``
     - 0 during the reset, every earlier request is discarded
     - unchanged, both ports keep returning, K's outstanding positions poisoned
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_ack`` low during the reset, every register back to its reset value
     - unchanged
   * - ``irq``, ``PC_EVENT``
     - 0
     - bit K of ``PC_EVENT`` set, ``irq`` raised if ``pc_blocked`` is enabled

A reset ends internally two ``core_clk`` (or ``rckK``) edges after its pin rises, or three if the
release falls in the synchronizer's sampling window. The first access after that is served by
the rules above.
