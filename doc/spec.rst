WHIPCORD-RDP specification
==========================

WHIPCORD-RDP is the read data path of two HBM4 channels, which are four pseudo-channels. For
each pseudo-channel the PHY hands over one deserialized word of 42 lanes in every cycle of its
forwarded word clock. We register the word at the pins, slip every lane into alignment, steer
around one repaired lane, undo data bus inversion (DBI), check parity and cross into
``core_clk`` through a six-entry FIFO, after which four SEC-DED codes correct the burst. The top
writes each burst into the reorder slot that the memory controller named in a tag and returns
the slots in request order on two 512-bit read ports.

The block is built in ASAP7 for 1.0625 GHz. It consists of four copies of one hardened
partition, ``rdp_pc`` (instances ``u_pc0`` to ``u_pc3``), under one top, ``rdp_top``, which also
holds the 16 SRAM macros of the reorder banks. Every port, register and rule that the memory
controller must follow is in the interface specification. This document
explains how the block works and why its sizes are what they are. It describes release 1.2,
which reads version 0x01 in ``INFO``, and the change that ECO 1 makes to it, after which the
block reads version 0x02. The ECO 1 block is the one to integrate once it is signed off (see `ECO 1: counter
saturation interrupt`_).

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Own cells (estimate)
     - Clocks
     - Signal layers
   * - partition
     - ``rdp_pc``
     - ``u_pc0`` to ``u_pc3``
     - 20,000
     - ``rck``, ``core_clk``
     - M1 to M6
   * - top
     - ``rdp_top``
     - 1
     - 17,000 plus 16 SRAMs
     - ``core_clk``, ``rck0`` to ``rck3``, ``scan_clk``
     - M1 to M7

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Mode
     - Source
   * - ``core_clk``
     - 0.9412 ns (1.0625 GHz)
     - 30 / 10 ps
     - ``func``
     - fabric PLL
   * - ``rck0`` to ``rck3`` (``rck`` in a partition)
     - 1.000 ns
     - 30 / 10 ps
     - ``func``
     - forwarded by the PHY with its data
   * - ``scan_clk``
     - 10 ns
     - 300 / 10 ps
     - ``shift``
     - test equipment

The four rck clocks are mesochronous to each other and asynchronous to ``core_clk``, and for
timing we treat every pair as asynchronous. The clock ratio is 16:17, so the core side is
slightly faster than the rate at which words arrive. In mode ``func`` both ``test_mode`` and
``scan_en`` are 0. In mode ``shift`` both are 1 and only ``scan_clk`` runs. Timing is signed off
at the kit's SS corner (0.63 V, 100 C) and, for hold, also at FF, with 5% OCV on cells and nets.

The partition
-------------

The partition has four rck stages and three core stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Work
   * - R0
     - rck
     - register ``phy_data[335:0]`` and ``phy_valid``, each bit through the same matched delay
   * - R1
     - rck
     - slip each physical lane over the ``DESKEW_UI`` window
   * - R2
     - rck
     - repair, parity check, DBI decode
   * - R3
     - rck
     - write one FIFO entry per valid burst
   * - C0
     - core
     - read the FIFO into a register, emit lost beats
   * - C1
     - core
     - four (72,64) syndromes
   * - C2
     - core
     - correction, poison and the output registers ``burst_*``

The rck stages run on the output of a clock mux that selects ``rck`` in ``func`` and the
partition's ``core_clk`` pin in test mode (see `Clocking`_).

Lanes and bits
~~~~~~~~~~~~~~

Bit ``8*l + u`` of ``phy_data`` is UI ``u`` of physical lane ``l``, and UI 0 is received first.
A burst is eight beats, and beat ``u`` is UI ``u`` of every lane.

.. list-table::
   :header-rows: 1

   * - Logical lanes
     - Content
   * - 0 to 31
     - DQ, bit ``i`` of byte ``b`` on lane ``8b + i``
   * - 32 to 35
     - DBI, lane ``32 + b`` for byte ``b``
   * - 36 to 39
     - ECC check bits
   * - 40
     - parity
   * - 41
     - spare (physical only)

With repair off, logical lane ``j`` is physical lane ``j`` and physical lane 41 is not used.
The partition hands the top 256 decoded data bits per burst, and bit ``32*u + j`` of
``burst_data`` is DQ lane ``j`` of beat ``u``. The same numbering holds in a reorder slot and in
each 256-bit lane of a read port.

Capture
~~~~~~~

Every bit of ``phy_data`` and ``phy_valid`` passes the same matched delay (``rdp_capture_delay``,
one fixed string of kit buffer cells) into its R0 flop. The delay is there for hold and is
explained under `Clocking`_. R0 forces valid to 0 unless the rck side is out of reset, the core
side is out of reset (seen through a synchronizer) and the settings have been loaded since the
last reset of either side. Data flops load every cycle, valid or not.

Slip and the valid word
~~~~~~~~~~~~~~~~~~~~~~~

A slip of ``s`` delays a physical lane by ``s`` UI, so a lane that arrives early is held back
to line up with the latest lane. ``s`` ranges from 0 to ``DESKEW_UI - 1`` and is set per
physical lane, because the PHY trains physical lanes. Each lane keeps a history of its last
``DESKEW_UI + 7`` bits, which shifts by one word in every rck cycle whether or not the word is
valid.

Number the bits of a lane as one stream, so that stream bit ``8*w + u`` is UI ``u`` of word
``w``. With word ``w`` in R0, R1 loads bit ``u`` of the lane from stream bit ``8*w - s + u``. A
lane with slip ``s`` therefore takes its first ``s`` bits from the end of the previous word.

``phy_valid`` marks the word in which the lanes with slip 0 carry the burst. It passes R1 with
the same one-cycle delay as the data and is not slipped. It follows that the PHY must flag the
word of its latest lane, and every other lane must be early by 0 to ``DESKEW_UI - 1`` UI.

As an example, take ``DESKEW_UI`` = 4. Lane 0 is the latest lane and has slip 0. Lane 5 runs
3 UI early and has slip 3. The burst bits of each lane are b0 to b7, and ``phy_valid`` is high
with word ``w``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Word w-1, UI 0 to 4
     - Word w-1, UI 5 to 7
     - Word w, UI 0 to 4
     - Word w, UI 5 to 7
   * - 0 (slip 0)
     - earlier data
     - earlier data
     - b0 to b4
     - b5 to b7
   * - 5 (slip 3)
     - earlier data
     - b0 to b2
     - b3 to b7
     - b0 to b2 of the next burst

R1 bit 0 of lane 5 is stream bit ``8w - 3``, which is UI 5 of word ``w-1`` (``phy_data[45]`` of
the previous word), and that is b0. R1 bit 7 is stream bit ``8w + 4``, which is
``phy_data[44]`` of word ``w``, and that is b7. If word ``w+1`` is also valid, lane 5 has
already delivered its first three bits in word ``w``, so bursts can follow each other in every
cycle.

``SLIP_WIDTH`` is ``$clog2(DESKEW_UI)``, 2 at the chosen window of 4. When ``DESKEW_UI`` is not
a power of two, slip values from ``DESKEW_UI`` up are not allowed and their result is not
specified.

Lane repair
~~~~~~~~~~~

Repair works after slip. When repair is enabled for lane ``r``, logical lane ``j`` takes
physical lane ``j`` for ``j < r`` and physical lane ``j + 1`` for ``j >= r``. ``r`` is meaningful
from 0 to 40. A value of 41 or more leaves every logical lane on its own physical lane. The PHY
applies the same shift on its side, so the data of logical lane ``r`` and above arrives one
physical lane higher.

For example, with physical lane 13 broken and ``r`` = 13, DQ lanes 0 to 12 come from physical
lanes 0 to 12, DQ 13 from physical lane 14, DQ 31 from 32, DBI byte 0 (logical 32) from 33,
ECC 36 to 39 from 37 to 40 and parity (logical 40) from the spare, physical lane 41. The slip of
each physical lane still applies, so the slip trained for physical lane 14 now aligns DQ 13.

Parity and DBI
~~~~~~~~~~~~~~

Parity is checked per beat on the lanes as received, after repair and before DBI decode. The 32
DQ bits, 4 DBI bits and the parity bit of each beat must have even parity. The ECC lanes are not
covered. A beat that fails sets the burst's parity flag, which travels through the FIFO. Parity
is checked whether or not DBI is enabled.

When DBI is enabled (``dbi_en`` in ``LANE_CTRL_p``), DBI bit ``b`` set in beat ``u`` means that
byte ``b`` of beat ``u`` was sent inverted, and R2 inverts the byte back. ECC lanes are never
inverted. When DBI is disabled the DBI lanes only take part in parity.

As an example, suppose the original byte 1 of beat 2 is 0x0F and the rest of beat 2 is zero.
The sender inverts it and sends 0xF0 on DQ lanes 8 to 15 (lanes 12 to 15 high) with DBI lane 33
high. Five of the covered bits are 1, so the parity lane carries 1 and the beat has six ones.
With DBI enabled R2 restores 0x0F, and ``burst_data`` bits 72 to 75 are 1 while bits 76 to 79
are 0.

The SEC-DED code
~~~~~~~~~~~~~~~~

Each burst carries four (72,64) codes. Code ``c`` covers beats ``2c`` and ``2c+1``. Its data
bits 0 to 31 are the decoded DQ lanes 0 to 31 of beat ``2c`` and bits 32 to 63 are those of
beat ``2c+1``, so code ``c`` protects ``burst_data[64c +: 64]``. Check bits 0 to 3 are ECC lanes
36 to 39 in beat ``2c`` and check bits 4 to 7 are ECC lanes 36 to 39 in beat ``2c+1``. The code
is computed on the original data, that is after DBI decode.

