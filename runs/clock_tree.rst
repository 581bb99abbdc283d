Clock tree
==========

The first tree was built on the placed two-row design with the tree builder's own
balancing, the unit gates moved onto a trunk that ran straight south from the clock ports,
and each memory clock pin taken off before the tree and hung on the nearest leaf of its own
net afterwards. Setup after the repair that follows the tree was -64.6 ps, and hold repair
did not converge. The fast corner missed hold by 83 ps at the bank memories' write ports,
and 465 hold fixes found no room in the bank channels.

.. code-block:: text

   CTS-0901  Latency 371.4 - 492.0 ps, skew 120.7 ps, largest slew at a register 67.9 ps
   final | ... | -64.591 | -12222.5 | 550 | g_row[1].sketch_row.xbar.length_lane_sum[14]/D
   16x | ... | -79.282 | -56673.807 | g_row[1].sketch_row.banks[1].bank_unit.ram.macro/wdata_in[23]
   RSZ-9481 The rows are packed where 465 fixes of hold want their cells

Cause
-----

A memory on the nearest leaf of its own net is clocked with whatever registers that leaf
serves, not with the flops that launch into it. Those flops sit behind register-level
gates, and the tree builder balanced the gated branches only coarsely, so the memories of
the bank rows were clocked up to 130 ps after their launching flops, and the table memories,
whose net is the ungated root, up to 130 ps after the table's flops. The memories need
50 ps of hold at every input.

Two other trials showed what the enable flops of the unit gates need. Hung beside their
gates on the trunk, they lost 450 ps on the paths from the registers behind the gates that
compute the enables (the row's queue and engine state), so they stay on the balanced tree.
Clocked from the first level of their own tree, the table memories sat 170 ps ahead of the
table's flops, and the read issue from the collector, about 650 ps of logic into the
memory's enable, failed by 200 ps.

Fix
---

``flow/cts_pre.tcl`` moves each unit gate to the nearest point of a T-shaped trunk, from the
clock ports down the centre column to the middle of the core and from there east and west,
with its enable flop beside it, and takes the memory clock pins off the tree.
``flow/cts_post.tcl`` reads the constraints again, times the built tree, and hangs each
memory through a BUFx4 beside its pins on the net of its own tree (never behind a
register-level gate) whose estimated arrival comes nearest the median arrival at its
launching flops less 15 ps. The tree aims at 50 ps of clock slew at the slow corner and
60 ps of skew, and its wires are estimated on M5.

.. code-block:: text

   CTS-0901  Latency 334.8 - 445.0 ps, skew 110.3 ps, largest slew at a register 55.9 ps
   Memory g_row[0].sketch_row.banks[0].bank_unit.ram.macro clocked from
     clknet_leaf_3_g_row_0__sketch_row__05921_, about 725 ps against a target of 728 ps
   final | ... | -36.404 | -4599.9 | 396 | report.rpt_data[22]/D
   final | ... | 2.294 | 0.000 | g_row[0].sketch_row.banks[3].bank_unit.length_base[1]/SI

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Insertion (ps)
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Hold buffers
   * - Straight trunk, memories on the nearest leaf
     - 6,245
     - 371 to 492
     - -64.6 (550 ends)
     - -79 (not converged)
     - not finished
   * - T trunk, memories by arrival
     - 4,792
     - 335 to 445
     - -36.4 (396 ends)
     - +2.3
     - 19,118

The clock report (``make clock-report``, ``scripts/clock_report.tcl``) gives a mean
register arrival of 395.6 ps at the slow corner with a spread of 115.9 ps. The report
buffer's registers are the latest (mean 442.5 ps, up to 488.6 ps), so its port registers
lie up to 93 ps after the mean, beyond the 30 ps that sign-off allows. Most hold buffers
sit on scan paths, whose flops are joined across the tree's spread. The bank memories sit
36 to 59 ps after the register mean and the table memories 3 to 5 ps before it.

Not checked at this point: the shift mode, the typical corner's clock slew and the
extracted parasitics. These wait for the routed layout and sign-off.
