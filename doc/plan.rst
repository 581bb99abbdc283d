========
HHD plan
========

HHD counts the bytes of every flow that the four ingress pipes of the switch see, and reports the
flows that grow large. Each pipe sends one 118-bit digest per cycle (a 104-bit flow key and a
14-bit byte length). Every digest is hashed once per sketch row with a seed of that row, and
adds its length to one 31-bit counter in each row. The smallest of the row counters, in 64-byte
units, is the flow's estimate. Estimates above a programmable floor are offered to a candidate
table of 64 sets of 4 ways, and every change of the table leaves on a 128-bit report stream.
Counters and table entries carry an epoch bit, so a new measurement epoch starts without
stopping the pipes.

There is one instance per chip, shared by the four pipes, on a 1.475 GHz core clock
(``clk_core``). Software reaches the seeds, the floor, the epoch length, the table readout and
the memory BIST over AHB-Lite on a 500 MHz fabric clock (``clk_fabric``). The number of sketch
rows is the parameter ``ROWS`` of ``hhd`` (planned 4, legal 2 to 4). The first synthesis set it to
two (see Size), so the block has 12 bank macros and 2 table macros. Where this plan speaks of four
rows it gives the planned figures. What you see at the ports and registers, including every rule
that verification needs, is in the interface specification.

Data flow
=========

A digest enters at its pipe's port register, waits in an 8-entry ingress buffer, and is
dispatched with the digests of the other pipes as one slot. The four pipes move in lock step.
Every cycle the dispatcher takes one slot, made of the head digest of every pipe that has one,
stamps it with the epoch bit and hashes it for every row. Keys leave for a key buffer beside the
collector, where they wait in order until their slot retires.

Each row routes the four requests of a slot to its six counter banks. Requests to the same
counter are merged into one. Each bank has a queue and a read-modify-write engine on a 1R1W
128x64 macro, whose 64-bit word holds two counters. Each row retires its slots in order and
sends one value per pipe to the collector, which takes the minimum over the rows, applies the
floor and passes candidates through an 8-entry admission queue to the table engine. The table
sits in two single-port 64x256 macros.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - Module
     - Instances
     - Function
   * - ``hhd_ingress``
     - 4
     - Port register, 8-entry ingress buffer, credit return
   * - ``hhd_dispatch``, ``hhd_hash``
     - 1, 4 x ``ROWS``
     - Slot dispatch, retirement window, epoch counter and marker, seeded hashes
   * - ``hhd_row``
     - ``ROWS``
     - One sketch row, made of ``hhd_row_xbar``, six ``hhd_bank`` with ``hhd_bank_ram``, and
       ``hhd_row_return``
   * - ``hhd_collector``
     - 1
     - Key buffer, per-row slot queues, minimum and floor, admission queue, drop counter
   * - ``hhd_table``, ``hhd_table_ram``
     - 1, 2
     - Table engine, sweep and readout on the two table macros
   * - ``hhd_report``
     - 1
     - Report buffer and the ``rpt_valid``/``rpt_ready`` output register
   * - ``hhd_regs``, ``hhd_core_config``
     - 1, 1
     - AHB-Lite slave on ``clk_fabric`` and the core side of every crossing
   * - ``hhd_mbist``
     - 1
     - March C- on all 26 macros, and the memory initialization after reset and BIST

Pipeline and latency
====================

The whole data path is in ``clk_core``. The table below counts the clock edges that a digest
passes on its way to the table when no bank queue holds an earlier request and the table engine
is idle. Edge 0 is the edge at which the port register captures the digest.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 58 26 8 8

   * - Stage
     - Unit
     - Cycles
     - Edge
   * - Port register, ingress buffer (bypassed when empty)
     - ``hhd_ingress``
     - 1
     - 1
   * - Dispatch and epoch stamp, seeded hash
     - ``hhd_dispatch``, ``hhd_hash``
     - 2
     - 3
   * - Route to the row, same-counter compare, row register
     - ``hhd_row_xbar``
     - 1
     - 4
   * - Merge select, bank routing, queue write
     - ``hhd_row_xbar``
     - 1
     - 5
   * - Queue head to macro read, read data registered
     - ``hhd_bank``
     - 2
     - 7
   * - Saturating add and bypass, write back
     - ``hhd_bank``
     - 1
     - 8
   * - In-order retirement, transport to the collector
     - ``hhd_row_return``
     - 2
     - 10
   * - Minimum over the rows, floor test, table read issued
     - ``hhd_collector``
     - 1
     - 11
   * - Compare on the table macro outputs, results and read data registered
     - ``hhd_table``
     - 1
     - 12
   * - Table decision and way write
     - ``hhd_table``
     - 1
     - 13

The way is written at edge 13, the edge that ends cycle 12 of the port cycle's count, against the requirement that an estimate reach the table within
14 cycles of its digest. That leaves one cycle, which no stage may spend. Each row return
compares its values with the floor, so the collector's floor test is an AND of four flags and
the table read can issue at the collector's first edge. The admit event leaves on the report
stream a fixed number of cycles after the way write. The interface specification gives that
number, and the ``latency`` bench run measures the whole path at the report stream.

Two stages were shaped by timing. The same-counter compare sits at the end of the route, before
the row register, and the merged lengths are added into the queue entry in the cycle after its
write, because compare, add and routing in one cycle would need about 930 ps. The table compares
keys and estimates on the macro outputs in the read cycle and registers only the results with the
read data, because the decision from registered data would need about 756 ps.

The table reads in pairs ahead of the writes (read, read, write, write), so it takes one admission
every two cycles. When both reads of a pair are admissions to one set, the second read misses
the first one's write. The second admission's registered copy of the set then takes the first
one's written way from the write stage, and that way's compares (key equal, empty, newer, and the
estimate order against the other ways) are made against the forwarded key and estimate. The
forwarded way is selected after the compares on the macro outputs, so the path from the macro
outputs gains only that select at the flops. Admissions to one set thus keep the rate of one every two cycles.
Only a sweep step in the read stage holds back an admission to its set, and a readout or a sweep
step waits for an admission to its set ahead of it.

Throughput
==========

The requirement is at least 3.8 digests per cycle sustained on uniformly hashed keys with four
offered every cycle. The plan aims at 3.85 to keep a margin over that. Two sizes set the rate.
The retirement window ``W`` (``hhd_pkg::WINDOW``) bounds the slots between dispatch and
retirement at the collector, and the bank queue depth ``D`` (``hhd_pkg::QDEPTH``) bounds the
entries of each bank. An entry stays in its queue from its write until its row retires the slot,
so a bank's queue also holds finished entries that wait for a slower bank of the same row.

The cycle model ``model/throughput.py`` reproduces the structures that set the rate.

* Four pipes offer a digest every cycle, with 8 credits each and a credit loop of 7 cycles.
* The dispatcher launches one slot a cycle unless the window is full or a row's stall flop is set.
* A slot reaches each row two cycles after launch. Each row has a 6-slot skid buffer ahead of its
  row register.
* The row register's slot is written into the bank queues in one cycle, and only when every bank
  that it targets has room for all of its entries. A queue accepts up to four entries a cycle.
* Each bank starts one operation a cycle, from the cycle after the entry's write, and the result
  is in the entry three cycles after the start.
* The row return retires one slot a cycle in order, taking up to four entries from a bank at
  once, and frees their room from the next cycle. The collector takes a slot two cycles later and
  returns the window credit one cycle after that.
* Row hashes are uniform 16-bit values, and requests to the same counter are merged.

