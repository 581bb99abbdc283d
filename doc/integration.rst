=====================
HHD integration guide
=====================

HHD is one flat block, top module ``hhd``, built with ``ROWS`` at its default of two (12 bank
memories and 2 table memories). You place one instance per chip, south edge against the pipe
aggregation block, with the supply bumps directly above it. This guide gives what you need to
place, connect, power, clock, reset and test the block, and what each delivered view contains.
The ports, registers and protocols are specified in full in the HHD interface specification, and
the sizes and budgets are derived in the plan.

Outline and pins
================

The block is a rectangle of 306.18 x 154.44 um (47,286 um\ :sup:`2`) with its long edge to the
south. Its origin is the lower-left corner. Every signal pin is a 0.024 x 0.48 um shape on M5 at
the die edge, on the M5 track grid (x = 0.012 um + n x 0.048 um). Pins sit on the south and north
edges only.

.. list-table:: South edge, from west to east
   :header-rows: 1
   :widths: 16 44 10 15 15

   * - Group
     - Pins, in order
     - Count
     - First pin x (um)
     - Last pin x (um)
   * - Pipe 0
     - ``dig0_valid``, ``dig0_len[0]`` to ``[13]``, ``dig0_key[0]`` to ``[103]``, ``dig0_credit``
     - 120
     - 0.252
     - 59.964
   * - Pipe 1
     - the same for ``dig1``
     - 120
     - 60.492
     - 120.204
   * - Report stream
     - ``rpt_valid``, ``rpt_data[0]`` to ``[127]``, ``rpt_ready``
     - 130
     - 120.732
     - 185.484
   * - Pipe 2
     - the same for ``dig2``
     - 120
     - 185.964
     - 245.676
   * - Pipe 3
     - the same for ``dig3``
     - 120
     - 246.204
     - 305.916

Each group is spread evenly over its share of the edge, in proportion to its pin count, and each
pin is then moved to the nearest M5 track. Neighbouring pins are therefore 0.480 or 0.528 um apart
(0.502 um on average). The pipe aggregation block must place its pins in the same order at the
same x, so neither may change. The exact coordinates are in the abstract.

