First placement
===============

The two-row netlist (100,014 cells at commit 9d63196) was placed on a die of 306.18 x 154.44 um,
sized for 63% utilization counting scan flops, macros and their halos. After scan insertion,
repair and detailed placement the design holds 112,571 standard cells (15.5% SLVT) in 16 scan
chains of 1,991 or 1,992 flops.

Setup at the slow corner in ``func``, with ideal clocks and placement wire estimates:

.. code-block:: text

   wns max -27.89
   tns max -495.39
   start unit -> end unit           endpoints   worst ps  worst path
   (ports and top) -> report               65      -17.4  rpt_ready -> report.rpt_data[56]
   g_row[0] -> g_row[0]                     4      -27.9  row_return.retire_result[23] -> ret_above[0]
   collector -> collector                   2      -20.2  queue_head[1] -> queue_count[3]

The ``rpt_ready`` paths load the enable of 128 output flops after a 340 ps input budget. They were
at -67 ps until a placement region held the report buffer over its own pins. The floor compare in
the row returns now sets the worst slack. The collector's logic depth missed by up to 228 ps in an
earlier pass and was shortened in the RTL (queue writes independent of the table's take, drop count
added a cycle later).

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ps)
   * - Before the report region
     - -67
   * - After it
     - -27.9

The result is within the -34 ps aimed at for the first placement. Clock tree, routing and the
shift mode's slack were not run at this point.
