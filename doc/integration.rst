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

The block is to be handed off as GDS, the powered netlist, an abstract LEF, a Liberty timing model
for each corner, the parasitics and the SDC of both modes. The GDS, the routed DEF and the SDC are
built today (``make final``). The LEF, the Liberty models and the SPEF are not yet built by the
Makefile, so they are an open item. Each timing view must be written from a session with one
corner loaded and from an SDC without ``set_driving_cell``, so that a view does not carry the slow
clock-to-output into the fast corner, nor the port driver into every arc.