The north edge holds the other 124 pins at a pitch of 0.96 um, centred, from x = 94.044 um to
212.124 um: the AHB-Lite pins in name order, then ``clk_core``, ``clk_fabric``, ``rst_core_n``,
``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]`` and ``test_mode``.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use inside the block
   * - M1, M2
     - Standard-cell rails and signal routing
   * - M3 to M7
     - Signal routing. M5, M6 and M7 also carry supply straps (M7's 0.6 um wide every 2.7 um), and
       M5 crosses each memory to reach its M4 supply pins.
   * - M8, M9
     - Supply straps only, 2 um wide every 6 um. VDD and VSS are the block's M9 straps.

The block uses every routing layer of the kit, so the abstract obstructs M1 to M9 over the whole
outline, and the chip routes nothing across the block. Only V9 and the pad layer above M9 are left
to the chip, for the bumps. Signals reach the block only at its edge pins, and the supplies only
through bumps that land on its M9 straps. No keep-out is needed around
the outline, because every pin lies on the edge and the outermost cells stand 1.35 um inside it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 14 14 32

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_core``
     - ``func``
     - 678 ps
     - 20 ps
     - 8 ps
     - Data path, core configuration, memory BIST
   * - ``clk_fabric``
     - ``func``
     - 2000 ps
     - 50 ps
     - 8 ps
     - AHB-Lite slave and its registers
   * - both
     - ``shift``
     - 10 ns
     - 50 ps
     - 8 ps
     - Scan shift from the tester

The two clocks are asynchronous, and every crossing inside the block passes a two-flop
synchronizer with its data held, so the chip needs no relation between them. The uncertainties
above are what the block's timing allows for the jitter of each clock.

The block has its own clock trees, so the clock reaches its registers well after the port. At the
slow corner the mean register insertion of ``clk_core`` is 400.6 ps, and of ``clk_fabric``
176.1 ps (hand-off SDC of release 1.4). Each hand-off SDC states the insertion of both
clocks at its corner in its header, and the timing models carry it as the clock pins'
``max_clock_tree_path`` and ``min_clock_tree_path``. Balance your tree to the block's clock pins
with that insertion counted, as you would for a hard macro.

Port budgets
------------

Every port is registered inside the block, except ``rpt_ready``, which drives the load enable of the
report output register directly. The credit outputs and ``rpt_valid`` pass an AND gate after their
registers, which holds them low while the core reset is asserted, and ``ahb_hreadyout`` and
``ahb_hresp`` pass a gate that shows an idle slave while ``ahb_hresetn`` is low. The only paths from
an input to an output therefore run from ``rst_core_n`` and ``ahb_hresetn`` to those outputs.
Sign-off counts each budget from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Min, both
   * - ``dig*_valid``, ``dig*_len``, ``dig*_key``, ``rpt_ready``
     - ``clk_core``
     - 340 ps
     -
     - 0
   * - ``dig*_credit``, ``rpt_valid``, ``rpt_data``
     - ``clk_core``
     -
     - 270 ps
     - 0
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``clk_fabric``
     - 900 ps
     - 900 ps
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk_core``
     - 203.4 ps
     - 203.4 ps
     - 0

In shift mode every port has 3,000 ps, against ``clk_core`` or, for the AHB-Lite pins,
``clk_fabric``. Each input is timed as driven by a ``BUFx4_ASAP7_75t_L``, and each port sees 10 fF.

The hand-off SDC gives the same budgets against the clock ports. An input's maximum delay there is
its budget plus the late insertion, its minimum the budget plus the early insertion, and an
output's delays are the budget less the early (max) or late (min) insertion. With these numbers
every input times as in sign-off, within the rounding to 0.1 ps. Outputs time tighter, by at most
the spread between the early and late insertion that the header states, because the reconvergence
credit between the launching register and the register that sign-off counts from is lost.

Resets
======

``rst_core_n`` is asynchronous and active low. It may fall at any time. The block takes it onto
``clk_core`` through its own synchronizers, and the core's units come out of reset at the sixth
``clk_core`` edge after ``rst_core_n`` rises. ``ahb_hresetn`` is the AHB-Lite HRESETn, sampled on
``clk_fabric``, and must be released synchronously to it. Either reset may be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset, ``rst_core_n``
     - Fabric reset, ``ahb_hresetn``
   * - Minimum length
     - 16 ``clk_core`` cycles, with the clock running
     - 4 ``clk_fabric`` cycles, with the clock running
   * - Digest links
     - Digests in flight are lost. Credits go low as ``rst_core_n`` falls, and senders restart
       with no credit.
     - No effect
   * - Report stream
     - Events not yet taken are lost, and ``rpt_valid`` goes low as ``rst_core_n`` falls.
     - No effect
   * - Counts, table, epoch
     - Cleared, and the memories initialized again
     - No effect. The core keeps its copy of the configuration.
   * - Registers
     - Every register stays accessible. ``CORE_READY`` reads 0 from the fourth ``clk_fabric``
       edge after the fall.
     - Seeds, ``FLOOR``, ``EPOCH_LENGTH`` and ``READOUT_SELECT`` return to their reset values.
   * - First access after release
     - The memories are initialized (128 cycles), the epoch event with count 0 leaves on the
       report stream, and each pipe gets 8 credits, the first between 128 and 256 ``clk_core``
       cycles after the release. Send a digest only on a credit.
     - An AHB transfer in the first ``clk_fabric`` cycle after the release is served normally.

While ``CORE_READY`` is 0, ``BIST_START`` and ``READOUT_START`` get an ERROR response and
``DROP_COUNT`` and ``EPOCH_COUNT`` read 0. The interface specification's Resets section gives the
effect of each reset on a commit, a readout or a BIST run in progress.

Interfaces
==========

Digest links
------------

Each pipe has its own credit-based link on ``clk_core``. A sender starts with no credit, holds at
most 8, and presents a digest (``dig<p>_valid`` high for one cycle with ``dig<p>_key`` and
``dig<p>_len``) only while it holds a credit, which the digest consumes. Each cycle of
``dig<p>_credit`` high returns one credit. A sender with a digest to send presents it from the
cycle after it captures a credit and within three cycles after that, so that 8 credits keep a
pipe at one digest a cycle. A sender that has no digest may keep its credits. A digest presented
without a credit may be dropped. See the interface specification, section "Digest links and
credits".

Report stream
-------------

Events leave on ``rpt_data`` (128 bits) with ``rpt_valid``, and an event is taken in a cycle in
which ``rpt_valid`` and ``rpt_ready`` are both high. Until it is taken, ``rpt_valid`` stays high and
``rpt_data`` does not change. ``rpt_ready`` may stay low for any time, and no event is ever dropped.
A stalled stream never holds the pipes, but candidates are then dropped and counted in
``DROP_COUNT``. The event format is given in the interface specification, section "Report
stream".

Registers
---------

The registers sit on an AHB-Lite slave at byte addresses 0x000 to 0x07C. Only 32-bit accesses to
word-aligned addresses are legal, and other transfers get a two-cycle ERROR response, as does
every address from 0x080 up. The words 0x034 to 0x03C are reserved. They read 0 and ignore
writes with an OKAY response. An access completes within 4 wait states, a read of ``DROP_COUNT``
or ``EPOCH_COUNT`` within 16.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Address
     - Register
     - Access
     - Use
   * - 0x000
     - ``ID``
     - RO
     - 0x48484403 (revision 3). Release 1.4 reads 0x48484401 and ECO 1 0x48484402.
   * - 0x004
     - ``CONTROL``
     - WO
     - Bit 0 ``COMMIT``, bit 1 ``BIST_START``, bit 2 ``READOUT_START``
   * - 0x008
     - ``STATUS``
     - RO
     - ``CORE_READY``, ``COMMIT_BUSY``, ``READOUT_DONE``, ``BIST_BUSY``, ``BIST_DONE``,
       ``BIST_PASS``, ``EPOCH_BIT`` in bits 0 to 6
   * - 0x00C
     - ``FLOOR``
     - RW
     - Candidate floor, 64-byte units
   * - 0x010
     - ``EPOCH_LENGTH``
     - RW
     - Epoch length in ``clk_core`` cycles
   * - 0x014, 0x018
     - ``DROP_COUNT``, ``EPOCH_COUNT``
     - RO
     - Dropped candidates, epochs started
   * - 0x01C to 0x02C
     - ``READOUT_SELECT``, ``READOUT_DATA0`` to ``3``
     - RW, RO
     - Table readout
   * - 0x030
     - ``BIST_FAIL``
     - RO
     - Failing memories of the last BIST run
   * - 0x034 to 0x03C
     - (reserved)
     - RW
     - Read 0, writes change nothing
   * - 0x040 to 0x07C
     - ``SEED_r_w``
     - RW
     - Hash seeds of rows 0 to 3

Bit fields, reset values and the commit and readout handshakes are given in the interface
specification, section "Registers".

Test
====

Scan
----

Every flop except the reset synchronizer is a scan flop. The flops form 16 chains of 2,016 or
2,017 flops (``make check-scan`` on the final layout of release 1.4), from
``scan_in[i]`` to ``scan_out[i]``. A chain that passes from one clock domain to the other does so
through a lockup latch, so you can shift with both clocks together. The kit's scan flop has only
an inverted output, so each chain inverts at every flop, and the pattern tool must follow the
chains' polarity.

To shift, hold ``test_mode`` at 1 and ``scan_en`` at 1, and clock both ``clk_core`` and
``clk_fabric`` from the tester at up to 100 MHz. ``scan_en`` also opens every clock gate.
``test_mode`` bypasses the core reset synchronizer, so ``rst_core_n`` then enters the reset tree
directly and must change away from the rising edge of ``clk_core``. Hold ``test_mode`` and
``scan_en`` at 0 in functional operation. A load takes about 20 us at 100 MHz.

Memory BIST
-----------

Memory BIST runs March C- on all 14 memories at ``clk_core`` and then initializes them again.

1. Wait until ``STATUS.CORE_READY`` reads 1.
2. Write ``CONTROL`` with ``BIST_START`` set.
3. Poll ``STATUS`` until ``BIST_DONE`` is 1. The run with its initialization takes about 1,420
   ``clk_core`` cycles, about 1 us.
4. Read ``BIST_PASS``, and ``BIST_FAIL`` for the failing memories (bit ``6r + b`` for bank ``b`` of
   row ``r``, bits 24 and 25 for the table memories).

The pipes keep their credits during the run, and the report stream need not be ready. Counts and
the table restart empty after the run, with an epoch event of count 0, and no initial credits are
sent again.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V (SS), 0.70 V (TT) and 0.77 V (FF). Its grid
ends in M8 and M9 straps 2 um wide every 6 um. The grid is designed for a bump array directly over
the block at a 50 um pitch, VDD and VSS alternating in a checkerboard, with the first VDD bump at
(25 um, 25 um) from the block's lower-left corner. That is 6 columns by 3 rows, nine bumps of each
net. Place the bumps there, because the grid and its drop were analysed for exactly that array.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Value
     - Run
   * - Full-load power, memories included
     - 146.5 mW
     - sign-off power, release 1.4
   * - Idle standard-cell power
     - 3.2% of full load
     - ``make check-power``, release 1.4
   * - One pipe at full rate, standard-cell power
     - 37.6% of full load
     - ``make check-power``, release 1.4
   * - Static drop at full load, memories at their Liberty power, VDD
     - 2.39% (16.7 mV)
     - sign-off ir, release 1.4
   * - Static drop at full load, memories at their Liberty power, VSS
     - 1.97% (13.8 mV)
     - sign-off ir, release 1.4
   * - Static drop at 1.25 times full load, memories at 1.6 and 2.0 mW, VDD
     - 1.82% (12.7 mV)
     - ``make check-ir``, release 1.4
   * - Static drop at 1.25 times full load, memories at 1.6 and 2.0 mW, VSS
     - 1.70% (11.9 mV)
     - ``make check-ir``, release 1.4

The limit is 3% static drop per rail at 1.25 times full-load power, 2.4% at full load itself, and
it is the block's whole share, because the bumps sit directly above it. Sign-off takes each
memory at its own Liberty power, with each bank memory's clocks gated by its port enables, and
reads 2.39% and 1.97% on release 1.4, within 0.01 points of the 2.4% limit on VDD. With the
specification's memory estimates and every other cell at 1.25 times its full-load power, the drop
is 1.82% on VDD and 1.70% on VSS, inside 3%. ECO 1 leaves these figures unchanged. Any drop in a
chip-level grid or package between the bumps and the block adds to the block's own drop, so your
supply budget must allow for the block's share as measured. The memory power figures rest on the
memories' typical-only Liberty, so they are estimates.

Release 1.5
===========

Release 1.5 is a new layout of repaired RTL, signed off in full. The outline, the pins and their
order, the macro places and the power grid are those of release 1.4, but the cells, their places
and the clock tree are new, so masks made for release 1.4 do not carry over. What you see change
at the ports is this.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Change from release 1.4
   * - ``ID``
     - Reads 0x48484403 (revision 3)
   * - Words 0x034 to 0x03C
     - Read 0 and ignore writes with an OKAY response, as in release 1.4's ECO 1
   * - Core reset
     - The credits and ``rpt_valid`` go low as ``rst_core_n`` falls, instead of at the third
       ``clk_core`` edge after it
   * - Fabric reset
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the fall of ``ahb_hresetn``, instead of
       from the next ``clk_fabric`` edge
   * - Initial credits
     - A digest sent on an early initial credit gets its credit back, so the pipe sees 9 pulses
       and the sender ends with 8 credits
   * - Admissions to one table set
     - Taken at one every two cycles, as admissions to different sets are
   * - ``COMMIT`` near an epoch change
     - The seeds and the epoch length always change at the same epoch change
   * - ``BIST_FAIL``
     - Reads 0 until ``BIST_DONE`` is set

The timing models gain the arcs from ``rst_core_n`` to the credit outputs and ``rpt_valid`` and from
``ahb_hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp``.

Hand-off views
==============

``make handoff`` writes the views from the final layout into ``build/hhd/handoff/`` and then
checks them. ``make handoff-views`` writes them without the check, as the full sign-off target
does before sign-off compares the release copies with them. With the layout in place it takes about 12 minutes on two threads, in 28 layout
sessions of about 1 GB each, one at a time. ``make handoff-release`` copies the abstract, the timing models and the SDC files into ``handoff/``,
which is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Files
     - Contents
   * - Layout
     - ``hhd.gds``
     - the final GDS
   * - Powered netlist
     - ``hhd.v``
     - every instance with its supply pins joined, memories, taps, fillers and decaps included
   * - Abstract
     - ``hhd.lef``
     - outline, pins, M9 supply pins, obstructions on M1 to M9
   * - Timing models
     - ``hhd_func_SS.lib`` and so on, ``hhd_shift_SS.lib`` and so on
     - one model for each mode and corner
   * - Parasitics
     - ``hhd_SS.spef``, ``hhd_TT.spef``, ``hhd_FF.spef``
     - the extraction of the final layout
   * - Constraints
     - ``hhd_func_SS.sdc`` and so on, ``hhd_shift_SS.sdc`` and so on
     - the block's constraints for each mode and corner, with numbers

Powered netlist
---------------

The netlist joins VDD and VSS on every instance, each memory's own supply pins first. The
memories are compared only at their pins by layout versus schematic, so a memory supply pin left
open would pass at the block and fail at the chip. Use this netlist for your chip-level layout
versus schematic.

Abstract
--------

The supply pins VDD and VSS are the block's M9 straps, and each bump of the array above lands on
a strap of its own net. The obstructions cover the whole outline on M1 to M9. That is stricter
than the layout needs on M8, which is free between the straps, but the chip has no use for it.

Timing models
-------------

Each model is written in a layout session of its own, which loads only that corner's
standard-cell Liberty and the memories' typical view, reads the extracted wires, and then the
block's SDC without its ``set_driving_cell`` line. A driver left in would add its delay to every
input arc, where the chip has its own drivers. The arcs contain the block's clock tree, so a
clock-to-output counts from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - What it leaves out, and why
   * - ``func``
     - ``scan_en`` and ``test_mode`` have no arcs, because they are held at 0. ``ahb_htrans[0]``
       has none, because the block does not read it. ``rst_core_n`` has a setup arc against
       ``clk_core``, from its bound of one core period, and combinational arcs to the credit
       outputs and ``rpt_valid``, and no hold arc, because it is asynchronous. ``ahb_hresetn``
       also has combinational arcs to ``ahb_hreadyout`` and ``ahb_hresp``. The crossings between the clocks stay inside the block. ``scan_in`` keeps its
       arcs, because the scan flop's timing does not depend on ``scan_en``.
   * - ``shift``
     - ``test_mode`` has no arcs, because it is held at 1. ``scan_en`` is left free in this model,
       so it has setup and hold arcs like ``scan_in``. Both clocks are at 10 ns.
   * - both
     - The setup, hold and minimum period figures include the block's derates (5%, and 10% on the
       memories), but the clock-to-output arcs and the clock tree paths do not. Derate the cell
       delays of the ``hhd`` instance by 5% late and early at the chip, and leave its setup and
       hold checks as they are. The memory paths rest on the memories' typical view at every
       corner. The arc of ``rst_core_n`` counts from the clock pin, although the block bounds the
       reset from its port without the clock, so it reads looser than the block's own timing by
       about the insertion delay. Give ``rst_core_n`` no timing at the chip beyond that bound.