The code is a Hsiao code with eight check rows. Every column of its H-matrix has odd weight and
no two columns are equal. The columns are built as follows. Data bit ``i`` for ``i`` from 0 to
55 takes the ``i``-th three-element subset of the rows 0 to 7, in lexicographic order, so bit 0
is rows {0,1,2}, bit 1 is {0,1,3} and bit 55 is {5,6,7}. Data bits 56 to 63 take the first
eight five-element subsets in lexicographic order, from {0,1,2,3,4} for bit 56 to {0,1,2,5,6}
for bit 63. Check bit ``k`` has the single row ``k``. The encoder sets check bit ``k`` to the
XOR of every data bit whose column contains row ``k``.

The tables below are generated by ``model/hmatrix.py`` from the same rule. They list the data
bits that each check bit covers and the syndrome of every single data bit error.

.. include:: hmatrix.inc.rst

The decoder forms syndrome bit ``k`` as received check bit ``k`` XOR the check bit recomputed
from the received data.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Meaning
     - Action
   * - zero
     - clean
     - none
   * - equal to the column of data bit ``i``
     - single data error
     - flip data bit ``i``, code counts as corrected
   * - weight 1
     - single check bit error
     - data unchanged, code counts as corrected
   * - any other value
     - uncorrectable
     - data unchanged, burst poisoned

A double error gives an even, nonzero syndrome, which matches no column, so it is always
detected. Three errors in one code give an odd syndrome, which either matches a column and is
then miscorrected as a single error, or is uncorrectable. The reference model gives the outcome
of each case.

As an example, let code 0 carry data 1 (bit 0 set, all others 0). Column 0 is {0,1,2}, so check
bits 0, 1 and 2 are 1, which puts ECC lanes 36, 37 and 38 high in beat 0 and leaves every ECC
lane low in beat 1. If data bit 40 (DQ 8 of beat 1) flips on the way, the syndrome is {2,4,5}
(0x34), which is column 40, and the decoder flips it back. If data bits 40 and 3 both flip,
the syndrome is {0,1,2,4}, which has even weight, and the burst is poisoned. If check bit 5
(ECC lane 37 of beat 1) flips, the syndrome is {5} and the data passes unchanged.

Poison and status
~~~~~~~~~~~~~~~~~

A burst is poisoned when any of its four codes is uncorrectable or any of its beats failed
parity. With every burst the partition reports three flags, ``stat_parity``,
``stat_corrected`` (at least one code corrected) and ``stat_uncorrectable``. Corrected and
uncorrectable can both be set for one burst. Poison is passed on with the slot and comes out on
``rdP_poison``. The data of a poisoned burst is the decoded data with any correctable code
corrected.

The clock-crossing FIFO
~~~~~~~~~~~~~~~~~~~~~~~

Each partition crosses from rck to ``core_clk`` through a FIFO of six flop entries. An entry
holds the 256 decoded data bits, the 32 check bits, the parity flag, a lost count of 6 bits and
a flag that says whether the entry carries data. Pointers count modulo 12, and pointer ``n`` is
coded ``gray(n + 2)``, where ``gray(x) = x ^ (x >> 1)``, which gives a cyclic code in which
exactly one bit changes on every step, the wrap from 11 to 0 included. Entry ``n mod 6`` is the
storage for pointer ``n``.

.. list-table::
   :header-rows: 1

   * - Pointer
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Code
     - 0011
     - 0010
     - 0110
     - 0111
     - 0101
     - 0100
     - 1100
     - 1101
     - 1111
     - 1110
     - 1010
     - 1011

The FIFO is empty when the two pointers are equal and full when the write pointer is six steps
ahead. Each pointer crosses through two synchronizer flops (``rdp_sync2``). The write side takes
its full test combinationally from the second rck synchronizer flop. The read side reads an
entry at the first core edge after the second core synchronizer flop shows it.

Six entries are enough, with no spare, because this loop is fixed, as long as the two pointer
paths are short. Follow one entry, with a burst arriving in every rck cycle. The entry is written
at rck edge ``t0``, and the writer needs it again for the write at ``t0`` + 6,000 ps. Full comes
from the second read-pointer synchronizer flop, so the new read pointer must be in the first one
at the rck edge at ``t0`` + 4,000 ps. On the core side, the write pointer reaches its first
synchronizer flop after the path delay ``d_w``. The first core edge after that samples it, the
second moves it to the second flop and the third reads the entry. The read pointer therefore
moves at most ``d_w`` + 3 x 941.2 = ``d_w`` + 2,823.6 ps after ``t0``, and then needs the path
delay ``d_r`` to reach the first rck synchronizer flop. The loop closes when::

   d_w + d_r + windows + skew <= 4,000 - 2,823.6 = 1,176.4 ps

Here the windows are the sampling windows of the two first synchronizer flops. The skew is that
of rck between the write-pointer flops and the read-pointer synchronizer, plus that of
``core_clk`` between the write-pointer synchronizer and the read-pointer flops. The constraints
bound each pointer path to 400 ps, counted from the pointer flop's clock pin to the setup time of
the first synchronizer flop with clock latency left out. That leaves 376 ps for the two windows
and the two skews.

A registered full flag, a later read or a third synchronizer flop would each add a whole cycle,
and the FIFO would then fill and drop about one burst in every 16 rck cycles. The core side is
never held up by the top, so with both pointer paths inside their bound the FIFO does not fill
in normal operation at the 16:17 ratio.

If the FIFO is full anyway, the burst is dropped and the rck side adds one to its lost count,
which saturates at 63. The count travels in the next entry written. When no burst is present,
the FIFO has room and the count is nonzero, the rck side writes an entry without data that
carries the count, so a loss is reported without waiting for the next burst. The count returns
to 0 once it has been written. On the core side, an entry with lost count ``L`` makes C0 emit
``L`` lost beats (``burst_valid`` and ``burst_lost`` both 1), one per core cycle, before the
entry's own data beat, and the FIFO read waits meanwhile. Each lost beat retires one slot at the
top. A count that saturates would break the pairing of tags and bursts. That needs more than 63
drops before one entry can be written, which the loop above rules out in ``func`` mode.

The FIFO is held empty on both sides while either side is in reset, and R0 to R3 and the lost
count are cleared with it. Each side learns of the other's reset through a synchronizer, so the
two pointers restart together.

Core stages
~~~~~~~~~~~

C0 registers the entry read from the FIFO. C1 computes the four syndromes. C2 corrects, forms
poison and the status flags, and loads the output registers ``burst_valid``, ``burst_lost``,
``burst_poison``, ``burst_data`` and ``stat_*``, which sit at the north edge. The partition has
no ready input. Every beat is taken by the top in the cycle it is shown.

Settings crossing
~~~~~~~~~~~~~~~~~

The slip, repair and DBI settings are registers in the top (``SLIP_p_n`` and ``LANE_CTRL_p``).
The top drives them to the partition's ``cfg_*`` inputs and pulses ``cfg_update`` whenever one of
that partition's settings registers is written. The partition's core side keeps a held copy of
the settings and a dirty flag. ``cfg_update`` sets the flag. Whenever no transfer is in progress
and the flag is set, the core side reloads the held copy from ``cfg_*``, clears the flag and
starts a transfer.

A transfer is a four-phase request and acknowledge. The core side raises the request. The rck
side sees it through two flops, loads its shadow registers from the held copy, which is stable,
and raises the acknowledge. The core side sees that through two flops and drops the request,
and the rck side then drops the acknowledge. A reset of either side clears both request and
acknowledge and sets the dirty flag, and the rck side clears its loaded flag. After either side
leaves reset, a transfer therefore loads every setting before R0 accepts a word. A register
write made while a transfer is pending sets the dirty flag again and goes with the next transfer,
so the register port never waits on the rck domain.

A transfer takes about five rck cycles and five core cycles, roughly 10 ns, and the shadows load
about 4 ns after it starts. A settings write that comes just after a transfer has started waits
for that transfer (3 rck, 3 core, 3 rck and 3 core cycles) and loads the shadows 3 rck cycles
after its own transfer starts, which at 1.000 ns rck and 0.9412 ns ``core_clk`` is
9 x 1.000 + 6 x 0.9412 = 14.65 ns after ``cfg_ack`` plus five crossing delays of at most 900 ps
each, so the 20 ns of rule 6 of the interface specification leaves margin. ``stat_live`` is the
core side's synchronized copy of "rck side out of reset and settings loaded". It stays high
through later transfers.

The shadows load at one rck edge. The word that R1 takes at that edge is slipped with the old
settings and repaired and decoded with the new ones, and rule 6 keeps bursts away from it.
Settings should be changed only while the pseudo-channel has no read outstanding, because a burst
that passes while a new slip takes effect is misaligned.

The top
-------

Reorder banks
~~~~~~~~~~~~~

Each pseudo-channel owns one reorder bank of 128 slots of 256 bits. A bank is four
``fakeregfile_128x64`` two-port SRAMs, and SRAM ``k`` of bank ``p`` holds bits ``64k`` to
``64k+63`` of every slot of pseudo-channel ``p``. Every SRAM port runs on ``core_clk``. A burst
from partition ``p`` goes straight from its output flops to the write data pins of bank ``p``,
with no register in the top. A read drives ``ren_in`` and ``raddr_in`` in one cycle, and the
design uses ``rdata_out`` only in the next.

The kit has no usable simulation model for this SRAM, since its Verilog is single-port and ORs a
write into the word. We use our own two-port model, written from the Liberty pins, in which a
write replaces the masked bits and ``rdata_out`` changes only after a read. A read and a write
of one address in one cycle return the old word. The design never does this for a live slot.
The model also checks that its two clocks rise on one edge, and fails the run with an assertion
otherwise. A write port clocked on the other edge of ``core_clk`` writes the same word half a
cycle early, which the returned data of a zero-delay run do not show; the check is seen to fail
on such a fault in ``tests/cases/bench`` (``sram_write_edge``).