The stall rule that was modelled is this. At the end of every cycle a row sets its ``row_stall``
flop when its skid buffer, after that cycle's moves, holds four or more slots. Two launched slots
and one more launch can still arrive before the dispatcher sees the flop, so the skid never
overflows. A row register that cannot write its slot holds it, and later slots wait in the skid.
Sweep steps are left out of the model. They use idle engine cycles, of which a bank has about a
third at full load.

You can rerun the table with ``python3 model/throughput.py``. It simulates every pair for three
seeds of 20,000 cycles after 2,000 cycles of warm-up, on four processes, in about 30 seconds.
The figures are the mean over the seeds, and the lowest seed was within 0.01 of the mean at every
point.

.. list-table:: Sustained digests per cycle, four rows, 6-slot skid
   :header-rows: 1
   :stub-columns: 1

   * - W \\ D
     - 4
     - 6
     - 8
     - 10
     - 12
   * - 12
     - 1.765
     - 2.741
     - 3.312
     - 3.423
     - 3.427
   * - 16
     - 1.764
     - 2.747
     - 3.422
     - 3.750
     - **3.888**
   * - 20
     - 1.764
     - 2.747
     - 3.422
     - 3.747
     - 3.896
   * - 24
     - 1.764
     - 2.747
     - 3.422
     - 3.747
     - 3.896
   * - 32
     - 1.764
     - 2.747
     - 3.422
     - 3.747
     - 3.896

The smallest pair that reaches 3.85 is W = 16 and D = 12, at 3.888 digests per cycle. The first
estimate of D = 8 gives only 3.42, because the queues fill with finished entries that wait for
retirement. A window of 12 slots caps the rate at 3.43, because a slot needs 11 cycles from launch
to the return of its window credit even when no queue is busy. Beyond 16 the window gains almost
nothing. With a 4-slot skid (stall at two slots) the best point of the grid is 3.82 at D = 12, so
the 6-slot skid is part of the choice. Over 100,000 cycles the chosen pair gives 3.89 with four
rows, 3.90 with three and 3.92 with two, so the rate holds at every legal ``ROWS``.

The model does not prove the RTL's rate. The ``full_load`` bench run measures it and gives the
figure ``bench_digests_per_cycle``.

Credit loop
-----------

A pipe keeps its rate when its credits cover the loop from the dispatch that frees a credit to the
dispatch of the digest that the credit pays for.

=================================================  ======
Step                                               Cycles
=================================================  ======
Digest leaves the buffer, credit pulse registered       1
Sender captures the pulse                               1
Sender launches, at most three cycles later             3
Port register                                           1
Ingress buffer to dispatch                              1
**Loop**                                            **7**
=================================================  ======

Eight credits cover the 7-cycle loop with one to spare, and the 8-entry ingress buffer holds every
digest that a pipe can send on them while dispatch stalls.

Epochs and sweeps
=================

A core counter starts a new epoch every ``EPOCH_LENGTH`` cycles (at least 4,096), and the
dispatcher then sends an epoch marker slot, which every bank queue and the collector pass in order
with the digests. The last cycle of each epoch is flagged by a register set a cycle ahead. In that
cycle the dispatcher takes the seeds together with the next epoch's length from the core's
configuration copy and launches no digest slot, and it launches none until the marker has
launched. Every slot ahead of the marker therefore hashes with the old seeds, and the seeds and
the length change at the same epoch change. A bank changes its epoch when the marker reaches
its engine. After the change each bank sweeps its 128 words, and the table its 64 sets, clearing
stale counters and ways. A sweep uses idle engine cycles and takes one forced cycle in 16 when
behind, so the 128 bank steps, and the 64 table steps of a read and a write each, end within
2,048 cycles. That is half the shortest epoch, so a one-bit tag never meets a value two epochs
old. A forced table step takes an issue slot from the admissions, so candidates at one every two
cycles can be dropped while the table's sweep is behind.

Sizes
=====

The outline is fixed from the first synthesis at RTL freeze. Until then the figures in this
section are estimates derived from the widths and from the requirement's 80,000 cells.

The macros are 24 bank macros of 8.36 x 33.6 um (281 um\ :sup:`2` each) and two table macros of
33.25 x 46.8 um (1,556 um\ :sup:`2` each), 9,854 um\ :sup:`2` in all. At an average of 0.23 um\
:sup:`2` a cell (a scan flop is 0.36 um\ :sup:`2`, a two-input NAND 0.09), 80,000 cells take
18,400 um\ :sup:`2`. At 63% utilization the die is then 44,850 um\ :sup:`2`, which at 2:1 is
about 300 x 150 um.

Storage dominates the cell count. The table below gives the flops that the widths imply.

.. list-table:: Flop estimate from the widths (four rows, W = 16, D = 12)
   :header-rows: 1
   :widths: 30 50 20

   * - Unit
     - Main storage
     - Flops
   * - Ingress, 4 pipes
     - Port register and 8 x 118-bit buffer
     - 4,300
   * - Dispatch and hash
     - Dispatch and hash registers, active seeds, epoch counter
     - 1,600
   * - Rows, 4
     - 24 queues of 12 entries (about 61 bits), skid buffers, engine pipelines, slot records
     - 27,000
   * - Collector
     - Key buffer (16 slots x 4 keys), per-row slot queues, admission queue
     - 14,500
   * - Table and report
     - 512-bit read register, report buffer of 9 events and output register
     - 2,300
   * - Control and BIST
     - Fabric registers, core copy, hold registers
     - 1,800
   * - **Total**
     -
     - **51,500**

That is more flops than 80,000 cells leave room for. Two savings are open to the row designers.
A queue entry needs no slot number, because the crossbar records how many entries each slot wrote
in each bank, and its length field can hold the row's 23-bit value and floor flag once the engine
has read the length. That brings an entry to about 34 bits and saves about 7,700 flops. The
collector can also fold each row's value into a running minimum per slot instead of keeping one
queue per row. The cell count per unit comes from the first synthesis.

.. list-table:: Cell count per unit at the first synthesis (four rows, then two)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Cells, four rows
     - Cells, two rows
     - Flops, two rows
   * - Ingress, 4 pipes
     - 8,166
     - 8,165
     - 4,332
   * - Dispatch and hash
     - 12,964
     - 7,555
     - 1,391
   * - Rows
     - 90,144
     - 45,656
     - 11,070
   * - Collector
     - 36,565
     - 26,272
     - 11,410
   * - Table and report
     - 8,695
     - 8,562
     - 2,214
   * - Control and BIST
     - 5,421
     - 3,742
     - 1,456
   * - **Total**
     - **162,012**
     - **100,014**
     - **31,889**

The first synthesis at four rows gave 162,012 cells, twice the planned 80,000 and past the
110,000 synthesized cells that the sign-off command fits on this machine in one level. Three rows
would give about 130,000. ``ROWS`` is therefore set to two, which comes nearest the planned size,
with 12 bank macros and 2 table macros. The collector is the largest unit, because the 16-slot
window needs a key buffer of 16 slots of four 110-bit keys and one slot queue per row. The
throughput model gives 3.92 digests a cycle at two rows, so the rate holds.

Floorplan
=========

The die is a rectangle of about 2:1 with its long edge to the south. Data enters at the south
edge, spreads north to the banks and returns to the collector in the centre, next to the report
pins.

.. code-block:: text

   north edge: AHB, clocks, reset, scan and test pins, centred
   +---------------------------------------------------------------------+
   | row 0: 3 mirrored macro pairs  | regs, CDC, BIST  | row 1: 3 pairs  |
   |   bank logic in the channels   | table macros x2  |   same          |
   |   row 0 crossbar and return    | table engine     |   row 1         |
   |--------------------------------|                  |-----------------|
   | row 2: 3 mirrored macro pairs  | collector,       | row 3: 3 pairs  |
   |   row 2 crossbar and return    | admission queue  |   row 3         |
   | hash lanes, pipes 0 and 1      | report buffer    | hash, pipes 2, 3|
   | ingress 0       ingress 1      |                  | ingress 2   3   |
   +---------------------------------------------------------------------+
   south edge: pipe 0 | pipe 1 | report stream | pipe 2 | pipe 3