Each model is checked by timing it alone, in a wrapper that passes every port through, under the
hand-off SDC of its mode and corner. The SDC's derates then fall on the model's cell delays, as
advised above. Every port's setup and hold slack must agree with the layout's under the same SDC
within 2% of the core period (13.6 ps), ``rst_core_n`` aside.

Constraints
-----------

Each hand-off SDC is generated from the committed constraints and the final layout by
``flow/handoff_timing.tcl``, and says so in its second line. It sources nothing, and it gives the
port budgets against the clock ports with the insertion of each clock stated, as described under
Port budgets. Use the SDC of a corner with that corner's SPEF and the powered netlist to time the
block again at the chip.

Checks
------

``scripts/check_handoff.py`` fails when a view is missing, and checks these points:

- the layout's top cell is ``hhd``, and it has a label for every port of the netlist, each on its
  pin in the abstract,
- every instance of the netlist, each memory first, joins its supply pins, and the netlist holds
  every instance of the layout,
- the abstract has the layout's size, the netlist's ports, the south pins in the order above, the
  other pins on the north edge, VDD and VSS on M9 under every bump feed point of sign-off's power
  sources, and obstructions over the whole outline on M1 to M9,
- each model is at its corner's supply and temperature, has the netlist's ports and supply pins
  and the arcs of every timed port, asks for no longer period than the constraints give, and times
  every port as the layout does within 13.6 ps, and the models' clock-to-output and clock trees
  fall from SS over TT to FF,
- each SPEF has the netlist's ports,
- each SDC stands alone, says that it is generated and by what, states the insertion of both
  clocks, names only ports of the netlist, constrains every port, and times every port as
  sign-off's constraints do, within 0.5 ps at the inputs and tighter by at most the insertion
  spread at the outputs.

``make handoff-bad`` plants one fault at a time in a copy of the built views (a model without
``rpt_ready``, a typical model in place of a fast one, a memory without its ground pin, an
abstract open on M8, a layout label renamed, an SDC that sources another file, a port budget 5 ps
looser than sign-off's, and a model's port 15 ps looser than the layout) and passes only when the
check reports each one.

What the figures rest on
========================

The memories have only a typical timing and power view. Their timing is the same at every corner,
and sign-off gives them 10% of derate either way in its place. Every timing figure that passes
through a memory, and every power and IR drop figure, is therefore an estimate. The power figures
come from the activity of the bench's ``full_load``, ``idle`` and ``one_pipe`` runs on the final
netlist at the typical corner. The parasitics come from the platform's single set of extraction
rules, so the three SPEF files hold the same wires.