.. list-table::
   :header-rows: 1

   * - Structure
     - Size
     - Contents
   * - tag registers
     - 2 ports x 2 lanes
     - the tag inputs, registered
   * - write-slot FIFO
     - 4 x 32 entries
     - ``{port, pos[5:0], slot[6:0], discard}``, in burst order for one pseudo-channel
   * - slot busy bitmap
     - 512 bits
     - one bit per slot of every bank
   * - order queue
     - 2 x 64 entries
     - ``{valid, full, poison, owns, pc[1:0], slot[6:0]}``, indexed by position
   * - head window
     - 2 x 4 entries
     - the registered state of positions head to head+3 of each queue
   * - read pipeline
     - 4 banks
     - picks, SRAM read, 4:1 crossbar, port register and two skid entries per port

Tags
~~~~

The memory controller names the slot for every read in a tag, before it issues the read. A tag
carries the pseudo-channel ``pc``, the ``slot`` in that pseudo-channel's bank and ``pos``, the
request's position in its port's order. The controller numbers each port's requests 0, 1, 2 and
so on modulo 64 in the order in which they must return, and it sends tags in the order in which
it issues the reads, which is the order in which each pseudo-channel returns its bursts. The two
orders may differ, which lets the controller reorder reads to the DRAM while the port still
returns data in request order. Each port has two tag lanes. Tags that arrive in one cycle are
taken in the order port 0 lane 0, port 0 lane 1, port 1 lane 0, port 1 lane 1, and this order
counts as the burst order for tags of one pseudo-channel.

The tag pipeline has three stages. The tag inputs are registered at the handshake edge. In the
next cycle every state that a tag depends on (the busy bitmap, the valid bits of its port's order
queue and the blocked flag of its pseudo-channel) is looked up as it stands at the start of that
cycle, with the writes of the stage ahead forwarded and the earlier lanes of the same cycle taken
into account. The decision is registered at the next edge and written in the cycle after, so the
write-slot FIFO entry, the busy bit and the order-queue entry of a tag are in place at the second
core edge after its handshake. Each tag is checked in this order.

#. If its position is already valid in its port's order queue, it is a position error. The
   order queue and slot are left alone. If the pseudo-channel is not blocked, the tag takes a
   discard entry in the write-slot FIFO, so that its burst is consumed and dropped.
#. Otherwise, if its pseudo-channel is blocked (see `Blocked pseudo-channels`_), the order-queue
   entry is written full and poisoned, with no FIFO entry. If the slot was free it is marked
   busy and the entry owns it. If not, the entry does not own it. Nothing is counted, because
   the tag returns poisoned either way.
#. Otherwise, if the slot is busy, it is a busy error. The tag takes a discard entry in the
   write-slot FIFO, and its order-queue entry is written full and poisoned without owning the
   slot, so that the position still returns, with the tag's id.
#. Otherwise the slot is marked busy, the write-slot FIFO of its pseudo-channel gets
   ``{port, pos, slot, discard = 0}`` and the order queue entry is written valid, not full,
   owning the slot.

Busy and position errors are counted in ``CNT_TAG_ERRORS`` and set ``tag_busy`` or
``tag_position`` in ``IRQ_STATUS``. Both move at the same ``core_clk`` edge: the second edge
after the one that takes the tag into the input registers, which ends the tag's decision cycle.
The count is summed from the decision registers, so that no path runs from the lookup's compares
through the sum into a register.

Slot life cycle
~~~~~~~~~~~~~~~

As the controller sees it, a slot is FREE, PENDING or FULL. An accepted tag moves it from FREE
to PENDING. Its burst, or an event that retires it, moves it to FULL. The slot becomes FREE in
the cycle after its SRAM read, which is before its data reaches the port. The controller reuses
a slot only after its return has been accepted on the read port.

Inside the top the three states are not stored as such. A slot is FREE when its bit in the busy
bitmap is 0. It is PENDING when the bit is 1 and the order-queue entry that owns it is not full,
and FULL when that entry is full. The entry flags are ``valid`` (the position holds a request),
``full`` (data or a retirement has arrived), ``poison`` and ``owns`` (the entry clears the busy
bit when it is read). Entries written for tag errors do not own their slot, so their return does
not free a slot that belongs to another request.

Write-slot FIFO and burst writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pseudo-channel has a write-slot FIFO of 32 entries, written in tag order, whose head names
where its next burst goes. Every beat from partition ``p`` pops the head of FIFO ``p``.

* A data beat with a normal head writes bank ``p`` at the head's slot and sets the order-queue
  entry at the head's port and position full, with poison from ``burst_poison``.
* A data beat with a discard head is dropped.
* A lost beat marks the head's entry full and poisoned, with no SRAM write. A lost beat with a
  discard head pops it and is counted, with no other effect.
* A beat of either kind with an empty FIFO is dropped, counted in ``CNT_DROPPED_p``, sets
  ``burst_no_tag`` and blocks the pseudo-channel.

The head window takes the burst's write in the same cycle, so a slot written in cycle ``t`` can
be picked in cycle ``t + 1``.

As an example, port 0 receives requests A, B and C at positions 5, 6 and 7, all for
pseudo-channel 1, in slots 20, 21 and 22. The controller reads them from the DRAM as A, C, B and
sends the tags in that order. FIFO 1 then holds slots 20, 22 and 21, and the three bursts land
in the right slots. Port 0 drains positions 5, 6 and 7, so the data returns as A, B, C.

Order queues, head window and picks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port drains its order queue in position order from its head pointer, which starts at 0
after a core reset. The head window is a registered copy of the four entries from the head on.
Every cycle it is refreshed and updated by the same cycle's writes, that is burst writes, tag
writes and retirements.

Picks are made from the registered window and the registered port occupancy.

* Port ``P`` asks for window entry 0 if it may pick and the entry is valid and full.
* It also asks for entry 1 if it asks for entry 0, entry 1 is valid and full, and the two
  entries are in different banks (different pseudo-channels).
* Each bank serves one read per cycle.
* The first picks of both ports are arbitrated first. When they want one bank, the bank's turn
  bit decides, and the bit flips on every such contest, so it then names the port that lost.
* Second picks then take only the banks that the first picks left free. When both want one
  such bank, its turn bit decides and flips in the same way.
* A second pick is denied when its own port's first pick is denied.

A pick reads every entry the same way, whether its data came from a burst or it was retired.
Turn bits start at port 0 after a core reset. Only another first pick can take a first pick's
bank, and the loser holds the turn next time, so a head is served at most one cycle late by a
conflict. Second picks are a bonus on top of that and may wait longer.

As an example, let port 0 have its two heads in banks 1 and 2 and port 1 its two heads in banks
2 and 1. The first picks want banks 1 and 2, do not meet and are both granted. Both second picks
then find their bank taken and are denied, so each port returns one slot in this cycle and
both banks are busy. If port 1's heads were in banks 1 and 3 instead, with the turn of bank 1
at port 0, port 0 would read banks 1 and 2. Port 1 would read nothing, because its denied first
pick drops its second, and the turn bit of bank 1 would flip to port 1 for the next cycle.

A pick in cycle ``t`` drives the SRAM read enable and address in ``t``. In ``t + 1`` the data
passes the 4:1 slot select into the port register or a skid entry, the head pointer has moved,
and the busy bit of an owning entry is cleared at the end of ``t + 1``. The read itself is one
cycle of SRAM clock-to-output, a short wire and the select, and the bank's four SRAMs sit in the
same slice columns as the port bits that they feed (see `Floorplan`_).

Skid and occupancy
~~~~~~~~~~~~~~~~~~

Each port has a port register and two skid entries, which hold three beats of up to two slots.
A port picks only when its registered occupancy plus the beats in flight (picked in the previous
cycle) is at most 2. A pick then always has a place to land, even if ``rdP_ready`` stays low
from the next cycle on. ``rdP_ready`` only enables registers and never reaches the pick logic in
the same cycle. With ready high the port holds one beat and has one in flight, so it can pick in
every cycle.

Blocked pseudo-channels
~~~~~~~~~~~~~~~~~~~~~~~

Tags and bursts must stay paired, so every event that could break a pair retires slots instead
of shifting them. The main tool is a blocked flag per pseudo-channel. It is set by a core reset
(every pseudo-channel), by ``stat_live`` low (an rck reset of that partition, or settings not yet
loaded) and by a beat that finds its write-slot FIFO empty. While pseudo-channel ``p`` is
blocked:

* every beat from ``p`` is dropped and counted in ``CNT_DROPPED_p``
* FIFO ``p`` is flushed one entry per cycle, and each flushed normal entry marks its order-queue
  entry full and poisoned
* new tags for ``p`` are handled as in rule 2 under `Tags`_, so they return at once, poisoned

The controller resumes a pseudo-channel by writing 1 to its bit of ``PC_RESUME``, once every read
it issued to that pseudo-channel has delivered its word at the PHY pins. The write arms the
pseudo-channel and restarts its quiet counter, which also restarts on every beat from it. The
flag clears at the end of cycle ``r + 33`` at the earliest, where ``r`` is the access cycle of the
last resume write before the clearing cycle, once ``stat_live`` of ``p`` is 1, its write-slot FIFO
is empty and ``p`` has shown no beat in the last 33 cycles, the clearing cycle included. A resume
write for a pseudo-channel that is not blocked is ignored.

Every block event is reported per pseudo-channel, in ``PC_EVENT`` and in the ``pc_blocked`` bit of
``IRQ_STATUS``. An event is a pseudo-channel going from unblocked to blocked, or a fall of
``stat_live`` while it is already blocked. Each event cancels the arming and leaves the
pseudo-channel blocked, so only a resume written after the event can clear it. A core reset
blocks every pseudo-channel and clears the arming, but it is not an event, since ``PC_EVENT`` and
``IRQ_STATUS`` are reset with it. The controller resumes every pseudo-channel after it.