Bank macros have all their pins on the west edge (M4). They are placed in mirrored pairs, the
west one flipped, facing a channel that holds both banks' logic. A channel is at least 14 um wide
because narrower rows beside a macro get no tap cells, so a pair with its channel is 30.7 um wide
and a row of three pairs 92 um. The macros of rows 0 and 1 are flush with the north edge. The
table macros stack in the centre column, 33.25 um wide and 93.6 um tall together. Soft blockages
keep logic out of the mouths of narrow channels. The floorplan scripts find every macro, port and
channel by query.

The longest planned route is from a pipe's hash registers to the row register of the far row,
about 270 um. It has one cycle together with the same-counter compare. The route from a row return
to the collector has its own register stage, placed in the channel.

The south edge holds 610 pins in the neighbour's order, from west to east: pipe 0, pipe 1, the
report stream, pipe 2, pipe 3. Within a link the order is ``valid``, ``len[0..13]``,
``key[0..103]``, ``credit``, and within the report stream ``rpt_valid``, ``rpt_data[0..127]``,
``rpt_ready``. Each group is spread evenly over its share of the edge in proportion to its pin
count, which gives about 0.49 um a pin on 300 um. The north edge holds the 124 other pins:
87 of AHB, the two clocks and ``rst_core_n``, and 34 of scan and test.

Signals route on M1 to M7. M8 and M9 carry only power.

With two rows the block is built on a die of 306.18 x 154.44 um (47,286 um\ :sup:`2`), sized for
63% utilization from the two-row netlist with scan flops, macros and their 2 um halos. Row 0's
three bank pairs stand flush with the north edge in the west third and row 1's in the east third,
and the table macros stack in the centre column. Each bank pair moves as one onto the M5 track
grid with a channel of 18.024 um, so both members' pins lie between tracks and the channel rows
keep at least 14 um for their taps. Placement regions hold each pipe's ingress buffer and the
report buffer over their own pins. A third region holds the dispatcher in a box 60 um wide and
50 um high, 4 um west of the table macros and above the ingress regions. Its key buffer feeds the
table's read stage directly, and the macros' pins face west. Left free, the dispatcher was drawn
east of the macros, and the key paths into the read stage crossed them.

The two table macros carry 1,030 pins on one 94 um column (M4), each macro's read data at its
foot and its write data above. The rows of an 8 um strip in front of that column are cut, so
that the wires leave the pins before they drop to the cells. With only the 2 um halo there, the
router left unrouted nets in front of the column in three of seven layouts.

Port budgets
============

Every port is registered at the block's edge. The credit outputs and ``rpt_valid`` then pass an
AND gate that holds them low while the core reset synchronizer asserts the reset, and
``ahb_hreadyout`` and ``ahb_hresp`` pass a gate that shows an idle bus while ``ahb_hresetn`` is low
(see Resets). The paths from the two resets through those gates are the only ones from an input
to an output. The budgets below are what is left of the period after the external delay and the
setup uncertainty. The insertion delay of the clock adds to the input budgets and subtracts from
the output budgets.

==============================  =======  ========  ===========  ======
Port group                      Period   External  Uncertainty  Budget
==============================  =======  ========  ===========  ======
``dig*`` inputs, ``rpt_ready``  678 ps   340 ps    20 ps        318 ps
``dig*_credit``, ``rpt_*`` out  678 ps   270 ps    20 ps        388 ps
AHB inputs and outputs          2000 ps  900 ps    50 ps        1050 ps
``ahb_hresetn`` to responses    2000 ps  1800 ps   50 ps        150 ps
==============================  =======  ========  ===========  ======

