======================================
HHD interface specification
======================================

HHD takes one digest per cycle from each of four ingress pipes, counts the bytes of every flow
in a seeded count-min sketch, and keeps the flows with the largest estimates in a candidate
table. Each change of the table leaves as an event on the report stream. This document gives
everything that you can see at the ports and registers, and every rule that a testbench needs to
predict it. The reference model ``model/hhd_model.py`` implements these rules in slot order.

Parameter
=========

==========  =======  =====  ==============================================================
Name        Default  Range  Meaning
==========  =======  =====  ==============================================================
``ROWS``    2        2..4   Sketch rows. Each row has six bank macros.
==========  =======  =====  ==============================================================

The default of two rows was set by the first synthesis (see the plan's Sizes section). Rows that
are not built do not take part in the minimum. Their seed registers can still be
written and read, and their macros read as passing in ``BIST_FAIL``.

Ports
=====

In the table, ``p`` is the pipe number, 0 to 3. Every core port is sampled or driven on the rising
edge of ``clk_core``, every AHB port on the rising edge of ``clk_fabric``.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1.475 GHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - Fabric clock for AHB-Lite, 500 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low. It may fall at any time and is synchronized inside.
   * - ``dig<p>_valid``
     - in
     - 1
     - ``clk_core``
     - A digest is presented in this cycle
   * - ``dig<p>_key``
     - in
     - 104
     - ``clk_core``
     - Flow key, valid with ``dig<p>_valid``
   * - ``dig<p>_len``
     - in
     - 14
     - ``clk_core``
     - Byte length, 0 to 16,383, valid with ``dig<p>_valid``
   * - ``dig<p>_credit``
     - out
     - 1
     - ``clk_core``
     - One credit returned in each cycle in which it is high
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - An event is presented on ``rpt_data``
   * - ``rpt_data``
     - out
     - 128
     - ``clk_core``
     - Report event
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - The receiver takes the event in a cycle in which both are high
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fabric``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fabric``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fabric``
     - Transfer type. NONSEQ and SEQ are transfers, IDLE and BUSY are not.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fabric``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fabric``
     - Transfer size. Only 2 (32 bits) is legal.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fabric``
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fabric``
     - The previous transfer on the bus has completed
   * - ``ahb_hresetn``
     - in
     - 1
     - ``clk_fabric``
     - Fabric reset, active low, released synchronously to ``clk_fabric``
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fabric``
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fabric``
     - Low for a wait state
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fabric``
     - High for an ERROR response
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. It also enables every clock gate.
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode. It bypasses the core reset synchronizer.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. They are 0 in the RTL, because chains are stitched after placement.

Hold ``scan_en`` and ``test_mode`` low in functional operation. With ``test_mode`` high and
``scan_en`` low the block works as in functional operation, except that ``rst_core_n`` resets the
core without the synchronizer, so it must then rise and fall away from the rising edge of
``clk_core``. AHB-Lite signals that are not listed (``HBURST``, ``HPROT``, ``HMASTLOCK``) are not
used by the block.

Digest links and credits
========================

Each pipe has its own credit-based link. A sender starts with no credit, holds at most 8, and
presents a digest (``dig<p>_valid`` high for one cycle) only while it holds a credit, which the
digest consumes. A credit arrives as one cycle of ``dig<p>_credit`` high. A sender with a digest
to send presents it as early as the cycle after it captures a credit pulse and no later than three
cycles after that, so that 8 credits keep the pipe at one digest a cycle. A sender that has no
digest may keep its credits.

After ``rst_core_n`` rises, the block initializes its memories and then returns 8 credits to
every pipe, one a cycle in 8 consecutive cycles, all pipes together. The first credit pulse
comes between 128 and 256 ``clk_core`` cycles after ``rst_core_n`` rises. From then on the block
returns one credit for each digest that leaves the pipe's ingress buffer. A digest that leaves the
buffer while initial credits are still going out takes that cycle's pulse, and the pipe's
remaining initial credits follow one cycle later. Each credit thus has a pulse of its own, and a
pipe whose sender presents a digest on its first initial credit sees 9 pulses in 9 consecutive
cycles.

While ``rst_core_n`` is low and during the initialization, every ``dig<p>_credit`` is low and no
digest may be presented. A digest presented without a credit is a protocol error, and the block
may drop it without a count. A testbench never does it.

Hash
====

Every digest is hashed once per row ``r`` with the row's 104-bit seed ``S_r``. With key ``K``:

1. ``x = K ^ S_r``.
2. Each nibble ``x[4n+3:4n]`` (n = 0 to 25) is replaced by ``SBOX[x[4n+3:4n]]``, giving ``y``, where
   ``SBOX = {C, 5, 6, B, 9, 0, A, D, 3, E, F, 8, 4, 7, 1, 2}`` (hexadecimal, entry 0 first).
3. ``y`` is rotated left by ``ROT_r`` bits, giving ``z`` with ``z[i] = y[(i - ROT_r) mod 104]``,
   where ``ROT = {0, 27, 53, 79}``.
4. ``z`` is folded to ``H_r`` bits, 22 for row 0 and 16 for the other rows. Bit ``j`` of the row
   hash ``h`` is the XOR of every ``z[i]`` with ``i mod H_r = j``.

The hash selects one counter in the row.

=======  =========================  ============================================
Field    Value                      Meaning
=======  =========================  ============================================
bank     ``(h[15:8] * 6) >> 8``     Bank 0 to 5 of the row
counter  ``h[7:0]``                 Counter 0 to 255 of the bank
word     ``counter[7:1]``           Word of the bank macro
half     ``counter[0]``             Half of that word
set      ``h[21:16]``, row 0 only   Table set of the digest
=======  =========================  ============================================

With a zero key and zero seeds every nibble becomes ``C``, and the hashes of rows 0 to 3 are
``0x00CCCC``, ``0x0066``, ``0x0099`` and ``0x0066``. The file ``tests/cases/hash_vectors.txt``
holds 64 more vectors, one a line: row, seed, key, hash (hexadecimal), bank, counter and set (``-``
for rows 1 to 3).

Counting
========

The dispatcher takes one slot a cycle, made of the head digest of every pipe that has one. The
pipes move in lock step, so a slot holds at most one digest per pipe, and slots keep the order of
every pipe's digests. The slot order decides every outcome below.

In each row, every digest of a slot adds its length to its counter. Digests of one slot that hit
the same counter in a row are merged, so the counter is updated once with the sum of their
lengths, and every one of them gets the same value. A counter holds 31 bits and saturates at
2\ :sup:`31` - 1. Its value after the update is ``min(old + lengths, 2^31 - 1)``, where ``old``
is 0 when the counter was last written in another epoch.

The estimate of a digest is ``saturate23(min over the rows of (value >> 6))``, where ``value`` is
the row's counter after this slot's update and ``saturate23(v)`` is ``v`` below 2\ :sup:`23`
and 2\ :sup:`23` - 1 otherwise. The estimate is in 64-byte units.

Candidates and the admission queue
==================================

A digest is a candidate when its estimate is greater than the floor (23 bits, unsigned). The
candidates of a slot enter an 8-entry admission queue in pipe order, starting at pipe ``n mod 4``,
where ``n`` counts the slots since the last core reset (the first slot is 0). A cycle in which no
pipe has a digest makes no slot and leaves ``n`` as it is. Epoch marker slots are counted, and
BIST does not reset the count. A candidate that finds the queue full is dropped, and
``DROP_COUNT`` counts it.

The table engine takes one admission every two cycles, whatever the sets of the admissions. After
an epoch change the table sweeps its sets (see Table), and while the sweep is behind, it takes
one sweep step, a read and a write, ahead of the admissions every 16 cycles. Candidates that come
at one every two cycles can then fill the queue and be dropped and counted. Otherwise drops
happen only when candidates come faster than one every two cycles for long enough to fill the
queue.

Table
=====

The table has 64 sets of 4 ways. A way holds 128 bits.

========  =====  ======================================================
Bits      Field  Meaning
========  =====  ======================================================
103:0     key    Flow key
126:104   est    Estimate in 64-byte units
127       epoch  Table epoch bit when the way was written
========  =====  ======================================================

A way is valid when its epoch bit equals the table's and its estimate is not 0. Every other way is
empty. An admission of key ``K`` with estimate ``E`` to set ``s`` changes at most one way.

1. If a valid way holds ``K``, its estimate becomes ``E``. No event is sent.
2. Otherwise, if an empty way holds ``K``, ``K`` is written there (the lowest-numbered such way).
   An admit event is sent.
3. Otherwise, if a way is empty, ``K`` is written into the lowest-numbered empty way. An admit
   event is sent.
4. Otherwise the victim is the valid way with the smallest estimate, the lowest-numbered on a tie.
   If ``E`` is greater than its estimate, the victim's key and estimate are sent as an evict event,
   ``K`` is written there, and an admit event follows. If not, nothing changes.

A written way gets ``{table epoch bit, E, K}``. The other way of the same macro word keeps its
contents exactly, and the evict event carries the victim's key and estimate as they were read.
Admissions take effect in queue order, as if one after the other.

After the table changes epoch, a sweep visits every set and writes each way whose epoch bit
differs from the table's with estimate 0 and the table's epoch bit, keeping its key. Such a way
is empty before and after the sweep, and because the key stays, rule 2 picks the same way
whether or not the sweep has reached the set. The sweep sends no events.

Memory contents
---------------

You see the memories only through the counts, the readout and BIST, but a testbench that looks
inside needs their layout. A bank word holds counters ``2w`` (bits 31:0) and ``2w + 1`` (bits
63:32). In each half, the low 31 bits are the value and the top bit the epoch tag. An update writes
only its own half. Table macro 0 holds ways 0 and 1 of set ``s`` in word ``s`` (way 0 in bits
127:0), and table macro 1 holds ways 2 and 3 the same way. Initialization writes zeros to every
word.

Report stream
=============

Every table change leaves on the report stream as one or two events, in the order of the table's
decisions. An update that replaces a valid way sends its evict event before its admit event.

=========  ======  ===================================================
Bits       Field   Meaning
=========  ======  ===================================================
127        admit   1 for an admit event, 0 for an evict event
126:104    est     Estimate of the key, in 64-byte units
103:0      key     Flow key
=========  ======  ===================================================

An epoch event is an evict event with estimate 0, which no real evict carries, and the epoch
count in bits 31:0 of the key field (bits 103:32 are 0). One is queued after every initialization
with count 0, and one at every table epoch change with the number of epochs that the table has
started since the last initialization. It takes its place in order with the other events.

The stream uses valid and ready. An event is taken in a cycle in which ``rpt_valid`` and
``rpt_ready`` are both high. While ``rpt_valid`` is high and the event is not taken, ``rpt_valid``
stays high and ``rpt_data`` does not change. ``rpt_ready`` may stay low for any time. The block
never drops an event. Behind the output register a buffer holds eight events and keeps one more
entry for the epoch event. An update reserves two entries from its table read until its events
are written, so when the buffer has no room the table stops taking admissions, the admission
queue fills, and further candidates are dropped and counted. The pipes are never held by the
report stream. While ``rpt_ready`` stays high the buffer never stops the table, which then keeps
its rate of one admission every two cycles, less the sweep steps after an epoch change, even when
every admission evicts a valid way.

An epoch event waits in the buffer while the receiver is not ready. No table update starts while
an epoch event waits in the buffer, so no event ever stands behind an epoch event whose count can
still change. If the table changes epoch again while its event still waits in the buffer, the
waiting event's count is updated and no second event is sent. This holds for the event with
count 0 as well, which then leaves with the new count. An event in the output register never
changes, so a later epoch change then uses the kept entry. A receiver can therefore see the count
advance by more than one, which tells it how many epochs it missed.

Let W be the ``clk_core`` cycle whose closing rising edge writes a way of the table. When the
report buffer is empty and ``rpt_ready`` is high, the first event of that update is on
``rpt_valid`` in cycle W + 2. When the update sends an evict event and an admit event, the admit
event follows in cycle W + 3.

Epochs
======

Counts restart in every epoch. The first epoch after initialization has epoch bit 0 and count 0.
Each epoch lasts ``EPOCH_LENGTH`` ``clk_core`` cycles, where a value below 4,096 is raised to
4,096.

The epoch changes fall at fixed cycles from cycle E0, the cycle in which the epoch event with
count 0 is first presented on ``rpt_valid`` after a core reset, or after a BIST run that ends with
no other event waiting on the report stream. Epoch 1 starts in cycle E0 + L - 2, where L is the
length of epoch 0, and every later epoch starts one epoch length after the epoch before it. With
one length L throughout, epoch k starts in cycle E0 + k x L - 2. After a core reset, epoch 0 takes
its seeds and length from the configuration copy that the core takes after its initialization.
When events still wait on the report stream at the end of a BIST run, the event with count 0
leaves after them, and the cycles of the changes are not given.

The dispatcher launches no digest slot in the last cycle of an epoch. In that cycle it takes the
seeds and the length of the next epoch, both from the same configuration copy, and in the first
cycle of the new epoch it sends a marker slot, in order with the digest slots. A full retirement
window or a stalled row can delay the marker, and no digest slot launches before it. A digest
counts in the epoch in which it is dispatched. Every slot before the marker counts in the old
epoch, and every slot after it in the new one. A digest therefore counts in epoch k when its port
cycle is no earlier than two cycles before the first cycle of epoch k (E0 + k x L - 4 with one
length). A digest with an earlier port cycle counts in epoch k - 1 when its pipe's ingress buffer
is empty and the dispatcher is not stalled, and can count in either epoch otherwise. To compare
counts exactly, keep the pipes quiet for 32 cycles on each side of a change.

The marker passes every bank in order, and reaches the table as a flag beside the admission
queue, so that neither a full queue nor a stalled report stream holds the pipes. The table takes
the flag before its next update and then discards the queued estimates of the old epoch,
counting each in ``DROP_COUNT``. An estimate whose epoch differs from the table's when the table
would take it is dropped and counted too.

While ``rpt_ready`` is high, the epoch event of the change to epoch k is presented 12 to 54
cycles after the first cycle of epoch k (E0 + k x L + 10 to E0 + k x L + 52 with one length). It
comes after 12 cycles when the block is idle, also when a ``COMMIT`` reaches the core close to the
change. With digests in flight it comes later, because the marker waits in the bank queues behind
the requests ahead of it, the table first finishes the update that it has started, and the events
already in the report buffer leave first. The upper bound follows from the sizes. At most 36
requests wait ahead of the marker for one bank engine (12 in its queue, 4 in the row register and
20 in the skid buffer), the engine takes one a cycle, and the table and the report buffer add at
most 6 cycles.

A ``COMMIT`` whose copy reaches the core before the last cycle of an epoch sets the seeds and the
length of the next epoch, and one whose copy arrives later sets those of the epoch after it. The
seeds and the length always come from the same copy and change at the same epoch change.
They apply to the slots after the marker and to the length of the epoch that starts there. A new
floor applies at once.

After a change every bank sweeps its 128 words and the table its 64 sets, clearing what the old
epoch left. Each sweep ends within 2,048 cycles, half the shortest epoch, so a counter or way is
never mistaken for current two epochs later.

Registers
=========

The registers sit on AHB-Lite at byte addresses 0x000 to 0x07C. Only 32-bit accesses to
word-aligned addresses are legal.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 18 10 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x48484403
     - Block identifier and revision (see Revisions)
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Commands, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - (core)
     - State of the core
   * - 0x00C
     - ``FLOOR``
     - RW
     - 0x000400
     - [22:0] candidate floor in 64-byte units
   * - 0x010
     - ``EPOCH_LENGTH``
     - RW
     - 65,536
     - [31:0] epoch length in ``clk_core`` cycles
   * - 0x014
     - ``DROP_COUNT``
     - RO
     - 0
     - [31:0] dropped candidates, wraps
   * - 0x018
     - ``EPOCH_COUNT``
     - RO
     - 0
     - [31:0] epochs the table has started since the last initialization
   * - 0x01C
     - ``READOUT_SELECT``
     - RW
     - 0
     - [5:0] set, [9:8] way
   * - 0x020 to 0x02C
     - ``READOUT_DATA0`` to ``READOUT_DATA3``
     - RO
     - undefined
     - Way bits [31:0], [63:32], [95:64] and [127:96]
   * - 0x030
     - ``BIST_FAIL``
     - RO
     - 0
     - [25:0] bit ``i`` set when macro ``i`` failed in the last BIST run
   * - 0x034 to 0x03C
     - (reserved)
     - RW
     - 0
     - Reads return 0 and writes change nothing
   * - 0x040 + 16r + 4w
     - ``SEED_r_w``
     - RW
     - 0
     - Seed of row ``r`` (0 to 3), bits [32w+31:32w]. For ``w`` = 3 only bits [7:0] exist
       (seed bits [103:96]).

Bits that the table does not list read 0 and ignore writes. Every word from 0x000 to 0x07C can be
read, so you can dump the map word by word. A write to a reserved word completes with OKAY, and
the size and alignment rules apply there as at any other address, so a byte access to 0x034 or a
word access to 0x036 gets ERROR. The rest of the space, 0x080 to 0xFFC, is unmapped.

.. list-table:: CONTROL (write 1 to act)
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Action
   * - 0
     - ``COMMIT``
     - Copy the seeds, ``FLOOR`` and ``EPOCH_LENGTH`` to the core. ``COMMIT_BUSY`` is set until the
       copy is complete.
   * - 1
     - ``BIST_START``
     - Run memory BIST and initialize every memory again
   * - 2
     - ``READOUT_START``
     - Read way ``READOUT_SELECT`` into ``READOUT_DATA``

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``CORE_READY``
     - The core is out of reset and initialized, and no BIST is pending or running
   * - 1
     - ``COMMIT_BUSY``
     - A copy of the configuration to the core is in progress
   * - 2
     - ``READOUT_DONE``
     - ``READOUT_DATA`` holds the way asked for. Cleared by ``READOUT_START``.
   * - 3
     - ``BIST_BUSY``
     - A BIST run is pending or running
   * - 4
     - ``BIST_DONE``
     - The last BIST run has finished. Cleared by ``BIST_START``.
   * - 5
     - ``BIST_PASS``
     - The last finished run found no failing macro
   * - 6
     - ``EPOCH_BIT``
     - Epoch bit of the dispatcher

A write to ``CONTROL`` shows in ``STATUS`` from the next transfer on. ``COMMIT`` sets
``COMMIT_BUSY``, ``BIST_START`` sets ``BIST_BUSY`` and clears ``CORE_READY`` and ``BIST_DONE``, and
``READOUT_START`` clears ``READOUT_DONE``. Every other change comes from the core through two-flop
synchronizers on ``clk_fabric``. A read returns the state that they captured at the rising edge of
``clk_fabric`` one cycle before the end of its address phase. A change of a status flop in the core
therefore shows in every read whose address phase ends at the second rising edge of ``clk_fabric``
after the change or later, and in no read whose address phase ends at the first. ``READOUT_DONE``
sets one ``clk_fabric`` cycle later than that, because the way is loaded into ``READOUT_DATA``
first. The core's flop for ``EPOCH_BIT`` changes at the edge that ends the cycle after the marker
launch.

After ``rst_core_n`` falls, the core's ready flag clears at the fifth rising edge of ``clk_core``,
2.7 to 3.4 ns after the fall. ``CORE_READY`` therefore reads 0 in every read
whose address phase ends at the fourth rising edge of ``clk_fabric`` after the fall or later, and
still reads 1 in a read whose address phase ends at the second edge or earlier. Until
``CORE_READY`` reads 0, a write of ``BIST_START`` or ``READOUT_START`` can still get OKAY. These
counts hold at every phase of the two clocks with ``clk_fabric`` at 2,000 ps. With a ``clk_fabric``
period above 2.7 ns, the first edge after the fall can come after the flag clears, and a read whose
address phase ends at the second edge can then read 0. In silicon a synchronizer that samples a change
inside its setup window can take one edge more.

``BIST_FAIL`` reads 0 from a ``BIST_START`` until ``BIST_DONE`` is set, so it always shows the
failing macros of a finished run. A core reset clears ``BIST_DONE``, ``BIST_PASS`` and
``BIST_FAIL``. Macro ``i`` in ``BIST_FAIL`` is
bank ``b`` of row ``r`` for ``i = 6r + b`` (0 to 23), and table macro 0 or 1 for 24 or 25.

Bus protocol
------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY
get a zero-wait OKAY response. The block may insert wait states on any transfer, and completes a
register access within 4 wait states, except the reads of ``DROP_COUNT`` and ``EPOCH_COUNT``, which
fetch the value from the core and complete within 16. While ``CORE_READY`` is 0 those two read
0 without a fetch. The core answers a fetch on its ungated clock even in reset, so a fetch that
starts just after ``rst_core_n`` falls, while ``CORE_READY`` still reads 1, also completes within
16 wait states, with the count before the reset or 0. No read waits for a core in reset.

These transfers get a two-cycle ERROR response (``ahb_hresp`` high with ``ahb_hreadyout`` low,
then both high) and change nothing:

* ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0,
* an unmapped address (0x080 to 0xFFC),
* a write to a read-only register (``CONTROL`` can be read and returns 0),
* a write to ``CONTROL`` that sets ``BIST_START`` or ``READOUT_START`` while ``CORE_READY`` is 0.
  ``COMMIT`` in the same write is not carried out either.

Revisions
---------

``ID`` tells the revision of the block. The register map above is that of revision 3, and the
revisions differ as below.

.. list-table:: Register block by revision
   :header-rows: 1
   :widths: 28 18 54

   * - Revision
     - ``ID``
     - Words 0x034 to 0x03C
   * - Release 1.4 (revision 1)
     - 0x48484401
     - Unmapped, ERROR response
   * - ECO 1 of release 1.4 (revision 2)
     - 0x48484402
     - Reserved, as in revision 3
   * - Release 1.5 (revision 3)
     - 0x48484403
     - Reserved. Reads return 0 and writes change nothing, both with OKAY.

Configuration and readout
=========================

``COMMIT`` copies all of the seeds, ``FLOOR`` and ``EPOCH_LENGTH`` at once, with the registers as
they are when it is written. The core takes either the complete new set or none of it. A
``COMMIT`` written while ``COMMIT_BUSY`` is set is carried out after the copy in progress, with the
registers as they are then. After a core reset the core takes a copy by itself when its
initialization ends, before it returns the initial credits, and ``COMMIT_BUSY`` reads 1 while it
does.

``READOUT_START`` clears ``READOUT_DONE``. The table reads the selected way between two updates,
and ``READOUT_DONE`` sets when ``READOUT_DATA`` holds it. An empty way reads as 0. A
``READOUT_START`` written while a readout is in progress restarts it. The register block loads
``READOUT_SELECT`` for a readout only when its channel to the core is free, which after a restart
can be well after the write of ``READOUT_START``. A write to ``READOUT_SELECT`` while a readout is
in progress may therefore change the way read or not. The readout shows the way as the table
holds it at some point between the write and ``READOUT_DONE``, so admissions in that time may or
may not be seen.

Memory BIST and initialization
==============================

``BIST_START`` sets ``BIST_BUSY`` and clears ``CORE_READY`` and ``BIST_DONE``. The core stops
dispatching slots, but keeps its credits in place. Digests that senders send on credits they
already hold still enter the ingress buffers, and credits return only as digests leave the
buffers. The admission queue is discarded, every candidate in it counted in ``DROP_COUNT``, and
updates already started finish. When the pipeline behind the dispatcher has drained, BIST runs
March C- on every macro, and then every memory is written with zeros. The report buffer does not
take part in the drain, so BIST runs even while ``rpt_ready`` is low. Events already in the buffer
stay there and leave in order when the receiver takes them.

After the run ``BIST_DONE`` and ``BIST_PASS`` report the result, ``BIST_FAIL`` the failing macros,
and dispatch resumes. The core sets its pass and fail flags more than 128 ``clk_core`` cycles before
its done flag, so a read that sees ``BIST_DONE`` set sees the result of that run. A fabric reset
leaves ``STATUS`` and ``BIST_FAIL`` showing the last run, because they follow the core. Counters and the table restart empty, the epoch restarts with bit 0 and
count 0, and an epoch event with count 0 follows the events already in the buffer. If an epoch
event still waits in the buffer, its count becomes 0 instead. No initial credits are sent after
BIST. ``DROP_COUNT`` keeps counting across a run. An epoch change that falls due while BIST holds
the dispatcher is not sent, because the initialization restarts the epochs.

The initialization after a core reset writes the same zeros. It takes 128 cycles and is followed
by the core's copy of the configuration, then the epoch event with count 0 and the initial
credits. A ``BIST_START`` that reaches the core in reset or while it initializes is dropped, so
no run comes between a reset and the initial credits.

Resets
======

No port takes a transfer while the logic behind it is in reset. The credits and ``rpt_valid`` go
low as ``rst_core_n`` falls, with ``test_mode`` low or high, and stay low while it is low.
``dig<p>_valid`` and ``rpt_ready`` are then ignored. The pins follow the fall after the delay of
the gates, at most 408 ps at the slow corner, so a pulse that was on its way can still be
sampled at the first ``clk_core`` edge after the fall. A sender therefore drops its credits at
the fall and ignores ``dig<p>_credit`` while ``rst_core_n`` is low, and a receiver in the same
reset ignores ``rpt_valid``. From the fall of ``ahb_hresetn`` and while
it is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low, and no transfer is taken. Hold ``rst_core_n`` low
for at least 16 ``clk_core`` cycles and ``ahb_hresetn`` for at least 4 ``clk_fabric`` cycles.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset (``rst_core_n``)
     - Fabric reset (``ahb_hresetn``)
   * - Digest links
     - Digests in the buffers and in flight are lost. Senders restart with no credit, and the
       block returns 8 credits per pipe after initialization.
     - No effect
   * - Report stream
     - Events not yet taken are lost. ``rpt_valid`` is low until the epoch event with count 0.
     - No effect
   * - Counts and table
     - Initialized to empty, epoch bit 0, count 0. ``DROP_COUNT`` and the pipe rotation return to 0.
     - No effect. The core keeps running on its copy of the configuration.
   * - Configuration
     - The core takes a copy of the fabric registers after initialization.
     - Seeds, ``FLOOR``, ``EPOCH_LENGTH`` and ``READOUT_SELECT`` return to their reset values. The
       core keeps its copy until the next ``COMMIT``.
   * - Commit in progress
     - It completes after the core's initialization, or the core's own copy covers it.
     - The core takes the complete new configuration or keeps its old copy, never a mix, even if
       ``ahb_hresetn`` falls asynchronously.
   * - Readout in progress
     - It completes when the core is ready again, with the way as it is then.
     - It is abandoned. ``READOUT_DONE`` reads 0 until the next readout.
   * - BIST
     - A running BIST ends without a result, and ``BIST_DONE``, ``BIST_PASS`` and ``BIST_FAIL``
       read 0. A ``BIST_START`` that the core has not yet taken may run after the initialization.
       ``STATUS`` shows which.
     - A run that the core has started completes. A ``BIST_START`` that has not reached the core
       may be carried out or abandoned. ``STATUS`` shows which.
   * - AHB access
     - Every register can be read and written. Once ``CORE_READY`` reads 0 (see ``STATUS`` for
       how soon), ``BIST_START`` and ``READOUT_START`` get ERROR, and ``DROP_COUNT`` and
       ``EPOCH_COUNT`` read 0.
     - None is taken during the reset. An access in the first cycle after it is served normally.

If the fabric is in reset when the core finishes its initialization, the core waits for its copy
of the configuration, and returns the initial credits after the fabric reset ends. During a BIST
run every register can be accessed, ``COMMIT`` is carried out (the floor applies at once, the
seeds and the epoch length at the epoch start after the run), and ``BIST_START`` and
``READOUT_START`` get ERROR.

Where requests meet
===================

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two or more digests of one slot on the same counter of a row
     - One update with the sum of their lengths. Every one of them gets the same value. Different
       keys that collide are merged the same way.
   * - Operations on the same bank word in back-to-back or close cycles, either half
     - The result is as if each operation had read the counter after the previous one wrote it.
       No update is lost.
   * - A request and a sweep step on the same bank word
     - The request's update is kept. The sweep clears a half only when its epoch tag, including a
       value just written by an operation ahead, differs from the bank's epoch. A half written
       before the marker with the old tag is cleared even if the write came just before the sweep
       step.
   * - Two admissions to the same table set, one after the other
     - The second is read before the first is written and takes the first's written way from the
       table's write stage. It sees the first's result, and the pair keeps the rate of one
       admission every two cycles. The order is queue order.
   * - Two admissions to different sets read as a pair
     - Each write puts back its macro word's other way from its own read, and each evict event
       carries its own victim.
   * - Candidates of several pipes in one slot
     - They enter the admission queue in the rotating pipe order given above. When fewer entries
       are free than candidates, the later ones in that order are dropped and counted.
   * - An admission and a table sweep step on the same set
     - A sweep step in the table's read stage holds back an admission to its set until it has
       written, and a sweep step waits for an admission to its set ahead of it. Sweep steps run
       between updates, never inside one, so the admission is kept.
   * - A readout and admissions
     - The readout is taken between updates, and waits for an admission to its set ahead of it.
       Whether it sees an admission still in the queue is free.
   * - An epoch change and requests queued in a bank
     - Requests ahead of the marker count in the old epoch, those behind it in the new one.
   * - An epoch change and estimates in the admission queue
     - The table takes the epoch before the next update. Queued estimates of the old epoch are
       dropped and counted. Updates already started finish in the old epoch, and their events come
       before the epoch event.
   * - An epoch change while an epoch event waits in the report buffer
     - The waiting event's count is updated. No update starts while an epoch event waits in the
       buffer, and an event in the output register never changes.
   * - An epoch change near a digest's arrival
     - Decided by the digest's dispatch, see Epochs.
   * - A ``COMMIT`` near an epoch change
     - The seeds and the length of the next epoch are taken in the last cycle of the epoch from
       one configuration copy. Both are old or both are new, and the epoch event comes in the
       same cycle either way. See Epochs.
   * - A floor change and digests in flight
     - Each row compares its values with the floor that it holds at the time, so a digest in
       flight may be tested against the old floor, the new one, or the old in some rows and the
       new in others.
   * - ``BIST_START`` and a stalled report stream
     - BIST runs. The queue is discarded and counted, and the report buffer keeps its events.
   * - ``BIST_START`` and ``READOUT_START`` in one write
     - Whether the readout returns the way before the run or after the initialization is free.
   * - ``COMMIT`` while ``COMMIT_BUSY``
     - Carried out after the copy in progress.
   * - A digest leaving an ingress buffer while initial credits go out
     - The digest's credit takes that cycle's pulse, and the pipe's remaining initial credits
       follow one cycle later. Every credit gets a pulse of its own.
   * - The credits and ``rpt_valid`` during a core reset
     - Low from the fall of ``rst_core_n``, before the reset reaches the units, with
       ``test_mode`` low or high. See Resets.
   * - AHB access during a reset or BIST
     - See Resets.

Rate and latency
================

With all four pipes offering a digest every cycle on uniformly hashed keys, the block sustains at
least 3.8 digests a cycle, at any ``ROWS``, whatever ``rpt_ready`` does.

Latency is counted in ``clk_core`` cycles from the port cycle of a digest, cycle 0, in which
``dig<p>_valid`` is high. The block captures the digest at the rising edge that ends cycle 0. The
following timing is exact when the block is idle: the pipe's ingress buffer is empty, no bank queue
holds an earlier request, the admission queue and the table engine are idle, no sweep is running,
the report buffer is empty and ``rpt_ready`` is high.

=====================================================  =====
Step                                                   Cycle
=====================================================  =====
Digest on ``dig<p>_valid``                             0
Way write, at the rising edge that ends the cycle      12
Admit event, or evict event, on ``rpt_valid``          14
Admit event that follows an evict event                15
=====================================================  =====

The way write meets the limit of 14 cycles. The event follows the way write by 2 cycles, as given
under Report stream.

In the 2,048 cycles after an epoch change the banks and the table sweep in idle cycles, and while
a sweep is behind, it takes one step every 16 cycles ahead of the requests. A digest that meets a
sweep step in a bank or in the table can then reach the table and the report stream up to 4
cycles later than the table shows, and candidates that come at one every two cycles can be
dropped and counted (see Candidates and the admission queue).