The controller answers every event. From seeing it until it sees the pseudo-channel clear in
``PC_STATUS`` it sends no tag there. It then reads ``PC_STATUS``. If the pseudo-channel is
clear, a resume written after the event has already answered it. If it is blocked, the
controller drops every read to it that it has not yet issued, drains the reads it has issued and
writes a new resume. With no read issued after that point, the drain covers every word that can
still reach the partition, and the dropped reads return poisoned from the flush.

As an example, ``rck2_rst_n`` pulses in mid-traffic. Pseudo-channel 2 becomes blocked, bit 2 of
``PC_EVENT`` and ``pc_blocked`` are set, and ``irq`` rises if enabled. The controller clears bit 2
of ``PC_EVENT``, stops tags for 2 and finds 2 blocked in ``PC_STATUS``. It drops the reads to 2
that it had tagged but not yet issued, waits until the words of the reads it had issued to 2 have
left the PHY and writes bit 2 of ``PC_RESUME``. Meanwhile FIFO 2 is flushed, and every position
waiting on 2 returns poisoned. The flag clears at the earliest at the end of the 33rd cycle after
the access cycle of the resume write, once the partition has reloaded its settings and
``stat_live`` is 1. If the reset pulses again before that, bit 2 of ``PC_EVENT`` is set again,
the arming is gone, and the controller repeats the drain and the resume.

The 33 cycles cover the words still inside the partition when the controller writes the resume.
A word takes about 9 ns from its launch by the PHY to ``burst_*``, and beats leave the partition
back to back, so no gap inside the partition is longer than about ten core cycles. Counting
from the resume write also lets settings written before the resume reach the rck side first
(within 20 ns of ``cfg_ack``, see `Settings crossing`_).

These rules close four cases from the design review (S1 to S4 in the design review table), in
which an earlier version of the design could mispair tags and bursts, and the five cases that the
model check found (see `Protocol model check`_).

* After an rck reset, a read still in flight could write its data into the slot of a newer tag.
  Now the pseudo-channel stays blocked until its old reads have come back and the partition has
  been quiet.
* After a core reset, the controller could issue new tags while old bursts were still inside
  the partition. Now every pseudo-channel starts blocked and needs the same resume.
* A burst that arrived before its tag was dropped and shifted the later data by one slot. Now
  the controller issues a read only after its tag handshake, and a beat that finds an empty FIFO
  blocks the pseudo-channel instead.
* A single tag order set both where a burst landed and when it returned. The position in each
  tag separates the two.

Counters and interrupts
~~~~~~~~~~~~~~~~~~~~~~~

Each event that breaks a pair, and each parity or ECC event, is counted per pseudo-channel and
raised on ``irq`` through ``IRQ_STATUS`` and ``IRQ_ENABLE``. ``IRQ_STATUS`` has one
``pc_blocked`` bit for all four pseudo-channels, so block events are also kept per
pseudo-channel in ``PC_EVENT``. The register map and the outcome of events that meet in one
cycle are in the interface specification.

Every counter stops at 0xFFFF. In the ECO 1 block a counter that moves to 0xFFFF also sets
``counter_saturated``, bit 8 of ``IRQ_STATUS``, so that software learns of the stop when it
happens. Release 1.2 has no bit 8.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Four partitions of one 256-bit burst per rck cycle bring 4 x 256 bits x 1.0 GHz = 1,024 Gb/s.
Each read port returns up to two slots per core cycle, 512 bits x 1.0625 GHz = 544 Gb/s, so
the two ports can return 1,088 Gb/s. Each bank is written once per rck cycle through its write
port, which never competes with reads. It must be read once per rck cycle too, which is 16 of
every 17 core cycles, or 94%. That holds when the heads of the two ports fall in four different
banks. The controller's sustained interleave has port 0 alternate pseudo-channels 0 and 1 and
port 1 alternate 2 and 3. Each port's two heads are then in two banks of its own, no bank is
ever shared, and the block returns the full arriving rate. The testbench's ``workload`` run
measures it and must report at least 1,014 Gb/s. On the RTL it reports 1,024.1 Gb/s over its
2,400 ns window.

Random traffic loses bank cycles to conflicts and to pairs of heads in one bank, so its rate
depends on the pattern. The ``backpressure`` run, with random pseudo-channels and ``rdP_ready``
low for 1, 2, 3 and 10 cycles at random, returns 580.6 Gb/s on the RTL. That figure includes the
ready stalls. The rate of random traffic with ready held high has not been measured.

Tag lead
~~~~~~~~

The tag lead is the time from a tag's handshake to its burst's arrival at the top. Two
structures limit it.

* The write-slot FIFO holds an entry from the second core edge after the tag handshake until
  the burst pops it. ``tagP_ready`` keeps room for four entries, because four tags can name one
  pseudo-channel in one cycle, so 28 entries can wait. At one burst per ns per pseudo-channel
  they cover a lead of 28 ns.
* The order queue holds a position from the tag handshake until the port returns it, which is
  about 3 ns after the burst arrives (pick, read and handshake). At two bursts per ns per port,
  64 positions cover 32 ns, which leaves about 29 ns of lead.

The FIFO is the tighter, so the lead must stay below 28 ns. Beyond it ``tagP_ready`` falls
often, and the rate drops to about 28 ns divided by the lead, times 1,024 Gb/s. A lead of
40 ns would cap the block near 720 Gb/s. The rule that the controller must follow is stated in
the interface specification, and the testbench runs ``workload`` within it and ``lead`` beyond
it. The ``lead`` run uses 40 ns from the tag handshake to the launch of the word at the PHY,
about 49 ns to the top, where the estimate gives about 585 Gb/s. On the RTL it returns
571.3 Gb/s.

Bank depth
~~~~~~~~~~

A pseudo-channel must never have more reads outstanding than its bank has slots. This is a
rule for correctness, not only for throughput. The controller may tag the reads of one
pseudo-channel out of position order, and if the bank then runs out of slots, the later
positions can hold every slot while an earlier position waits for one. That earlier position
never fills, the port never moves past it, and the slots are never freed (case M5 in the design
review table).

Each port has at most 64 requests outstanding, so the block has at most 128 = 2 x 64. A bank has
128 slots, so even if every outstanding read targets one pseudo-channel, its bank has a slot for
each, and the rule holds by construction. Any change to the order-queue depth or the bank depth
must keep the bank at least as deep as the two queues together.

FIFO and queue depths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Structure
     - Depth
     - Set by
   * - clock-crossing FIFO
     - 6
     - three core cycles and both pointer paths within four rck cycles, at one burst per rck cycle
   * - write-slot FIFO
     - 32
     - a lead of 28 ns at one burst per ns, plus room for 4 tags in a cycle
   * - order queue
     - 64 per port
     - 64 outstanding requests per port, positions counted modulo 64
   * - bank
     - 128 slots
     - 128 outstanding reads in the block
   * - port register and skid
     - 3 beats per port
     - a pick must land even if ready falls in the next cycle
   * - synchronizers
     - 2 flops
     - fixed by the FIFO loop, no spare cycle

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - capture at R0 to FIFO write at R3
     - 4 rck edges
     - 4 rck cycles
   * - FIFO write to C0 register
     - 3 core edges (plus sampling)
     -
   * - C0 to ``burst_*``
     - 2 core edges
     -
   * - ``burst_*`` to a pick of its slot
     - 1 core cycle
     -
   * - pick to ``rdP_valid``
     - 2 core cycles
     -
   * - head of the order queue to the read port
     - 2 core cycles, 3 after a lost bank turn
     - 4 core cycles
   * - tag handshake to its FIFO entry, busy bit and order-queue entry
     - 2 core edges
     -

Every figure in the table follows from the RTL's pipeline, with the port ready. No simulation
measures them one by one, and the bench checks every return against the floor below, which the
same pipeline sets. From the capture edge to ``burst_*`` a word takes about 3 ns plus five core cycles,
7.7 ns at most, or about 9 ns from its launch by the PHY, and the top writes it one cycle later.
A slot that is at the head of its queue, with the port ready, appears at the port about 11 ns
after its word was captured.

The same pipeline sets a floor that no burst can beat. The PHY launches the last word of a burst
at an rck rise, the partition captures it at the next rise (R0) and writes it to the FIFO at R3,
so the write comes exactly four rck periods after the launch. The first core edge at or after the
write samples the pointer and counts as the first of the three edges to C0, and two more bring the
burst to ``burst_*`` at the fifth. At the sixth edge the bank is written and the order-queue entry
is marked full, the pick is registered at the seventh and ``rdP_valid`` rises at the eighth. The
port takes the beat at the ninth edge, eight core periods after the sampling edge. Queueing,
backpressure and in-order return can only add to this, so every burst must be taken at its read
port no sooner than

.. code-block:: text

   T_min = 4 x T_rck + 8 x T_core = 4 x 1.0 ns + 8 x 0.9412 ns = 11.53 ns

after the rck rise that launched its last word. The bound is exact. The clocks are asynchronous,
so a core edge can meet the FIFO write at any phase, and a burst that finds its position at the
head with the port ready can come arbitrarily close to ``T_min``. The testbench checks the rule on
every burst that returns its own data, in every run, and prints the least margin of each run. In
capture mode the rck side runs on core_clk, so ``T_rck`` is then the core_clk period, and every
burst takes at least one period more than ``T_min``, since the pointer is sampled one edge after
its write.

We rely on this rule to catch a capture edge that is wrong but still gives the right data. A
partition whose rck side runs on the falling edge of rck takes every word half an rck cycle early,
and a burst then beats ``T_min`` whenever a core edge falls into that half cycle.

Deskew window
~~~~~~~~~~~~~

``DESKEW_UI`` is the partition's one sizing parameter. It was planned at 8 UI and is allowed
from 4 to 16. It sets the slip muxes and, above 8, the depth of the slip history, but
throughput does not depend on it. It was set after the first synthesis to bring the block
nearest 97,000 placed cells, and that is 4. The counts that decided it are below (the run
record of the window choice has the commands).