The path from ``ahb_hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` carries both AHB budgets, so
its gates sit at the north pins and it gets no other logic. The path from ``rst_core_n`` has no
clock of its own. The SDC bounds it by one core period into the synchronizer and, less the
270 ps output budget, into the credit outputs and ``rpt_valid``. The release of the last
synchronizer flop reaches those outputs as a clocked path with the 388 ps of the outputs, but it
changes nothing at the pins, because the port registers behind the gates are still held in reset.
In shift mode the tester drives ``rst_core_n`` on the shift clock, so the shift constraints give
it the 3,000 ps input budget of the other test inputs and keep its hold and removal checks. The
synchronizer's flops sit on a late leaf of the tree, so the repair on the routed layout drives
their clear pins through two buffers of their own, which the removal check in shift mode needs.

The digest inputs go straight into port registers placed at their pins. The tight path is
``rpt_ready``, which drives the load enable of the 128-bit output register and the report buffer's
read pointer directly. A registered ``rpt_ready`` would either present an accepted event again or
skip one. The path is a buffer tree of fanout about 140 into a 2:1 select, so the output register
and the pointer are placed at the report pins, and the path gets no other logic. Placed timing at
the slow corner gives its slack.

The minimum external delay is 0 on every port, so a port register's hold check needs an input
path at least as long as the register's clock insertion delay plus 8 ps. The repair step adds
that delay, which costs setup margin only at the fast corner.

Clocks
======

==============  =========  =======  ===========  =====  ====================================
Clock           Frequency  Period   Setup unc.   Hold   Domain
==============  =========  =======  ===========  =====  ====================================
``clk_core``    1.475 GHz  678 ps   20 ps        8 ps   Data path, core configuration, BIST
``clk_fabric``  500 MHz    2000 ps  50 ps        8 ps   AHB-Lite slave and fabric registers
==============  =========  =======  ===========  =====  ====================================

The two clocks are asynchronous. Every crossing is a request and acknowledge handshake through
``hhd_sync`` with the data in hold registers, and every crossing path is bounded by one core
period. While shifting, the tester drives both clock ports from one 100 MHz tester clock, in phase
and at 50% duty cycle. The shift constraints time the two clocks together at 10 ns, and the
functional and shift modes must both close.

Synthesis adds 60 ps of uncertainty to both clocks, which the constraints do not carry. The tree
leaves 60 to 110 ps between the gated branches of one unit, and at the plain period synthesis
built the table's estimate compares and the crossbar's length sums as ripples with no room for
it. Three layouts of one design synthesized with 0, 60 and 90 ps ended at -108.8, +5.3 and
-24.0 ps of setup slack in the flow's extraction.

Clock gating
------------

The idle budget (15% of full-load standard-cell power with the pipes quiet) rests on clock gates
at four levels, all built from ``hhd_clock_gate``.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 18 42 40

   * - Level
     - Gates
     - Enable
   * - Unit
     - Each pipe's ingress, each row, the collector, the table engine, the report buffer, the
       regs, the BIST
     - Computed one cycle early from the stage upstream, registered beside the gate
   * - Lane
     - One per pipe in the dispatcher, in each row below the row gate and in the collector below
       its unit gate (see Lane gates)
     - The pipe's digest is registered by the dispatcher, or the unit still holds one of it
   * - Bank
     - Six per row, below the row gate
     - Row register holds a request or marker for the bank, or the bank has queue entries, an
       engine operation, a sweep or a test command
   * - Register
     - Inferred by synthesis from enabled registers
     - The register's load enable

Unit gates sit near the root, where the insertion delay leaves an enable the least time. Their
enables are therefore computed a cycle early (the row gets ``row_wake`` a cycle before each slot)
and registered in a flop beside the gate on the ungated trunk. A bank gate also opens while the
row register holds a request or marker for that bank, so the first request after an idle spell
never arrives at a closed bank. Every gate's enable flop is set by reset, so each domain's reset
forces its gates open and every flop sees a clock edge during reset. Every gate has its test
enable on ``scan_en``.

At least 92% of the flops must be behind a gate. With quiet pipes only the clock trunk, the epoch
counter, the enable flops, the reset stages and the sweeps run.

Clock tree
----------

The core clock tree is built as a T: a trunk from the clock pins at the north centre down the
centre column and across the middle of the core, with each unit gate at its nearest trunk point
and its enable flop beside it. Row and bank gates and the registers hang below. The memories'
clock pins are taken off the net before the tree is built, and each is then hung through a buffer
at the arrival of the flops that launch into it, so the memories are not clocked early on a tree
of their own. The placement regions are dropped before the tree is built, so that the branch
buffers are placed among their registers. Mean register
insertion is about 353 ps at the slow corner with 66 ps of skew.

The port budgets count from the mean arrival, and every register on a port path must lie within
33.9 ps (5% of the period) of it. The tree builder still leaves a few far off, and routing can
stretch a branch: ten buffers deep, pipe 2's ingress control registers came 73 to 97 ps late,
and a routed branch of the collector's tree 240 um long put a scan chain head 38.5 ps late.
After the tree, each port register more than 20 ps late is hung by a buffer of its own from a
nearby net of its own gate's tree (or its gate from the tree above), where the estimated wires
show it nearer the mean and no other port register pushed out; the routed-layout repair does
the same from extracted wires for any register more than 30 ps late. The flow report checks
every port register against the 33.9 ps.

Resets
======

``rst_core_n`` may fall at any time. It passes through ``hhd_reset_sync`` (asynchronous assert,
release after three ``clk_core`` edges), then through a two-flop synchronizer (``hhd_sync``, its
output ``rst_core_stage``), which puts the assertion on a clock edge, and each unit gets its own
registered copy of that output (``rst_core_unit``), placed beside it. Every core flop resets
synchronously from its copy. ``test_mode`` bypasses ``hhd_reset_sync`` but not the two-flop
synchronizer. Because the units reset some cycles after the fall, the four credit outputs and
``rpt_valid`` are ANDed with the inverse of ``hhd_reset_sync``'s output, so they are low from the
fall of ``rst_core_n`` on, in functional operation and with ``test_mode`` high. ``ahb_hresetn`` is
sampled on ``clk_fabric`` and resets the fabric flops synchronously, except the synchronizers of
the core's status, counts and acknowledges, which have no reset and follow the core through a
fabric reset. For the same reason
``ahb_hreadyout`` is ORed with the fabric reset and ``ahb_hresp`` ANDed with its inverse, so the
bus sees an idle slave from the fall of ``ahb_hresetn``.

After ``rst_core_n`` falls, the two-flop synchronizer passes the reset on at the second
``clk_core`` edge and the unit copies take it at the third. The ungated flops reset at the
fourth edge, at which each gate's enable flop is also set, and the gated flops reset at the
fifth. A fall inside the first flop's setup window adds one edge. After ``rst_core_n`` rises,
``hhd_reset_sync`` releases at the third edge, and the release passes the same three registers.
The unit copies fall at the sixth edge (the third with ``test_mode`` high). The minimum reset
length of 16 ``clk_core`` cycles leaves more than twice the six edges that the assertion can
take. The fabric path is one sampling edge, the enable flop and one gated edge, and its minimum
is 4 ``clk_fabric`` cycles.

The hold registers of the configuration crossing have no reset and no reset-forced gate, and they
are loaded a cycle before the request rises. An asynchronous fall of ``ahb_hresetn`` that resets
some flops one edge before others can then only cancel a commit or let it through with complete
data. The interface specification gives what a reset of each domain alone does at the ports.

Scan
====

Every flop except the reset synchronizer is an ASAP7 scan flop (SDFH, which has only a QN
output). The flops form 16 chains balanced to within one flop, stitched by placement after the
first global placement. On the routed layout the chains hold 2,004 or 2,005 flops, or 20 us a
load at 100 MHz. A chain that passes from one clock domain to the other does so through a lockup latch
(``DLLx1``), clocked by the launching domain's clock and open while that clock is low. The
capturing flop therefore sees a new bit half a shift period after the launching edge, which covers
any skew between the two trees. Because both clock ports are driven in phase while shifting, each
chain crossing is timed through its latch with no exception. The functional crossings into the
core's hold registers and synchronizer first stages miss hold while shifting, because the fabric
tree is shorter than the core tree. They capture nothing while ``scan_en`` is high, so only their
hold is excepted in shift mode. Neither mode times a capture pulse on both clocks with
``scan_en`` low, where those crossings would miss hold by the same amounts, so test patterns
must mask the registers that they capture into. A scan shift simulation through every chain
checks the stitching, and the scan check fails a chain that changes clock domain without a
lockup latch.

The functional constraints hold ``scan_en`` at 0, so no repair looks at the fan-out of its buffer
tree, and the setup repair after placement once left one buffer on 113 enable pins. After that
repair every net of the tree with more than 96 loads is split by place, each part behind a copy
of its driver, and the floorplan check holds every net of the tree to 100 loads.

Memory BIST and initialization
==============================

``hhd_mbist`` runs March C- (10 operations a word) on all 26 macros at once over a test bus that
every wrapper registers on arrival. The bank macros set the length at 1,280 command cycles, and
the table wrappers act only on words 0 to 63. After the run the memories are written with zeros
(128 cycles), which is also the initialization after every core reset. BIST holds the dispatcher
but not the credits, waits until the pipeline behind dispatch has drained, and does not wait for
the report stream. The whole run with its initialization takes about 1,420 cycles, or 1 us.
Memory BIST must pass in simulation on the final netlist (``mbist`` bench run).

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 and M6 straps (M5 also crosses each macro to reach its M4 supply
pins), M7 straps of 0.6 um every 2.7 um, and dense M8 and M9 straps. Supply enters from a bump
array over the block at 50 um pitch, VDD and VSS alternating in a checkerboard, aligned to
(25 um, 25 um) from the die's lower-left corner. On 300 x 150 um that is 6 columns by 3 rows, nine bumps of each net. Each
bump is modelled as feed points on the M9 straps of its own net within a 16 um pad.

The limit is 3% static drop per rail at 1.25 times full-load power. Because the supply comes from
bumps directly above the block, the whole 3% is this block's own. Static drop is linear in
current, so the limit is 2.4% at full-load power itself, which is the figure that sign-off
checks. Sign-off takes the ``full_load`` bench run's activity on the final netlist at the
typical corner, and each memory at its own Liberty power. That is more than the requirement's
estimates of 1.6 mW a bank memory and 2.0 mW a table memory, so the sign-off figure is the
stricter one. ``make check-ir`` checks the requirement as it is written: the memories at their
estimates, every other cell at 1.25 times its full-load power, and at most 3%.

The first sign-off measured 212.7 mW at full load in 0.047 mm\ :sup:`2`, about 4.5 W/mm\
:sup:`2`, and a static drop of 11.8% on VDD and 9.2% on VSS with the first grid (M7 straps of
0.544 um every 21.6 um, M8 and M9 straps of 1.6 um every 8 um). M7 every 5.4 um, M8 and M9 at
their widest (2 um) every 6 um and macro M5 straps every 1.08 um brought that to 4.4% and 3.8%.
With the memories at their Liberty power alone, the same layout reads 3.87% on VDD and 3.33% on
VSS at 190.6 mW, of which the memories draw 101.6 mW. The worst points lie on the top row in
the north corners, beside the bank macros, furthest from the bumps of each net.

About four fifths of that drop builds up sideways in M7 to M9 between the bumps and the
corners, and an eighth in the rails (run record "Static IR drop at full load"). Two fixes follow.
A clock gate on each bank memory's read and write clock, opened by that port's enable, takes a
third off the memory power (101.6 to 66.8 mW), because the memories' Liberty charges every clock
edge. The table memories stay ungated: with gates there, detailed routing left opens at the
table macros' pins. M7 straps of 1.4 um, in place of 0.544 um, then carry the sideways current,
since M8 and M9 can take no more metal. Sign-off reads 2.21% on VDD and 1.80% on VSS on that
layout, against 2.62% and 2.26% with the gates and the old straps. M7 keeps 58% of its signal
resources at global route; at 1.6 um the table's read paths missed setup by 16 ps. Denser M5
straps overflowed global routing and were left out. The 1.4 um straps break the kit's maximum M7
width of 0.64 um (rule M7.W.2), which the release 1.1 sign-off found. The grid now has straps of
0.6 um every 2.7 um, each net's twice as dense as before, which read 2.29% and 1.90% at full
load, within the rule, and leave M7 a little more signal room than the 1.4 um straps.
The two clock gates of each bank memory and the buffer that drives them stand on VDD rails of
their own, two rail pitches apart. Side by side on one rail at the top of the north-east bank
channel, the furthest from a VDD bump, they drew that rail 2.2 mV below the rest of the channel.

Every SRAM's VDD and VSS pins are connected in the powered netlist, because LVS compares an
abstract macro only at its pins.

Power
=====

Cells are LVT, with SLVT only on critical paths and at most 25% of the cell count. The three
power figures come from the final netlist at the typical corner with the activity of three bench
runs.

.. list-table:: Power targets
   :header-rows: 1
   :widths: 40 35 25

   * - Target
     - Measured with
     - Limit
   * - Idle standard-cell power
     - ``idle`` run
     - 15% of full load
   * - Standard-cell power with one pipe at full rate
     - ``one_pipe`` run
     - 40% of full load
   * - Flops behind a clock gate
     - Final netlist
     - At least 92%
   * - SRAM enabled in a cycle without a request
     - ``idle``, ``one_pipe`` and ``full_load`` runs
     - Never

A sweep step, a BIST or initialization step and a readout count as requests.

On the first routed layout the gate share is 99.26%, idle standard-cell power is 4.0% of full load
and the SRAM enables stay within their bounds in all three runs. One pipe at full rate takes
51.3% of full-load standard-cell power, above the 40% limit. Its clock network draws 69% of its
full-load power, because a slot leaves the dispatcher every cycle with one digest in it, and the
row and collector clocks stay open for the slot whatever the number of digests it holds.

Lane gates
----------

The one-pipe power of the clean rebuild at commit e8fd719 (51.2% of full load) has this cause.
Below the row and collector gates, every register-level gate and every lane register of a slot
takes the clock in each slot, whether its lane holds a digest or not. Counted from that run's
activity, 3,735 register-level gates and 4,245 flops take an average core edge with one pipe,
against 4,682 and 8,362 at full load. All 1,656 gates of the collector take every edge in both
runs, and its four key buffers load about 880 flops a cycle in both. The lane registers of the rows
(row register, skid buffer, length sums, retired results and returned values) load 776 flops a
cycle with one pipe and 896 at full load.

Each pipe therefore gets a lane gate in each row and in the collector, between the row or unit
gate and the gates that synthesis infers. The dispatcher's hash lanes already have one per pipe.

.. list-table:: Lane gates
   :header-rows: 1
   :widths: 16 44 40

   * - Unit
     - Registers of the pipe behind the gate
     - Enable, registered beside the gate
   * - Dispatch
     - Key and length of the dispatch register, and the hash register, which also carries the key
       and row-0 set that the key buffer writes one edge later
     - The ingress has a digest in its port register or buffer (unchanged)
   * - Row
     - Bank, counter and length fields of the skid buffer and the row register, the merged
       length, bank and column of the length write, the retired result and the returned value
     - The dispatcher has registered a digest of the pipe, a slot at the row input carries one,
       or the row's count of the pipe's digests is not zero
   * - Collector
     - Key and set of the pipe's key buffer, and the pipe's value and floor flag from every row
     - The dispatcher has registered a digest of the pipe, the key buffer write carries one, or
       one of the pipe's buffers holds an entry

A row counts, for each pipe, the slots with a digest of that pipe from the row input until the
row returns them to the collector. The count rises at the row input and falls in the cycle in
which the collector takes the returned value. The window bounds it at 16, so it is 5 bits wide.
The collector keeps the keys and row values of each pipe in buffers of their own, which take only
that pipe's digests. A slot without a digest of the pipe therefore moves nothing in them. The
slot's epoch bit, marker flag and lane valid bits stay in buffers behind the collector gate, and
retirement reads a pipe's buffers only for a valid lane.

The dispatcher registers a slot's lane valid bits one cycle before the row input and the key
buffer write see them, so each lane gate opens at the edge that first captures a digest of its
pipe. Every lane gate's enable flop is clocked from the ungated trunk, beside the enable flop of
its row or collector gate. Its enable therefore updates while the parent gate is shut and
arrives with ``row_wake``, and the first digest after an idle spell finds both gates open. The
counts stay behind the row gate, which is open whenever they change. The data of a lane that
holds no digest are never read, so a lane register may keep stale data while its gate is shut.
Every lane gate takes ``scan_en`` as its test enable, and its enable flop is set by the core
reset, so reset forces it open like every other gate.

The following cases are handled as noted and are covered in the bench.

* The first digest after an idle spell of its lane is captured at the row input and the key
  buffer, because the enable comes from the dispatcher's register a cycle ahead.
* A slot with one valid lane that waits in the skid buffer or row register during a stall keeps
  its lane gate open, because the count stays above zero until the slot is returned.
* BIST holds the dispatcher and waits until the pipeline has drained, so every count is zero and
  every lane gate shut when BIST starts. A slot dispatched in the cycle before the hold is counted
  and drained like any other.
* An epoch marker with every lane idle passes through the rows and the collector with every lane
  gate shut, because the marker, its epoch and the valid bits travel behind the row and collector
  gates.
* Reset forces every lane gate open and clears the counts. Scan shift clocks every lane register
  through the test enable.

An assertion in the dispatcher, in each row and in the collector checks the rule that makes the
gates safe. It is sampled on the ungated core clock. In every cycle in which a register of a lane
can capture a digest of its pipe, the enables of that lane's gate and of its parent gate are both
high. A second assertion checks that no count passes 16 or falls below zero.

Synthesis groups at least 4 and at most 24 register bits behind each inferred gate, where it
put at most 7 before. A trial with these bounds cut the inferred gates from 5,063 to 1,879, so
the gates that remain open with one pipe cost fewer clock edges. Registers of fewer than 4 bits
stay behind the unit, row, bank or lane gates, so the share of gated flops is unchanged.

On the final layout of commit fbb4508 one pipe takes 40.2% of full-load standard-cell power and
idle 3.0%, with 99.22% of the flops behind a gate. The clock network with one pipe fell from 69%
to 48% of its full-load power. Combinational power with one pipe is still 41% of full load,
mostly in the table and report stream, which take nearly as many candidates from one pipe as
from four. The floor copies and the free and finished counts of the rows, 142 flops, loaded in
every cycle; since commit 8b9285a they load only on a change. On the layouts with the gated bank
memories one pipe takes 40.04%, 40.2% and 39.99% with M7 straps of 0.544, 1.2 and 1.4 um: the
release grid meets the limit by 0.01 points, inside the 0.2-point spread between layouts of one
netlist. The run record "One-pipe power" gives the figures.

Admission lanes
---------------

Release 1.2 reads 40.6% for one pipe. A split of that layout's power by unit shows the collector's
admission queue as the largest consumer that does not follow the traffic. The logic in front of
its 8 entries takes 1.64 mW with one pipe and 1.78 mW at full load, and the entries themselves
0.56 mW in both. The queue takes candidates in an order that rotates over the pipes by slot.
Each pipe's estimate, key and set used to pass through a rotating multiplexer into one of four
ordered positions, and the queue entries and the bypass to the table selected from those
positions. With one pipe busy, its data moved to another position at every slot, and every
position and every entry input followed it.

Only the queue's control now follows the rotating order. The candidate flags are rotated, ranked
and limited by the free entries as before. Each pipe then gets back its own write flag, entry
index and a flag that it is the first candidate, and its estimate, key and set go straight from
its lane to the entries and to the bypass. An entry's input is the OR of the pipes that write it,
each behind its write flag, so an entry that no pipe writes sees zeros. At most one pipe writes
an entry, which an assertion checks. The bypass takes the first candidate only while the queue is
empty, since only then is it offered. The queue's contents, its order, the drops and the bypass
timing are unchanged. When no candidate is offered, or the queue holds entries, the bypass now
shows zeros instead of the first ordered pipe's data, and the table reads it only with a valid
admission from the bypass.

The table used to compare the admission's set with the set that its read stage will write, on
the far side of the queue head's multiplexer or the bypass. In the layouts with the admission
lanes that compare closed the worst setup path, from the queue head or the slot buffer through
the table's take to a table memory's enable or the table's register-level gate (-46.4 ps and
-10.9 ps in the flow's extraction). The collector now compares every entry's set and every
lane's set with the table's read-stage set, which come from registers, and selects the one-bit
result with the admission. The table passes its read-stage set and a flag for a sweep step in its
read stage to the collector, and takes the conflict flag back.

On the layout of release 1.3 one pipe takes 37.9% of full-load standard-cell power (27.059 of
71.458 mW) and idle 3.7%, where release 1.2 read 40.6% (run record "One-pipe power").

Spare cells
===========

Release 1.4 places clusters of spare cells in the base layout, so that a later functional change
(ECO) can be made in the metal layers alone. The RTL, the constraints and every target stay as in
release 1.3. The place stage adds the clusters right after global placement and the scan stitch,
and they pass the electrical and setup repairs, the clock tree, routing, the repair on the routed
layout and fill with their cells and connections unchanged.

Cluster
-------

A cluster holds 16 LVT cells. Every input is tied to the output of the cluster's own TIELOx1 and
every output is left open. A cell is named after its cluster, kind and number
(``spare_c07_nand2_0``) and the tie net after its cluster (``spare_c07_tie``). Each spare and each
tie net is dont_touch, so no repair sizes, buffers or removes them. A cluster holds no flop,
because a dont_touch flop stops the clock tree builder.

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 40 40 20

   * - Function
     - Cell
     - Count
   * - Inverter
     - INVx2
     - 2
   * - Buffer
     - BUFx2
     - 1
   * - NAND, NOR
     - NAND2x1, NOR2x1
     - 1 each
   * - AND
     - AND2x2
     - 2
   * - OR
     - OR2x2
     - 1
   * - AND-OR and OR-AND inverting
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
   * - Exclusive OR and NOR
     - XOR2x1, XNOR2x1
     - 1 each
   * - Two-input mux
     - AO22x1
     - 1
   * - Tie low
     - TIELOx1
     - 1

ASAP7 has no two-input mux cell. The AO22x1 stands in for one, with one of the cluster's
inverters on its select. Every size is one that the flow does not bar.

The second inverter and the second AND2 follow what a gate-level patch of this block would draw
on. The table counts the kinds that a cluster can hold in the synthesized netlist, among the logic
cells (flops, clock gates and memories left out).

.. list-table:: Cluster kinds in the synthesized netlist
   :header-rows: 1

   * - Kind
     - Whole block (64,497 logic cells)
     - ``regs`` (1,174)
     - ``core_config`` (774)
   * - INV
     - 17,162
     - 673
     - 488
   * - AND2
     - 2,549
     - 20
     - 262
   * - OR2
     - 2,352
     - 25
     - 3
   * - NAND2
     - 1,103
     - 13
     - 0
   * - NOR2
     - 703
     - 49
     - 0
   * - OAI21, XOR2, XNOR2, AO22, OAI22
     - 684, 526, 404, 387, 355
     - 0, 0, 0, 0, 4
     - 1, 0, 0, 0, 0

Inverters lead everywhere. AND2 comes second in the whole block and in the registers of both
clocks taken together, while NOR2 comes second in the fabric register block alone, so the second
extra cell is an AND2. The complex kinds that synthesis prefers (AO32 with 10,934 cells and OA332
with 8,357) are built in a patch from the AND2, OR2 and inverting AND-OR cells.

Count and placement
-------------------

The spares make up 1% of the standard cells at global placement, port and repair buffers
included. At global placement the block has 105,373 of them, which gives a base of 66 clusters. Each unit then gets
clusters in proportion to its cells, rounded up for the named units and down for the others, and
a named unit gets one more while its share of the clusters is below its share of the cells. That
gives 64 clusters, or 1,024 cells, which are 0.97% of the logic cells of the placed layout.

Units are found by name. The named units are the collector (``collector``), the table engine
(``candidate_table``), the registers (``regs`` and ``core_config``) and the crossbar of each row
(``g_row[0].sketch_row.xbar`` and ``g_row[1].sketch_row.xbar``). Synthesis names the crossbar's
registers after the crossbar but its gates after the row, so a crossbar counts only its 1,049
registers. Every other cell belongs to the first level of its name, and the cells without a level
(the top's registers and the port and repair buffers) form one unit of their own.

Each unit's cells are split into as many groups as the unit has clusters, around k-means centres.
Each cluster is aimed where its group is densest, at the 5 um bin that holds most of the group's
cells together with its eight neighbours. A centre alone would not do for a unit spread over the
die. The registers of row 0's crossbar reach from x = 11 um to x = 191 um, and only 15 of them lie
within 10 um of their centre. Within 5 um of that aim, the cluster takes the place of one of the
unit's cells where its three rows fit on placement rows, at least 1 um from every blockage and
clear of the clusters placed before, and where the fewest cells stand around it. The clusters
then displace little of the placed logic. The rows are cut under the memory halos and the table
pin strip, so no cluster is placed there. The clusters of a unit held in a placement region (the
ingress buffers and the report buffer) join the region's group. The detailed placement moves a
spare by at most 1.8 um, and the later stages by at most 2.8 um more.

Service
-------

A cluster serves every unit that owns at least a tenth of the logic cells within 10 um of the
cluster's centre. The floorplan check (``make check``) holds each named unit to a share of the
serving clusters at least as large as its share of the logic cells. The same check fails a
cluster that lacks a cell of the list, a spare input on any net but its cluster's tie net, a tie
net with a pin of another cell, a spare output on any net, and a spare in a soft blockage.

.. list-table:: Service of the named units on the placed layout
   :header-rows: 1

   * - Unit
     - Share of the logic cells
     - Clusters placed for it
     - Clusters serving it
     - Share of the 64 clusters
   * - Collector
     - 23.48%
     - 16
     - 25
     - 39.1%
   * - Table engine
     - 5.11%
     - 4
     - 5
     - 7.8%
   * - ``regs``
     - 2.22%
     - 2
     - 3
     - 4.7%
   * - ``core_config``
     - 1.20%
     - 1
     - 4
     - 6.2%
   * - Row 0 crossbar
     - 0.99%
     - 1
     - 2
     - 3.1%
   * - Row 1 crossbar
     - 0.99%
     - 1
     - 4
     - 6.2%

You can break the clusters of a placed DEF on purpose with
``python3 tests/cases/spare_break_def.py DEF OUT FAULT``, where the fault removes a cell
(``short``), moves an input to another cluster's tie net (``input``), joins an output to a net of
the logic (``output``) or moves every cluster near the table engine away (``service``). The
floorplan check fails on each.

Effect on the layout
--------------------

The table compares the layouts of the release 1.3 netlist and floorplan without and with the
spares, both built at four threads. The layout without them repeats release 1.3's figures. The
electrical repair after placement makes the same changes in both. The setup repair that follows
takes a different course once the spares stand among the cells, so the slack and the SLVT share
move by more than the spares' own cells would explain. Timing figures are the flow's own.

.. list-table:: Layout without and with spares
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - Standard cells of the placed layout, taps left out
     - 105,244
     - 106,490
   * - Utilization of the core (floorplan check)
     - 0.613
     - 0.615
   * - SLVT share of the placed layout
     - 11.98%
     - 11.34%
   * - Setup slack after detailed placement, ideal clocks
     - +40.2 ps
     - +34.4 ps
   * - Setup slack at SS after the repair on the routed layout
     - +5.31 ps
     - +6.13 ps
   * - Worst hold slack after that repair
     - +4.85 ps
     - +9.32 ps

A first placement put each cluster at the nearest fitting place to its aim, in the thick of the
logic, and ended at -5.19 ps of setup after the repair on the routed layout, on a path from the
table engine through the collector to a table memory's address. Two clusters stood within 2 um of
that path's cells. Placing the clusters where the fewest cells stand gave the figures above.
Layouts of this flow differ by about that much after small changes, so the comparison does not
show that either placement costs or saves slack.

Reach
-----

The spares serve changes in the fabric-clock logic, which has most of its 2 ns period to spare,
and in core logic with slack to spare. ECO 1 takes two clusters within 22 um of the pins it joins.
A change on the core's critical paths (the crossbars' same-counter compare, the table's read
path), where the layout closes with about 6 ps at SS, would pay for the detour to a cluster and
needs a new base layout. So does a change that needs state, since the clusters hold no flop.

Own checks
----------

Every own check prints a line on the spares it finds.

.. list-table:: Spares in the own checks
   :header-rows: 1
   :widths: 22 78

   * - Check
     - How it counts spares
   * - SLVT share
     - Counted by threshold in the total like every other cell. The 1,024 LVT spares lower the
       share by about 0.1 point.
   * - Clock gating
     - Reads the synthesized netlist, which holds no spares. In a layout netlist they hold no flop,
       so the share is unchanged.
   * - Power
     - Part of the standard-cell power in every workload with their leakage. Their inputs are
       tied, so they never switch.
   * - IR drop
     - Their leakage current is part of the cells' load on the grid.
   * - SRAM enables
     - Simulated with the rest of the layout netlist. No probe reads them.
   * - Scan
     - They hold no flop and lie on no chain, so the chains are unchanged.
   * - Four-state reset
     - The RTL and the synthesized netlist hold none. In a layout netlist they are tied low and
       reach no output.

ECO 1
=====

ECO 1 changes the register block after release 1.4. ``ID`` reads 0x48484402, and the words
0x034 to 0x03C read 0 and take writes without effect, with an OKAY response (interface
specification, "Revisions"). The change is made in metal on the spare cells of release 1.4's final
layout, so the base layers, the placement and the clock tree stay those of release 1.4. The RTL
in ``rtl/`` holds the same register change with ``ID`` 0x48484403 (revision 3).

Method
------

ECO 1 was made on release 1.4's final database. Its stage, patches and configuration stay in the
tree but outside the build and CI, and they run at commit f8a330e, where ``make`` rebuilds release
1.4's database. The ECO lives in ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``eco1_rtl.patch``
     - The register block with the new ``ID`` and the words 13 to 15 mapped and writable
   * - ``eco1_tb.patch``
     - The ``ahb`` run of the testbench, which checks the new ``ID`` and the hole
   * - ``eco1.json``
     - The design description of the patched RTL and testbench
   * - ``eco1_gates.txt``
     - The gates of the patch, each with its cell and its connections to the base

At that commit ``make eco1-src`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco1/src`` and
applies the patches. The model keeps no register map, so it has no patch. ``make eco1-synth`` synthesizes the
patched RTL with the base's script, and ``make eco1-layout`` makes the layout. Its sign-off
configuration is ``signoff/hhd_eco1.toml``.

