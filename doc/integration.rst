=====================
HHD integration notes
=====================

HHD is one flat block with the top module ``hhd`` and the parameter ``ROWS`` left at its default
of two. You place one instance per chip, abutting the pipe aggregation block on its south edge.
This note says what the chip needs from the block and what it gets. The ports, registers and
protocols are specified in the interface specification, and the sizes and budgets are derived in
the plan.

Outline and pins
================

The die is a rectangle of about 306 x 154 um with the long edge to the south. Pins sit on M5
tracks on the south and north edges only.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins, from west to east
   * - South
     - Pipe 0, pipe 1, the report stream, pipe 2, pipe 3. Within a link: ``valid``,
       ``len[0..13]``, ``key[0..103]``, ``credit``. Within the report stream: ``rpt_valid``,
       ``rpt_data[0..127]``, ``rpt_ready``. Each group is spread evenly over its share of the
       edge.
   * - North
     - AHB-Lite, ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``scan_en``, ``test_mode``,
       ``scan_in[15:0]`` and ``scan_out[15:0]``, centred.

The south order is the pipe aggregation block's and must not change. Signal routing uses M1 to M7.
M8 and M9 carry only the supply straps, so the chip can route over the block on M8 and above only
where it keeps clear of those straps.

Clocks, resets and modes
========================

``clk_core`` runs at 678 ps and ``clk_fabric`` at 2 ns, with no phase relation. ``rst_core_n`` is
asynchronous and must be held low for at least 16 ``clk_core`` cycles. ``ahb_hresetn`` is the
AHB-Lite HRESETn, released synchronously to ``clk_fabric``, and must be held for at least 4
``clk_fabric`` cycles. In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift mode
both clocks come from the tester at 10 ns with ``scan_en`` and ``test_mode`` at 1.

Timing budgets
==============

Every budget counts from the mean clock arrival at the block's registers. The block's own insertion
delay is therefore inside the block, and the chip balances its clock to the block's clock pins.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``dig*_valid``, ``dig*_key``, ``dig*_len``, ``rpt_ready``
     - ``clk_core``
     - 340
     -
   * - ``dig*_credit``, ``rpt_valid``, ``rpt_data``
     - ``clk_core``
     -
     - 270
   * - ``ahb_*``
     - ``clk_fabric``
     - 900
     - 900
   * - ``scan_*``, ``test_mode``
     - both
     - 30% of the period
     - 30% of the period

Each input is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and each output to see 10 fF. Every
input and output is registered inside the block, except ``rpt_ready``, which drives the load
enable of the report output register directly.

Power
=====

The block has one supply pair, VDD and VSS, at 0.63 V to 0.77 V. Its grid ends in dense M8 and M9
straps, which expect a bump array over the block at a 50 um pitch, VDD and VSS alternating in a
checkerboard, aligned to the block's lower-left corner at (25 um, 25 um). The static IR drop
limit of 3% at 1.25 times full-load power is the block's whole budget. If the chip puts its own
grid between the bumps and the block, that grid's drop must come out of this budget, since the
drops add.

Test
====

Scan has 16 chains balanced to within one flop, stitched by placement, with a lockup latch where
a chain changes clock domain. The chains invert at each scan flop, because the kit's scan flop has
only an inverted output. Memory BIST runs March C- on every macro at ``clk_core`` when software
writes ``BIST_START``, and reports pass or fail per macro in ``BIST_FAIL``. After BIST the block
initializes its memories again, so counts and the table restart empty.

Hand-off views
==============

``make handoff`` writes the block's views from the final layout into ``$(BUILD)/handoff/``
(``build/hhd/handoff/`` by default) and then checks them. If the layout's inputs have changed,
make rebuilds the layout first. With the layout in place the views take about three minutes on
four threads and 1.6 GB.

.. list-table::
   :header-rows: 1
   :widths: 20 30 35 15

   * - View
     - File
     - Made from
     - Corner
   * - Layout
     - ``hhd.gds``
     - copy of the final GDS
     -
   * - Powered netlist
     - ``hhd.v``
     - final layout, with the supply pins of every instance
     -
   * - Abstract
     - ``hhd.lef``
     - final layout
     -
   * - Timing models
     - ``hhd_SS.lib``, ``hhd_TT.lib``, ``hhd_FF.lib``
     - final layout, its extracted wires and the functional SDC without ``set_driving_cell``
     - SS, TT, FF
   * - Parasitics
     - ``hhd_SS.spef``, ``hhd_TT.spef``, ``hhd_FF.spef``
     - extraction of the final layout
     - SS, TT, FF
   * - Constraints
     - ``hhd_func.sdc``, ``hhd_shift.sdc``
     - copies of the committed constraints
     -

The netlist joins VDD and VSS on every instance, the fourteen memories, taps, fillers and decaps
included, so you can use it for layout versus schematic at the chip. The abstract has the signal
pins on M5 and the supply pins VDD and VSS as the M9 straps. It blocks every layer up to M9 over
the whole die. That is stricter than the layout needs, because M8 is free between the straps.

Each timing model is written in a layout session of its own. The session loads only that
corner's standard-cell Liberty (the platform's LVT and SLVT libraries at SS, TT or FF) and the
memories' typical view, extracts the wires, and reads the functional SDC once the wires are in,
so that the port budgets count from the measured clock arrival. The SDC is a copy with the
``set_driving_cell`` line removed, kept in ``$(BUILD)/handoff_work/``. With the driver left in,
the port's BUFx4 delay would be counted into every arc, and the chip adds its own drivers. The
arcs contain the block's clock tree, so clock-to-output counts from the ``clk_core`` port. The
models of the clean rebuild at commit e8fd719 give these times.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock-to-output on ``rpt_data``, late, least slew and load
     - SS
     - TT
     - FF
   * - Range over the 128 bits (ps)
     - 412 to 499
     - 299 to 353
     - 235 to 272
   * - Mean (ps)
     - 446
     - 321
     - 250

Note that the models leave out ``set_timing_derate``. A model written after
``unset_timing_derate`` had the same arcs. You must therefore derate the ``hhd`` cell at the chip
(5% late and early), and its memory paths carry no extra margin for the memories' typical-only
view. Only the functional mode has timing models.

The platform's extraction rules hold one model, so the three SPEF files carry the same wires and
differ only in the rounding of a few coupling capacitances. Each is the extraction of the session
that wrote the corner's model.

The last step, ``scripts/check_handoff.py``, fails when a view is missing or empty, when an
instance of the netlist lacks a supply connection, when the pins of the abstract or of a timing
model differ from the netlist's ports, when the obstructions leave part of M1 to M7 open, when a
supply pin is not on M9, when the SDC copies differ from the committed files, or when the
clock-to-output on ``rpt_data`` does not fall from SS over TT to FF. ``make handoff-bad`` runs the
check on a copy of the built views in which the fast model's ``rpt_ready`` pin is renamed, and
passes only when the check reports that miss.