.. list-table::
   :header-rows: 1

   * - ``DESKEW_UI``
     - 4
     - 8
     - 16
   * - partition cells at synthesis
     - 13,014
     - 14,769
     - 18,689
   * - partition flops
     - 4,004
     - 4,256
     - 4,676
   * - block estimate, placed (four partitions at +7.4%, top about 50,000)
     - about 106,000
     - about 113,000
     - about 130,000

The block estimates of the table take the top at about 50,000 placed cells, from its first
synthesis (48,219 cells in run 02), and the window of 4 is the one that comes nearest 97,000. The
counts that the block then reached are under `Cell counts`_. With a window of 4 UI a lane can be
held back by 0 to 3 UI, so the PHY's training must leave every lane within 3 UI of the latest
one.

Cell counts
~~~~~~~~~~~

The specification estimates about 20,000 cells for a partition, 17,000 for the top and about
97,000 placed cells for the block. The partition came in well below its estimate and the top
far above it.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis
     - Placed, before the trees (run 04)
     - Routed (run 18)
   * - ``rdp_pc``
     - 20,000
     - 13,014 (run 02, window of 4)
     - 13,268
     - 15,554
   * - ``rdp_top``
     - 17,000
     - 48,219 (run 02, window of 8), about 46,500 at 4 (46,819 in run 18)
     - 46,203
     - 54,247
   * - block
     - about 97,000 placed
     -
     - 99,275 = 4 x 13,268 + 46,203
     - 116,463 = 4 x 15,554 + 54,247

Before the trees the block is 2.3% above the estimate, even at the smallest deskew window. The
top's size is in its registers. Of its 8,518 flops (run 16), the two read ports' port registers
and skid entries hold 2 x 3 x 534 = 3,204, each beat being 512 data bits with its ids, poison and
valid bits, and the port register takes every bit through a three-way select from the arriving
beat and the two skid entries. The slot crossbar in front of them adds 1,024 four-way selects
(two ports, two lanes, 256 bits). The order queues (1,664 flops), the write-slot FIFOs (1,920)
and the busy bitmap (512) make up most of the rest. Routing adds the clock trees, 3,027 hold
cells at the top (run 18, most of them HB1xp67 on scan hops) and the 1,356 port buffers of the
strip, which take the routed block 20% above the estimate. The planned sizes are corrected to these figures rather than trimming the
function or padding the partition.

Outline
~~~~~~~

``flow/rdp_pc/2_1_floorplan.tcl`` and ``flow/rdp_top/2_1_floorplan.tcl`` compute the outline
from the synthesized netlists. The figures below are those of run 16.

The partition's cells take 2,383.7 um2, each flop counted at the size of its scan twin. With 11%
for taps, repair, trees and hold buffers at 56%, the core needs 4,725 um2, which in the planned
55:105 shape is 49.788 x 95.040 um of whole sites and rows. Four rows (1.08 um) on every side
keep the M5 straps clear of the edge pins, so the partition is 51.948 x 97.200 um (5,049 um2).
It routed at 55.7% (run 12).

Four partitions with 6 um channels, each origin on the 0.432 um placement grid, set the width.
The origins are 0, 58.320, 116.208 and 174.096 um, the last partition ends at 226.044 um, and
the grid makes the block 226.368 um wide.

The height is the port strip (4.32 um), the partition (97.20 um), the band and one set of four
empty rows (1.08 um) under the north edge. The band must hold the top's cells and carry the
write side across its middle, and the larger of the two needs sets it.

* By area, the top's 6,757 um2 of cells (flops as scan twins) with 6% growth at 52% need
  13,774 um2. The 16 SRAMs (4,494 um2) and their logic channels (2,685 um2) come on top, which
  makes 20,952 um2, or 92.56 um over the block's width.
* By tracks, 576 nets cross the middle of the band (512 write data bits, 64 addresses and
  enables). Over the SRAM row only M6 runs horizontally, so they pass in a strip below the row
  on M2, M4 and M6, half of whose tracks are left to the strip's logic. That is 32.1 tracks per
  um, a strip of 17.93 um, the SRAM row at 120.96 um and a band of 54.12 um.

Area wins by 38 um, so 4.32 + 97.20 + 92.56 + 1.08 = 195.16 um, which the 2.16 um vertical grid
makes 196.560 um. The block is 226.368 x 196.560 um = 44,495 um2, with the top's rows 51.0%
used (run 16). The locked limits now cap the outline at 44,500 um2, so a closure fix must find
its room inside it. Against the first estimate of about 240 x 160 um the band is nearly twice as
tall, because the top has nearly three times its estimated cells.

The channels between partitions are 6 um in the plan, half the specification's 12 um, and the
grid makes them 6.372, 5.940 and 5.940 um. Between the SRAMs of a column the logic channels are
8.49 um in the outer columns and 9.78 um in the inner ones (run 16), the column's width less four
SRAMs and their halos, shared by two channels.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The 2% static limit is shared as 0.3% inside a partition and 1.7% at the top, because the drops
of the two levels add. The first split was 0.4% and 1.6%. The routed partition reads 0.212% on
VDD and 0.153% on VSS (run 12), so 0.3% keeps some margin there and gives the rest to the top,
whose mesh between the bump rows carries most of the drop.

M8 and M9 carry nothing but the grid, so their straps are as wide and as dense as the deck
allows, 2 um wide (M8.W.5) with 1 um between long edges (M8.S.8), a VSS and a VDD strap in every
6 um. Each rail then has a third of each layer at 0.4 ohm a square. The NoC takes 8 of every 24
M7 tracks, in bundles every 1.536 um, and every supply shape on M7 and every stack from M5 to M8
stays in the free stretch between two bundles. The standard-cell rails are fed by a VDD and VSS
pair of M5 straps every 3.072 um, in every second stretch. M5 straps twice as dense would take a
fifth more of M5's tracks for about 2 mV (the grid probe of record 16). The partitions are fed
by M7 straps, VDD and VSS in alternate stretches, down to their M6 pins.

With the straps at their limit, the drop is set by the bump map, that is by the distance from a
load to the nearest bump row of its rail. The integration notes give the map (a bump every
30 um, VDD and VSS in alternate rows) and its figures. With its feed points, the sign-off IR check
on record 16's routed database read 5.7 mV (0.82%) on VDD and 9.5 mV (1.36%) on VSS outside the
port strip, against 11.9 mV (1.7% of 0.7 V). That run used a scratch copy of the sign-off
configuration.

Clock insertion
~~~~~~~~~~~~~~~

The plan under `The core tree`_ shares the 590 ps between about 300 ps from the block pin to the
partition pins and about 220 ps inside a partition. Run 12's partition tree reaches its flops
281 ps after its pin on average at SS, 61 ps over that plan, because it is balanced against the
test branch through the rck tree (187 ps). The planned 300 ps at the top would still fit, at
581 ps, but with 9 ps to spare. The top's tree therefore puts each partition pin 281.4 ps ahead
of the flops' mean, rather than at a fixed 300 ps, so the partitions' flops land with the top's.
In run 16 that put the partition pins about 190 ps from the block pin (flops' mean 470.1 ps less
281.4 ps, after the tree stage). Extracted at SS, the block's flops then land 441.6 to 573.5 ps
from the pin, 483.7 ps on average, and insertion is 573.5 ps against 590. The latest were the
order-queue flops, which run 16's tree balanced 50 ps late and the flow no longer does. The lead
of the SRAM write clocks over the flops is derived under `The core tree`_.

Closure margins
~~~~~~~~~~~~~~~

Sign-off passes at zero slack, but closure aims higher, so that a rebuild or the difference
between two ways of timing the block cannot take a level below zero. Release 1.0 closed the top
at +5.1 ps of setup at SS and +3.2 ps of hold at FF (record 18). A clean build of the same design
read -0.65 ps and +0.90 ps, and three pins came out 2.9 ps over the 320 ps slew limit that record
18 had kept 0.6 ps under. Record 18's stages had been built on earlier commits, so that
difference of 5.7 ps of setup and 2.3 ps of hold bounds what a rebuild moved. Its cause was top
synthesis, which wrote its netlist in an order that changed from run to run; with the netlist
in a canonical order, two builds of one commit agree byte for byte in their final databases
(record 19). The margins below are kept all the same, since a new tool version or machine can
move a build as much. Paths from a partition add a second
difference. The partitions' Liberty views read them up to 32 ps more optimistic than flat timing
on record 17's routed top, where the port budgets' reference register also differs by up to
2.2 ps between the two.

From these the top closes to the following, and sign-off and flat timing are read against them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Margin
     - Stage that aims at it
   * - setup at SS, in sign-off and in flat timing, both modes
     - 15 ps
     - func SS Vt ECO: 47 ps on paths from a partition (15 + 32), 20 ps on the rest (15 + 5);
       setup repair before and at global route with the partitions' arcs derated 8% late (5% +
       3% for the views' 10 ps optimism on their outputs)
   * - hold at FF, in sign-off and in flat timing, both modes
     - 5 ps
     - placed repair at 10 ps, shift hold at 12 ps (none on nets of functional paths with under
       50 ps of setup), repair at global route at 12 ps, Vt ECOs at 7 ps in every mode and corner
   * - slew at SS on a routed pin
     - 32 ps (10% of 320 ps)
     - repair at 30% before and after global route, routed slew ECO on pins within 20 ps
   * - setup at SS inside the partition
     - 10 ps
     - the partition's repair at 10 ps; its builds repeat exactly (record 19)

Run 19 reached the partition's margins (setup +14.7 ps, hold +5.7 ps) and the slew margin at
the top (worst 285.4 ps), but not the top's setup and hold margins (+7.4 ps and -0.015 ps at
sign-off, -2.7 ps of setup in flat timing). Run 20, the clean build of release 1.1, reached them
all: setup +15.95 ps at sign-off and +19.7 ps in flat timing at SS, hold +5.85 ps at sign-off
and +7.0 ps in flat timing at FF, worst slew 264.1 ps.