Patch
-----

The equivalence proof of release 1.4's synthesized netlist against the synthesis of the patched
RTL names the points that differ: the next state of ``hrdata_q[0]`` and ``hrdata_q[1]``, which
take the ``ID``, and the register block's access check. In the base netlist the access check is
one net, the output of ``regs._2176_`` (size, alignment, mapped word and write permission), which
feeds the phase, ``hresp_q``, ``hreadyout_q`` and the read data's enable. The patch therefore
ORs the hole's decode into that net at its driver, and corrects the two read data bits at their
flops' inputs. Both reuse the base's decode of the upper address bits (``regs._2072_`` and
``regs._2074_``), of the DECODE phase (``regs._2078_``) and of size and alignment
(``regs._2160_``).

Bit 1 of the ``ID`` is set only while ``ahb_hresetn`` is high, so the flop's synchronous reset,
which is part of its input logic, stays whole. Bit 0 is an AND, which keeps the reset value 0.
The access check is used outside reset only, because every flop that reads it is reset first.

.. list-table:: Gates of ECO 1
   :header-rows: 1
   :widths: 18 18 64

   * - Gate
     - Cell
     - Function
   * - ``word_high``
     - NAND2
     - Address bits 11 to 6 not all zero
   * - ``low_any``, ``mid_any``
     - NAND2
     - Address bits 3 and 2, and 5 and 4, not both zero
   * - ``id_addr``, ``id_decode``, ``id_select``
     - NOR2, NAND2, OR2
     - Low while the DECODE phase reads word 0
   * - ``read_bit0``, ``id_live``, ``read_bit1``
     - AND2, NOR2, OR2
     - ``hrdata_q[0]`` and ``hrdata_q[1]`` inputs for the new ``ID``
   * - ``hole_mid``, ``hole_word``, ``hole``
     - NOR2, NAND2, NOR2
     - Word 13, 14 or 15
   * - ``access_ok_n``, ``access_ok``
     - AOI21, INV
     - The access check with the hole added, in place of ``regs._2176_``'s output

