Closure after the admission lanes
=================================

The admission lanes (plan, Admission lanes) changed the collector after release 1.2. The first
layout of that netlist took one pipe from 40.6% to 37.2% of full-load standard-cell power, but it
missed setup in the flow by 10.9 ps. Eight more layouts followed, the last of which closed, and
two more compared the synthesis margin. Each ran ``make THREADS=4 final``, and the figures below
are the flow's own, on its extraction of the routed and repaired layout.

Setup paths
-----------

Three different paths led in turn, each after the one before it was mended.

* The admission's take into the table. From the collector's queue head or slot buffer through
  the table's compare of the admission's set with its read-stage set, then the take, to a
  table memory's enable or the table's register-level gate. The collector's registers are
  clocked 420 to 452 ps after the edge and the table memory at 335 ps, so the path lost
  about 100 ps to skew.

  .. code-block:: text

     collector.queue_head[0]$_DFF_P_/CLK          452.1
     candidate_table.g_ram[1].ram.macro/ce_in     999.9 arrival
     candidate_table.g_ram[1].ram.macro/clk      1013.6 (next edge), setup 50.0
     slack                                        -46.4

  Fix (commit cb5fdb4): the collector compares every queue entry's set and every lane's set
  with the table's read-stage set, from registers, and hands the table one selected bit.

* The table's estimate compares after the macro outputs. Synthesis had left ``s1_estimate >
  read_way`` as a ripple of nine gates, 357 ps from the memory's output to ``newer_q``
  (-9.1 ps). Fix (commit f80e3f1): the compares are written as a tree of bit pairs. The same
  compare synthesized alone came out six gates deep against ten, and a proof of the
  tree against the operator passed.

* The crossbar's merged length, a 16-bit sum that synthesis built as a chain of full adders
  (11 cells, 360 ps), between the register-level gates of two lanes whose clocks arrived 106 ps
  apart (-24.3 ps). Fix (commit 3e17220): synthesis takes 60 ps of clock uncertainty, which
  the constraints do not carry, so that it builds such sums and compares with room for that
  skew. By synthesis's own estimate the worst path shortened from 716 to 697 ps.

Routing
-------

Three of the first seven layouts stopped in detailed routing with unrouted nets. The markers
lay within 20 um west of the table memories' pin column: in the first at the seam between the
two memories (x 120 to 138 um, y 76 to 92 um, 623 markers, 284 of them on M2), in the later
two in front of the lower memory's write data pins (y 60 to 80 um). The column holds 1,030
pins on 94 um. Placement density there was the same 56 to 58% in the layouts that routed and
in those that did not.

A soft blockage at the seam (commit 61aa935) let the next layout route, but the failure then
moved down the column. A hard blockage over the strip stopped detailed placement, because it
covered fixed taps and end caps (DPL-0033). The rows of an 8 um strip in front of the whole
column are now cut, as a halo cuts them (commit 6ca7342), so taps and end caps stand outside
it.

Runs
----

.. list-table:: Layouts after release 1.2 (flow's extraction, ps)
   :header-rows: 1

   * - Netlist and floorplan
     - Result
     - Setup SS
     - Hold FF
     - Worst setup path
   * - Admission lanes, first form (flags taken back from the ordered positions; amended into eab6858)
     - routed
     - -10.9
     - +9.0
     - slot buffer to the table's register-level gate
   * - Ranks per pipe, bypass gated by the empty queue (eab6858)
     - 623 markers, unrouted nets
     -
     -
     -
   * - The same, scan enable split, seam blockage
     - routed
     - -46.4
     - +9.2
     - queue head to a table memory's enable
   * - Conflict flag from the collector (cb5fdb4)
     - routed
     - -9.1
     - +5.7
     - table memory output to ``newer_q``
   * - Estimate compares as trees (f80e3f1)
     - routed
     - -24.3
     - +3.1
     - crossbar merged length
   * - Synthesis uncertainty 60 ps (3e17220)
     - 208 markers, unrouted nets
     -
     -
     -
   * - Synthesis uncertainty 90 ps
     - 298 markers, unrouted nets
     -
     -
     -
   * - Hard blockage over the pin strip
     - detailed placement stopped (DPL-0033)
     -
     -
     -
   * - Pin strip rows cut, synthesis uncertainty 60 ps (6ca7342)
     - routed, 0 markers after the repair
     - +5.3
     - +4.9
     -
   * - The same with synthesis uncertainty 90 ps
     - routed
     - -24.0
     - +2.0
     -
   * - The same with synthesis uncertainty 0 ps
     - routed
     - -108.8
     - +0.8
     -

The layout with 60 ps is the release candidate. Its placement held 61.3% utilization and every
one of the 34,081 scan enable pins behind nets of at most 93 loads. Global routing ended 950
tracks over its adjusted capacity, against 590 in release 1.2, and detailed routing left 2
markers, which the repair cleared.

What was not run
----------------

* The worst paths of the layouts with 90 and 0 ps of synthesis uncertainty were not read. The
  comparison rests on their final slack alone.
* No layout was judged by sign-off until the release run.