Cells on paths with under 60 ps of setup slack at SS, and drivers of nets whose slew at SS is
over 240 ps, are never slowed for hold, so that hold repair cannot eat the setup or slew margin.

Resets
------

Every domain has its own reset. ``core_rst_n`` resets the core side of every partition and all
of the top. ``rckK_rst_n`` resets the rck side of partition ``K``. Each is asserted
asynchronously and released through a two-flop reset synchronizer (``rdp_reset_sync``) in its
own domain, so internally a reset ends two clock edges after its pin rises, or three if the
release falls in the sampling window. Functional flops use synchronous reset or none, because
no ASAP7 scan flop has an asynchronous reset. No port accepts a transfer while the logic behind
it is in reset.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Item
     - Core reset
     - rck reset of partition K
   * - PHY words of a partition
     - dropped at R0 for every partition until settings are reloaded
     - dropped at R0 for partition K until settings are reloaded
   * - R0 to R3 valid flags, lost count
     - cleared in every partition (through the synchronized core reset)
     - cleared in partition K
   * - slip history
     - not reset, refilled by the PHY words that R0 captures while the settings load
     - the same
   * - clock-crossing FIFO
     - held empty in every partition
     - held empty in partition K, entries not yet read are lost
   * - C0 to C2, ``burst_*``
     - C0 to C2, ``burst_valid``, ``burst_lost``, ``burst_poison`` and ``stat_*`` cleared,
       ``burst_data`` not reset
     - beats shown before ``stat_live`` falls, about three core edges after the pin, are taken
       as usual. The stages are cleared at that edge, and the flush retires the slots of the
       bursts still inside
   * - settings transfer
     - request and acknowledge cleared, dirty set, reload after release
     - the same, for partition K
   * - ``stat_live``
     - 0 until reloaded
     - 0 for K until reloaded
   * - settings registers ``SLIP_p_n``, ``LANE_CTRL_p``
     - reset to 0, so the rck side loads zeros after release
     - kept, and loaded again after release
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``, ``PC_EVENT``, every counter
     - reset to 0
     - kept, K's events are counted and set bit K of ``PC_EVENT``
   * - blocked flags
     - set for every pseudo-channel, arming cleared
     - K set, others unchanged
   * - slot busy bitmap
     - every slot FREE
     - unchanged, K's slots return to FREE as their poisoned entries are read
   * - write-slot FIFOs
     - empty
     - FIFO K flushed, each normal entry retired as poisoned
   * - order queues, head pointers, head windows
     - every entry invalid, heads at position 0
     - unchanged, both ports keep running
   * - turn bits
     - port 0 first
     - unchanged
   * - port registers and skid entries
     - empty, ``rdP_valid`` 0
     - unchanged
   * - ``tagP_ready``
     - 0, rises within two cycles after release
     - unchanged, tags for K return poisoned
   * - register port
     - ``cfg_ack`` and ``irq`` 0, a request still held at release is served after it
     - unchanged
   * - SRAM contents
     - kept, but no slot holds valid data
     - kept

After a core reset the controller numbers positions from 0 again on both ports and must drain
and resume each pseudo-channel before it sends tags whose reads it will issue.

Clocking
--------

The core tree
~~~~~~~~~~~~~

``core_clk`` enters on the north edge of the block. The top's tree is planned at about 300 ps
from the block pin to each partition's ``core_clk`` pin, and the partition's own tree at about
220 ps from that pin, which keeps insertion under the 590 ps limit with 70 ps to spare. The
top's own registers are balanced to the same total, so flip-flop skew stays under 80 ps inside
a partition and under 100 ps across the block. Skew is counted on flip-flop clock pins. SRAM
clock pins are reported against their planned offsets.

The SRAM read clocks are balanced with the port registers, because the read, its wire and the
slot select share one cycle before the port flops. The SRAM write clocks are taken 100 ps
early, which is what the SRAM's 50 ps write hold needs against the partitions' burst data at
FF. The shortest paths into the write pins are the ``burst_data`` bits, from the partitions'
output flops a few um south of the SRAM row to ``wdata_in``. At SS the tree puts the write
clocks on their target, but at FF the partitions' launch clocks come out later against the
top's hung SRAM clock pins, because the partitions' own trees and the top's buffers scale
differently. In record 16, with the 100 ps lead, the worst such path at FF had its SRAM clock
58.5 ps after the launching flop's clock and kept -1.1 ps of hold even with two hold buffers.
A 50 ps lead, tried in run 17's first placement, took 3,162 hold buffers against record 16's
1,439 and the top to 52.2% utilization at global route, against its 52% limit. So the lead stays
at 100 ps. Setup on these pins is then no concern: at global route the address pins kept
333 ps, the enables 262 ps and the data 518 ps at SS with the 50 ps lead, so about 50 ps less
with 100.

The write address now starts from a register. The first plan read it straight from the slot
FIFO's 32-entry head multiplexer in the strip, and those paths missed setup by 59 ps in the
routed block of record 16. The head is now registered in the slot FIFO (review case H1), so a
write still lands in the cycle of its burst. The RTL gives each SRAM its own copy of the head
slot, but synthesis merges the four copies of a bank (review case H3), so in the netlist the
head register's slot bits drive a bank's four SRAMs. We keep it so rather than force the copies
apart: copies would load the head's next-state path, the block's worst in flat timing, and the
shared bits leave 262.6 ps of setup at SS and 27.3 ps of hold at FF at the ``waddr_in`` pins on
run 19's routed block. The write enable, likewise, comes through a few gates rather than from a
register beside each SRAM (review case H5), with 181.3 ps of setup and 85.0 ps of hold there.

The rck trees and capture
~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has its own rck tree, planned at about 150 ps of insertion at SS and 90 ps at FF
against the 350 ps limit. The capture flops sit on one low-skew branch. Skew across the whole
partition must stay under 80 ps, and we aim at 50 ps.

The PHY launches a word on the rck rise with a clock-to-output time of 60 to 380 ps at our pins,
so the word is valid from 380 ps to 1,060 ps after its launching edge, and we capture it on the
next rise. Every data bit passes the same matched delay, made longer than the rck insertion at
every corner, about 180 ps at SS and 105 ps at FF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Data at the R0 flop
     - Capture clock at the R0 flop
     - Setup side
     - Hold side
   * - SS
     - 560 to 1,240 ps
     - 1,150 ps
     - 590 ps, about 500 ps after OCV, setup time and uncertainty
     - 90 ps, about 50 ps after OCV, hold time and uncertainty
   * - FF
     - 485 to 1,165 ps
     - 1,090 ps
     - large
     - 75 ps, about 50 ps after OCV, hold time and uncertainty

Without the delay, the next word would reach the flop before the delayed clock at both corners
and hold would fail. The article "Media-independent interface", in its section on RGMII,
describes the same practice for a forwarded clock, a deliberate delay between clock and data so
that the receiving flop meets setup and hold. We put the delay on the data, inside the block,
and make it identical for every bit. Note that the edge is not centered in the eye. It sits
about 250 ps late of center at SS, because a longer string would add lane-to-lane spread. The
data-to-clock arrival spread across the 42 lanes must stay under 40 ps at SS and FF, since the
PHY trains each lane at its own boundary and assumes the block adds no lane-to-lane offset. With
one string per bit and one branch for all capture flops, the spread is the string mismatch plus
the skew of that branch.

Port timing budgets
~~~~~~~~~~~~~~~~~~~

Core-clock budgets count from the mean clock arrival at our registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output loads 5 fF.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget outside
     - Left inside the 941 ps cycle
   * - tag inputs to their registers
     - 470 ps input delay
     - 441 ps, less 30 ps of uncertainty and the flop setup
   * - read port outputs
     - 425 ps output delay
     - 486 ps for clock-to-output and wire, less uncertainty
   * - ``rdP_ready`` to the port and skid register enables
     - 380 ps input delay
     - 531 ps for the fanout to about 1,100 enables
   * - SRAM read to port register
     - none
     - about 600 ps for the wire and select after 240 ps of derated clock-to-output
   * - ``burst_*`` to SRAM write pins
     - valid 250 ps after the mean clock at the partition
     - about 510 ps, with the write clock 100 ps early

The SRAM figures rest on the kit's typical-only Liberty model of ``fakeregfile_128x64``
(218 ps clock-to-output) and are estimates.

Scan clocking
~~~~~~~~~~~~~

The kit's scan flops check D with no condition on SE, so mode ``shift`` also times every
functional path at ``scan_clk``, the rck to core crossings and the partition boundary included.
We therefore hang every register on one tree in test mode. The top's clock mux selects
``scan_clk`` at the root of the core tree, and the partitions' ``core_clk`` pins are fed from
that tree. Inside a partition the rck mux selects the ``core_clk`` pin in test mode, through a
branch buffered to match the core tree. Capture is ``test_mode`` 1 and ``scan_en`` 0 on the same
clock.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the ``rdp_clock_gate`` wrapper, with the test enable
on ``scan_en``. They gate the FIFO entries, the ECC stage registers, the order-queue entries, the
port and skid registers and the configuration registers.

Floorplan
---------

The outline is a wide rectangle. The four partitions sit along the south edge, which abuts the
PHY, in order ``u_pc0`` to ``u_pc3`` from west to east, with channels of 6 um between them. A
strip of 16 rows (4.32 um) between the edge and the partitions holds one buffer for each PHY,
word-clock and reset port, the same cell for every one of them, so that every port has a buffer
and the partition's matched capture delay is shifted alike for every bit. The core stops four
rows short of the north and south edges, where the pins keep the M5 straps from reaching the
last rails. The
north band holds the 16 SRAMs and the top logic, with the tag, read, register, clock and scan
pins on the north edge. Partitions route up to M6 and the top up to M7. The base die's NoC
crosses the block on M7, so one third of the M7 tracks are blocked over the whole outline by a
regular pattern of routing obstructions. M8 and M9 carry power.