The stage takes for each gate the free spare of its cell nearest to the pins that the gate joins.
No base gate falls dead, because every cut keeps the old logic as an input of the patch.

Route
-----

The nets whose connections change lose their wires: the new nets, the nets that gain a spare
input, the cut nets and the tie nets of the clusters that give up spares. Every other net is
written as a special net with the same shapes, so that the router sees its wires as fixed metal
and cannot move them. The router then routes only the changed nets, and their wires are spliced
into the edited layout. No cell is added, moved or removed, and M8 and M9 are untouched. The
sign-off configuration holds the layout to release 1.4's final layout with its ``[frozen]``
table, and its goals allow no cell added, moved or removed and no more nets rerouted than the
patch changes.

RTL freeze
==========

The RTL is frozen at the commit that declares it in the README, after the first full pass to GDS
and sign-off. Line coverage is 99.7% and branch coverage 99.5% over the bench's runs. The outline
at freeze is a die of 306.18 x 154.44 um (47,286 um\ :sup:`2`) with a core of 303.48 x 151.74 um.
After the freeze an RTL change needs a reason from a report, a review or a failing test.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 10f589e
     - The crossbar's column routing and the bank's column offsets take the sum of the tail and
       the offset in two bits, not as a signed modulo by four.
     - Sign-off's RTL check could not run. Its reader's netlist held 732 modulo cells, each
       expanded into a full divider, and the reader was killed for lack of memory.
   * - 349ec51, fbb4508
     - Lane gates for each pipe in the rows and the collector, and buffers of their own for each
       pipe's keys and row values in the collector (see Lane gates).
     - The own power check on the final layout of e8fd719 gives one pipe at 51.2% of full-load
       standard-cell power, above the 40% limit.
   * - 89a2117, taken out in 9da40d6
     - Each bank macro's read and write clocks and each table macro's clock pass through a clock
       gate opened by that port's enable. The layouts with the gates did not close (see Power grid
       and IR drop), so the release has none.
     - The IR drop report of the full sign-off at commit e8fd719 (4.45% on VDD and 3.78% on VSS
       against 2.4%). Every memory draws its clock power on every edge of its unit clock, and
       the memories carry about half of the full-load power.
   * - 77d32af
     - The bank's assertions are disabled while ``rst`` is unknown, not only while it is high.
       Only simulation code changes.
     - The four-state reset simulation (``make check-reset``) listed 12 assertion failures from the
       banks at the first core edge, before the reset had reached them.
   * - d5a5027
     - The ingress assertions are disabled while ``rst`` is unknown, as the bank's are. Only
       simulation code changes.
     - The same four-state reset simulation listed the other 4 assertion failures, from the
       ingress units.
   * - 4ea8a0b
     - The skid buffer (7 entries), the slot records (15) and the bank entries (12) read as zeros
       at pointer values past their last entry. The pointers never reach those values.
     - The equivalence proof of the row against its netlist ended without an answer, because the
       RTL gave an undefined value there (run record "Equivalence of the RTL and the netlist").
   * - 261d6bd, taken out in 8e331eb
     - Each row's floor copy and its free and finished entry counts load only when their value
       changes. The layout built with it missed setup by 22 ps on the report stream's ready
       path, which it does not touch, and no second layout could be judged before the release,
       so it was taken out.
     - The own power check on the final layout of fbb4508 gives one pipe at 40.2% of full-load
       standard-cell power. These 142 flops took every edge of an open row clock.
   * - 8b9285a
     - The change of 261d6bd again: each row's floor copy and its free and finished entry counts
       load only when their value changes.
     - The own power check of release 1.0 gives one pipe at 40.4% of full-load standard-cell
       power, and these 142 flops are the largest group that loads in every cycle with one pipe.
   * - cd06181
     - The report output register takes its next word from the buffer head or the epoch event
       alone, and ``rpt_ready`` enters only its load enable. The function is unchanged.
     - The input delay of ``rpt_ready`` leaves 318 ps, and in every layout since the lane gates its
       path through the word select to the 128 data flops was the worst setup path (+7.5 ps at
       SS in release 1.0, -22.5 ps in the layout with the change of 261d6bd).
   * - 1a64238
     - Each bank macro's read and write clocks pass through a clock gate opened by that port's
       enable, as in 89a2117. The table macros stay ungated.
     - The IR drop of release 1.0 (3.75% on VDD and 3.49% on VSS against 2.4%), whose worst points
       lie beside bank macros. The layout with the bank gates alone closed timing (see Power grid
       and IR drop); the table gates left opens at the table pins, and the wider grid overflowed.

   * - eab6858
     - Each pipe's estimate, key and set go from its lane to the admission queue entries and the
       bypass, and only the queue's control bits follow the rotating order (see Admission lanes).
     - The own power check of release 1.2 gives one pipe at 40.6% of full-load standard-cell
       power, and the logic in front of the admission queue draws 92% of its full-load power
       with one pipe.
   * - cb5fdb4
     - The collector compares the queue entries' and lanes' sets with the table's read-stage set
       and gives the table a one-bit conflict flag (see Admission lanes).
     - The flow's timing report of the first layouts with the admission lanes, whose worst
       setup path ran through the table's compare of the admission's set.
   * - f80e3f1
     - The table compares estimates after the macro outputs as a tree of bit pairs, five levels
       deep, instead of with the plain operator. The function is unchanged.
     - The flow's timing report of the layout with the conflict flag, whose worst setup path ran
       from a table macro's output through a ripple of nine gates into ``newer_q``
       (-9.1 ps in the flow's extraction). The same compare as a tree synthesized six gates
       deep.
   * - 4b6112f
     - ECO 1's register change in the RTL, with ``ID`` 0x48484403 (see ECO 1).
     - The next layout is built from repaired RTL, so the change goes into the source.
   * - 9504b14
     - The second admission of a pair to one table set takes the first one's written way from
       the write stage (DR-13).
     - Admissions to one set came 3 cycles apart, so a heavy hitter's candidates at one every two
       cycles were dropped.
   * - 32dd9cc
     - A digest leaving the ingress buffer takes the cycle's credit pulse, and the initial credit
       waits a cycle.
     - A digest sent on an early initial credit lost its credit until the next core reset.
   * - 96b1a04
     - The seeds are taken with the next epoch's length in the epoch's last cycle, which launches
       no digest.
     - A ``COMMIT`` close to an epoch change could give an epoch the new seeds and the old length.
   * - a5e461c
     - The reset's assertion enters the tree through a two-flop synchronizer, and the credits and
       ``rpt_valid`` are gated by the synchronizer's output (see Resets).
     - The credits and ``rpt_valid`` stayed high for three edges after ``rst_core_n`` fell, and
       the tree's first flop sampled an asynchronous assertion.
   * - c0e66f2
     - ``ahb_hreadyout`` and ``ahb_hresp`` are gated by the fabric reset, and ``BIST_FAIL`` reads
       0 until ``BIST_DONE``.
     - The bus responses showed one more edge after ``ahb_hresetn`` fell, and a read could see
       a partial result of a running test.

Verification
============

The reference model (``model/hhd_model.py``) implements the interface specification in slot order,
and ``python3 -m unittest`` runs its self-checks. The hash vectors in
``tests/cases/hash_vectors.txt`` come from ``model/gen_hash_vectors.py``. The top-level
testbench is written from the interface specification and checks against the model. Its runs
are these.

=================  ==========================================================================
Run                What it drives
=================  ==========================================================================
``full_load``      Four digests offered every cycle on uniform keys, rate and activity
``idle``           Quiet pipes with clocks running, then traffic after the idle spell
``one_pipe``       One pipe at full rate
``collide``        Same counters and same sets within and across slots
``latency``        Single digests into an idle pipeline, measured at the report stream
``epoch``          Traffic across epoch changes, counts and events against the model
``table``          Replacement order, evicting admissions back to back, readout
``backpressure``   Random and long stalls of ``rpt_ready``, across epoch changes
``ahb``            Every register, error responses, wait states
``core_reset``     Core reset alone in mid-traffic, and accesses in the first cycle after it
``fabric_reset``   Fabric reset alone in mid-traffic and mid-commit, and the first cycle after
``mbist``          BIST in mid-traffic with held credits and a stalled report stream
``lanes``          Each pipe alone after an idle spell, a one-lane slot in a stalled row, an epoch
                   marker with every lane idle, BIST and a core reset under one pipe's traffic
=================  ==========================================================================

Sign-off takes at most 12 runs, so ``+lanes`` appends the ``lanes`` cases to the ``idle`` run
and ``+saturate`` appends the saturation cases to the ``collide`` run. Each can also run alone as
``+test=lanes`` or ``+test=saturate``.

A four-state reset simulation checks that no control output is unknown after reset, and a scan
shift simulation runs through every chain. The design review table maps each fault found in the
plan to the run that covers it.