The band is arranged by bit slice, not by bank. Slice column ``k`` holds SRAM ``k`` of every
bank, the crossbar for those 64 bits and the port registers for bits ``64k`` to ``64k+63`` of
each slot, with those pins on the north edge above it. The critical read path then stays inside
one column. The long wires are on the write side, where a burst from partition ``p`` spreads
across the band with a whole cycle to spare. In each column the SRAMs stand in mirrored pairs
whose pin edges face a shared logic channel. Queues, slot state and registers sit in the middle
of the band, and each partition's settings registers sit above that partition.

The band's height is set by horizontal tracks, not by the SRAM height. Each partition sits
under roughly one slice column, so partitions 0 and 1 each send 128 bits east across the middle
of the band and partitions 2 and 3 each send 128 bits west. With the write addresses and enables
that makes about 580 nets. The SRAM
(8.36 x 33.6 um) blocks M1 to M4, so over the SRAM row only M6 runs horizontally, 525 tracks at
the 64 nm pitch. A routing strip of about 15 um between the partitions and the SRAM row adds
about 230 tracks on M6, 310 on M4 and 410 on M2, and it also holds the write-side logic. M6
carries no power over the band.

.. list-table:: First estimate of the outline
   :header-rows: 1

   * - Item
     - Estimate
   * - partition
     - about 55 um wide and 105 um tall at 56% utilization
   * - band
     - about 55 um tall (33.6 um SRAM row, 15 um strip, pin rows)
   * - block
     - about 240 x 160 um (four partitions and three 6 um channels wide)

The outline is not fixed by these figures. The floorplan scripts compute it from the cell areas
after synthesis, the partition utilization of 56% and the top's 52%, as derived under
`Outline`_.

In a partition, the capture flops and their delay strings fill the first rows along the south
edge, each lane beside its own eight pins, with the ``rck`` pin in the middle of the PHY pins.
The slip and repair logic spreads north of them, the FIFO sits in the middle, and the core side
ends at the north edge, where the ``burst_*`` pins face the band. The PHY pin order is written
with the PHY's black-box view and is the same order as the partition's south pins.

The top's grid has M8 and M9 straps over the whole block and reaches the partitions' M6 supply
pins through M7. Both layers carry only power, so their straps are 2 um wide, the deck's
largest, at a 6 um pitch. The standard cells are fed by M5 straps in the stretches between the
NoC bundles, which rise to M8 through via stacks of at most six cut rows, since a taller stack
leaves an M6 pad over the rule's 640 nm. The grid is fed at points 2 um apart along the M9
straps under each power bump of the die above, at the bump pitch stated in the integration
notes. The static drop limit of 2% is shared as 0.3% inside a partition and 1.7% at the top,
with each SRAM counted at 2.5 mW (see `Power grid and IR drop`_).

Test
----

Every functional flop is scanned, and the reset synchronizer flops are the only ones outside the
chains. Chains stay within one level and one clock tree. Each partition has eight chains and the
top twelve, 44 in all, and no chain has more than 800 flops. Scan input and output bits
``8K+7`` to ``8K`` belong to partition ``K`` and bits 43 to 32 to the top.

Verification
------------

The Python reference model in ``model/`` is written from the rules above. The self-checking
testbench of ``rdp_top`` is written from this specification and the interface specification,
and it checks every returned slot against the model. Its runs are listed below. Every run
passed on the RTL in the ``bench`` check of record 16's whole sign-off. The reset runs answer
each block event through ``PC_EVENT``, one of them with a new block while a resume is armed, and
the ``cfg`` run aims block events at the cycle of a ``PC_EVENT`` write. Since record 16 the RTL
registers the write-slot FIFO head and takes the SRAM write addresses from that register, which
changes nothing that the ports show.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - the sustained interleave at one burst per rck cycle per pseudo-channel, within the tag lead
       rule, printing ``FIGURE return_gbps``
   * - ``backpressure``
     - random traffic with ``rdP_ready`` low for 1, 2, 3 and 10 cycles
   * - ``deskew``
     - slip and repair settings, and every value of the repair lane field (0 to 63, spread over
       the four pseudo-channels) with two reads per pseudo-channel after each. Lane ``j`` is
       shifted when ``j >= r``, and that compare ignores the bits of ``r`` below the lowest zero
       bit of ``j`` (bit 0 for an odd ``j``). Every other bit of ``r``, inverted in the compare
       of one lane, steers that lane wrongly for some value of the sweep, and
       ``tests/cases/bench`` shows four such faults failing the run
   * - ``ecc``
     - single, double and triple bit errors, parity errors and DBI
   * - ``rck_reset``, ``core_reset``
     - each reset alone in mid-traffic, and an access in the first cycle after it ends
   * - ``cfg``
     - the register port and every register, and ``CNT_TAG_ERRORS`` run into saturation by four
       position errors per cycle, then cleared. Meanwhile the sixteen counters of the
       pseudo-channels saturate on bursts with parity, corrected and uncorrectable errors that
       the blocked pseudo-channels drop, and each is read below 0xFFFF, at it, past it and
       after a clear
   * - ``protocol``
     - tags to busy slots, bursts with no tag and position collisions
   * - ``conflict``
     - bank conflicts between the ports
   * - ``reuse``
     - slot reuse with complementary data
   * - ``lead``
     - a tag lead beyond the rule, printing ``FIGURE return_gbps``, then every write-slot FIFO
       filled to its 32 entries and one to 29, with ``tagP_ready`` checked against the count of
       entries
   * - ``reorder``
     - requests A, B, C read from the DRAM as A, C, B

Protocol model check
--------------------

The slot, tag and in-order return protocol was model-checked in Murphi before the top's RTL was
written. There are two models. The message model takes one message or event per step and covers
the controller, the DRAM, the partitions and the top's rules for tags, beats, blocking and
resume. The pipeline model takes one core cycle per step and covers the top's tables as the read
side uses them. ``make model`` builds both with rumur and runs them outside CI, with four threads
and a limit of 300 s per model. It also runs each model with planted faults and with the earlier
forms of the rules that the models broke, and it passes only when both models pass and every one
of those runs ends in its error.

The message model
~~~~~~~~~~~~~~~~~

The model is run with two pseudo-channels of two slots each, two ports with two positions each,
a write-slot FIFO of two entries, one beat held inside a partition and one read in the DRAM per
pseudo-channel. Port 0 reads both pseudo-channels, while port 1 reads only pseudo-channel 1 and
has one read outstanding. Lost beats and rck resets happen on pseudo-channel 0 only, and a path
has at most two resets (an rck reset of pseudo-channel 0 or a core reset).

The controller numbers the requests of each port in order, chooses the pseudo-channel and sends
the tags of one pseudo-channel in any order, which is how a DRAM reorder (A, B, C read as A, C,
B) appears here. It issues a read only after its tag handshake, and each pseudo-channel returns
its reads in tag order. ``tagP_ready`` is modelled as room in every write-slot FIFO. The top
follows the rules of `Tags`_, `Write-slot FIFO and burst writes`_ and `Blocked pseudo-channels`_,
and the read ports return in position order. The model checks:

* ownership: a slot has at most one owning order-queue entry and is busy exactly while it is
  owned, every normal FIFO entry points at its own waiting owner, and a controller that keeps the
  rules never causes a busy or position error
* data: a burst is written only into the slot named by the tag of its own read, and every return
  without poison carries its own read's data from an owning entry
* order: each port returns its positions in request order, with the id of the tag
* that a controller that keeps the rules never causes a beat with an empty write-slot FIFO
* that no state deadlocks, and that from every state a state can be reached in which every
  position has returned and nothing is outstanding

The pipeline model
~~~~~~~~~~~~~~~~~~

The model is run with two banks of two slots, two ports with three positions each (port 1 with
one read outstanding), a head window of two entries, a write-slot FIFO of two entries and a port
register with one skid entry. A port then picks only when its held beats plus the beat in flight
are at most 1, which is the design's rule of capacity less one at a smaller capacity. The model
holds the order queue by position, the registered head window, the write-slot FIFO, the busy
bitmap and the turn bits. Each cycle it makes the picks of `Order queues, head window and
picks`_, reads the SRAM in the pick cycle and lands the data in the next, clears the busy bit at
landing and applies the occupancy rule. ``rdP_ready`` and the bursts of each bank are free
inputs, one tag is accepted per cycle, and burst writes are forwarded into the window. The model
checks:

* that every read in flight has a free place to land
* that picks and returns follow position order, with one read per bank per cycle
* that a picked slot holds its own data, and that no slot is read and written in one cycle
* that the window equals the order queue at the head in every cycle, so a slot written in cycle
  ``t`` is seen full in ``t + 1``
* that a head denied its bank is granted in the next cycle

The pipeline model arbitrates the banks in one round, in which every pick claims its bank at
once, the turn holder wins a bank claimed by both ports and a port whose first pick loses drops
its second. The two-round rule of `Order queues, head window and picks`_ came after the model
run and has not been checked in the model yet.

Runs
~~~~

The figures below come from one ``make model`` run unless the table says otherwise. The machine
was shared with other jobs, so the times are pessimistic.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes
     - Result
     - States
     - Time
   * - message
     - as above
     - pass
     - 1,557,577
     - 73 s
   * - pipeline
     - as above
     - pass
     - 637,171
     - 73 s
   * - pipeline, outside ``make model`` on three threads
     - four positions, port register and two skid entries, write-slot FIFO of one
     - pass
     - 3,278,274
     - 520 s
   * - pipeline, outside ``make model``
     - three slots per bank
     - pass
     - 2,465,321
     - 282 s
   * - message, outside ``make model``
     - DRAM depth 2, two reads outstanding on port 1
     - stopped, no error, not complete
     - 9.7 to 15 million explored
     - over 300 s

The run with the design's own port capacity and the run with three slots per bank are kept out
of ``make model`` because they take close to or over five minutes. The larger message model was
stopped, so it counts as not run.

Each model is also run with a planted fault, and each planted fault is caught.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
   * - a lost beat does not pop the write-slot FIFO (message model)
     - a burst written into a slot that its tag did not name
   * - picks ignore the port occupancy (pipeline model)
     - a read in flight with no place to land
   * - the head window does not take the same cycle's burst writes (pipeline model)
     - the window differing from the order queue at the head
   * - turn bits never flip (pipeline model, three slots per bank)
     - a head denied its bank twice in a row

With two slots per bank a port cannot claim one bank in two cycles running, so the fairness
check can only fail in the runs with three slots per bank.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model leaves out:

* cycle timing and the length of the quiet timer, which it abstracts as expiring only once the
  partition is empty
* ECC poison, which only rides with the data
* several tag lanes in one cycle, so the rule for a slot named by an earlier lane of the same
  cycle is not exercised
* the register port
* lost counts above 1, rck resets of pseudo-channel 1, more than two resets on a path and port 1
  reading pseudo-channel 0
* a beat that reaches the top in the cycle in which ``stat_live`` falls (a fall blocks at once
  and clears the partition's beats)

The pipeline model leaves out:

* the tag input register and the lead of ``tagP_ready`` (a tag is processed in its own cycle and
  is sent only when its FIFO has room)
* discard entries, poison, lost beats and resets, which the message model covers
* more than one tag per cycle, the choice of slot (the lowest free slot is used) and a window of
  more than two entries
* bursts for which no FIFO entry exists

Counterexamples and the rules they produced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first models followed the rules as they were then written, and five of those rules failed.
Each failing form is kept as a setting of the model, and ``make model`` requires its error. They
are cases M1 to M5 in the design review table.

M1, quiet timer restarted by beats only. After a core reset a read to pseudo-channel 0 is still
in the DRAM. Its word reaches the PHY pins, the controller writes ``PC_RESUME``, and because the
timer expired long ago the flag clears at once while the burst is still inside the partition. The
beat then finds an empty FIFO. Had a tag been accepted in between, the stale burst would have
taken its slot. Rule: the quiet timer also restarts on the resume write, and 32 cycles exceed
the time from the PHY pins to ``burst_valid`` (four rck cycles, two synchronizer cycles and C0
to C2).

M2, tags between seeing the block and seeing the clear. After a core reset the controller writes
the resume and then tags pseudo-channel 0 while it is still blocked. The entry returns poisoned
with no FIFO entry, the flag clears, and the controller issues that read, since it now comes
after the clear. Its beat finds an empty FIFO. Rule: from seeing a pseudo-channel blocked until
seeing it clear, the controller sends no tag for it, and from seeing it blocked it never issues
a read that it had not issued before.

M3, a controller that polls ``PC_STATUS`` for the clear. The resume is written and the flag
clears, but an rck reset blocks the pseudo-channel again before the controller reads
``PC_STATUS``. The controller waits for a clear that never comes, and its position never tags, a
deadlock. Rule: every block event is kept per pseudo-channel in ``PC_EVENT``, and the controller
answers every event, with a drain and a new resume whenever ``PC_STATUS`` shows the
pseudo-channel blocked.

M4, an armed resume that stays armed. The resume is written, an rck reset follows, the flag
clears, and the controller writes the resume again although the pseudo-channel is clear. A later
rck reset blocks it, a tag and read are issued before the controller sees that, and the stale
arming with an expired timer clears the flag before that read's beat arrives, which then finds
an empty FIFO. Rule: a resume for a pseudo-channel that is not blocked is ignored, and every
block event cancels the arming.

M5, more reads outstanding to one pseudo-channel than its bank has slots. Ports 0 and 1 each
send positions 0 and 1 to pseudo-channel 1, and the controller tags both positions 1 first.
They take both slots, positions 0 get none, and the heads never fill, a deadlock. Rule: a
pseudo-channel never has more reads outstanding than its bank has slots (see `Bank depth`_).

One more trace was a fault of the message model itself. A one-bit generation tag on queued reads
aliased and made a stale read look current. The model now marks the in-flight reads of returned
positions as stale instead.

Decisions the modelling forced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing the models needed these decisions, which this specification now states.

* The crossed case of the example in `Order queues, head window and picks`_ left both banks idle
  under one-round arbitration. That loses throughput only, but it is why first picks are now
  arbitrated before second picks.
* The beat in flight in the occupancy rule is the one beat picked in the previous cycle, and the
  rule, held beats plus that beat at most capacity less one, is checked from registers.
* A busy bit clears at the end of the landing cycle, while the controller frees a slot only when
  the read port returns it, which is always later. With a controller that keeps the rules, a tag
  therefore never meets its slot in the cycle of the clear.
* A tag is tested for a position error before the blocked and busy tests, and a position error
  for a blocked pseudo-channel gets no FIFO entry.
* A read that was not yet issued for a position that has already returned poisoned is never
  issued (rule M2 makes this part of the controller's rules).
* Every poisoned return carries the ``{pc, slot}`` of its tag, also when the entry does not own
  the slot.

ECO 1: counter saturation interrupt
-----------------------------------

Software that polls the counters cannot tell a counter that has stopped at 0xFFFF from one that
saw exactly 65,535 events, and it learns of the stop only at its next poll. ECO 1, the first
change after release 1.2, reports the stop as an interrupt.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - In the ECO 1 block
   * - ``IRQ_STATUS`` bit 8, ``counter_saturated``
     - set at the end of a cycle in which any of the 17 counters moves to 0xFFFF from a lower
       value, W1C like bits 0 to 7
   * - ``IRQ_ENABLE`` bit 8
     - enables bit 8 onto ``irq``, with the timing of bits 0 to 7
   * - ``INFO`` ``[15:8]``
     - version 0x02 in place of 0x01, so ``INFO`` reads 0x00000204 at the block's window of 4

The ports, the partitions and every other register keep the behaviour of release 1.2. The
interface specification gives the bit's cycle and its outcome where it meets a counter write, a
W1C write, a step of ``CNT_TAG_ERRORS`` past 0xFFFF, a counter held at 0xFFFF or a reset.

Making the change
~~~~~~~~~~~~~~~~~

Release 1.2 is frozen. Its RTL, testbench and scripts stay as they are, so ``make`` still builds
it exactly. ECO 1 is made as a base-layer ECO on the routed top of release 1.2, so it adds new
cells rather than rewiring spare ones. The layout has no spare cells, because both levels sit at
their utilization limits. The partitions are not touched.

The RTL change is the patch ``eco/eco1_rtl.patch`` and the reference model's is
``eco/eco1_model.patch``. Neither is applied to the released files.
``python3 scripts/eco_source.py eco1 build/eco1/src`` copies the released RTL, testbench and
model, applies every ``eco/eco1_*.patch`` to the copy, and writes a ``design.json`` beside it
that names the copied files, so that synthesis and sign-off of the ECO read the patched design.
The RTL patch changes three modules:

* ``rdp_event_counter`` gets an output ``reaches_full``, the detector below
* ``rdp_status_registers`` widens ``IRQ_STATUS``, ``IRQ_ENABLE`` and their write data to nine
  bits, sets bit 8 from the OR of the 17 detectors and reads back version 0x02
* ``rdp_top`` passes bit 8 of the register write data to the status registers

The detector
~~~~~~~~~~~~

The obvious detector compares the counter's next value with 0xFFFF. That needs the counter's
sum, and repeating the 17 adders next to the status registers would take more area than the
top's rows have left. Each counter therefore flags the cycle from its registered count and its
increment, which are nets that already exist::

    reaches_full = !clear && (&count[15:3]) && count[2:0] + increment >= 7 && count != 16'hffff

The increment is at most 7, so a count whose bits ``[15:3]`` are not all ones (0xFFF7 or less)
cannot reach 0xFFFF in one cycle. When they are all ones, the count reaches 0xFFFF exactly when
its low three bits plus the increment reach 7. The last term leaves out a counter that already
holds 0xFFFF, and the first one a counter that is being cleared, since a clear keeps only the
cycle's increment of at most 4. For a pseudo-channel counter, whose increment is one bit, the
detector is true when the count is 0xFFFE and its event comes without a clear. For
``CNT_TAG_ERRORS`` it is true when a count below 0xFFFF plus up to four errors reaches or passes
0xFFFF. For example, 0xFFFD with three errors saturates, and 0xFFFA with four gives 0xFFFE and
does not.

With the one-bit increment folded in, the detector is about six gates a counter, and
``CNT_TAG_ERRORS`` needs a few more for its three-bit sum. The OR of the 17 detectors, the two
new flops and their next-state logic come on top.

The reference model
~~~~~~~~~~~~~~~~~~~

With ``eco/eco1_model.patch`` the model reads version 0x02 and keeps bit 8 in ``IRQ_STATUS`` and
``IRQ_ENABLE``. It counts one event at a time, so a step of four tag errors is four single steps,
and the step from 0xFFFE to 0xFFFF sets the bit. A register write is applied before the events
of its cycle, which gives both rules of the interface specification: a cleared counter keeps the
cycle's increment, and a set in the cycle of a W1C write wins. The patch's tests cover each of
the 16 pseudo-channel counters reaching 0xFFFF, ``CNT_TAG_ERRORS`` from 0xFFF8 to 0xFFFF with
zero to four errors, a clear, a W1C write and a core reset meeting a saturation, a counter held
at 0xFFFF, and ``irq``. They also check the detector's equation above against the model for every
count, with increments 0 to 4 for ``CNT_TAG_ERRORS`` and 0 and 1 for a pseudo-channel counter.
