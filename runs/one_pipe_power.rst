One-pipe power
==============

The own power check on the final layout of commit e8fd719 gave one pipe at full rate 51.2% of
full-load standard-cell power, against a limit of 40%. Idle stood at 3.6%.

Cause
-----

With one pipe at full rate a slot leaves the dispatcher every cycle with one digest in it, so the
row and collector gates open every cycle. Everything below them then took the clock in every
slot, whether its lane held a digest or not. Counted from the activity of that check (clock pin
edges of the routed netlist, averaged over a core cycle):

.. list-table:: Clock edges per core cycle, layout of e8fd719
   :header-rows: 1

   * - What takes the edge
     - One pipe
     - Full load
   * - Flops
     - 4,245
     - 8,362
   * - Register-level gates
     - 3,735
     - 4,682
   * - Collector's register-level gates (1,656)
     - 1,656
     - 1,656
   * - Collector's key buffer flops
     - 890
     - 875
   * - Row lane flops (row register, skid, length write, retired result, returned value)
     - 776
     - 896
   * - Clock pins of the whole tree, sinks included
     - 10,740
     - 17,704

Synthesis also put at most 7 flops behind each of its 4,810 register-level gates, and every one
of those gates sees each edge of its open unit clock.

Fix
---

Two changes, each in commits of its own.

* Register-level gates of 4 to 24 bits (synthesis settings). The synthesized netlist then holds
  1,655 such gates instead of 4,810, at the same gated share.
* Lane gates (plan, Lane gates). Each pipe has a gate in each row and in the collector between
  the parent gate and the inferred gates. The collector keeps each pipe's keys and row values
  in buffers of their own that take only that pipe's digests. Each row counts the pipe's
  digests from its input to the collector and holds the lane gate open while the count is not
  zero. The enables are registered on the ungated trunk a cycle ahead, from the dispatcher's
  register.

The ``lanes`` bench run and the lane assertions cover the first digest after an idle spell and
after reset release and BIST, a one-lane slot held in a stalled row, an epoch marker with every
lane idle and a core reset under one pipe's traffic. Moving a lane enable flop behind its parent
gate makes the assertions and the scoreboard fail, as does leaving the ingress buffer out of
the dispatcher's lane wake.

Estimates from synthesis
------------------------

The synthesized netlists, simulated with the three workloads of the power check and analysed at
the typical corner without wires or clock tree, give the following. They leave out the clock
tree, which is the larger part of the cause, so they read low against the layout.

.. list-table:: Standard-cell power of the synthesized netlist (typical corner, no wires)
   :header-rows: 1

   * - Netlist
     - Full load (mW)
     - Idle
     - One pipe
   * - e8fd719
     - 52.7
     - 2.4%
     - 45.1%
   * - Lane gates and 4 to 24 bit gates
     - 52.3
     - 2.0%
     - 38.8%

Results
-------

The layout was rebuilt from synthesis with ``make THREADS=4 final`` at commit fbb4508 (the
lane count of each row loads only when it changes, which the first rebuild lacked). The first
rebuild, at commit 349ec51, stopped in the final stage. Its repaired route kept a short on M4 at
the ``rdata_out[8]`` pin of bank 1 in row 1, which the extraction refuses, so no figure is taken
from it. The own power check ran on the final DEF of the second rebuild.

.. code-block:: text

   power: full_load: total 178.564 mW, macros 105.160 mW, standard cells 73.404 mW
   power: idle: total 14.815 mW, macros 12.645 mW, standard cells 2.170 mW
   power: one_pipe: total 103.345 mW, macros 73.862 mW, standard cells 29.483 mW

.. list-table:: Before and after, final layouts
   :header-rows: 1

   * - Figure
     - e8fd719
     - fbb4508
   * - Idle standard-cell power, share of full load
     - 3.6%
     - 3.0%
   * - One pipe standard-cell power, share of full load
     - 51.2%
     - 40.2%
   * - Full-load standard-cell power
     - 81.1 mW
     - 73.4 mW
   * - One pipe: sequential, combinational, clock network
     - 13.1, 12.2, 16.3 mW
     - 10.8, 11.8, 6.8 mW
   * - Clock pins taking an edge per cycle, one pipe and full load
     - 10,740 and 17,704
     - 5,421 and 13,142
   * - Flops behind a gate
     - 99.26%
     - 99.22%
   * - Clock gates (unit, row, bank, register level)
     - 12, 2, 12, 4,810
     - 16, 10, 12, 1,754
   * - Synthesized cells
     - 99,908
     - 97,681
   * - Setup, ``func`` at SS, TT and FF
     - +10.6, +93.3, +137.3 ps
     - +0.5, +86.4, +129.4 ps
   * - Hold, worst corner
     - +9.5 ps at FF
     - +8.9 ps at FF

The gate counts take the lane gates of the rows as row level and those of the collector as unit
level, as the gating check classes them. Setup and hold after the change come from sign-off's
slack check on the final layout. Its worst setup path at SS ends at ``report.rpt_data[35]``, in
the report unit, which the change does not touch.

One pipe misses the 40% limit by 0.2 points. The clock network now draws 48% of its full-load
power with one pipe, against 69% before, and the sequential power 36%. Combinational power stays
at 41% of full load. The table's read register loads two thirds as often with one pipe as at
full load (170 and 255 flops a cycle in the runs of the synthesized netlist), so the table's
compares and the report stream work nearly as hard with one pipe as with four. Registers that load every cycle
whatever the traffic remain as well: each row's copy of the floor, its free-entry counts and its
finished counts, 142 flops in all.

The same synthesized netlist with the lane gates, simulated with the same workloads but without
wires or a clock tree, gave 38.8%, so the tree adds about 1.4 points here, where it added 6.1
points to the old netlist.

After release 1.0
-----------------

Release 1.0 read 40.4% (29.43 of 72.82 mW) with the floor copies and counts of 261d6bd taken
out. They came back in commit 8b9285a, once the report output register no longer put
``rpt_ready`` on the word select (commit cd06181), which had been the path that the earlier
try missed. The bank memories' clock gates (commit 1a64238) add 24 clock gates. ``make
check-power`` on the final layouts since:

.. list-table:: One-pipe standard-cell power on the layouts after release 1.0
   :header-rows: 1

   * - Layout
     - Full load (mW)
     - One pipe (mW)
     - One pipe, share
     - Idle, share
   * - Release 1.0 (9b193b1)
     - 72.82
     - 29.43
     - 40.4%
     - 2.9%
   * - Gated bank memories, M7 0.544 um (9659707)
     - 74.117
     - 29.674
     - 40.04%
     - 3.1%
   * - Gated bank memories, M7 1.2 um (f4e2d89 with that grid)
     - 72.785
     - 29.292
     - 40.2%
     - 3.0%
   * - Gated bank memories, M7 1.4 um (f4e2d89 with that grid, the grid of 5fceacb)
     - 73.822
     - 29.518
     - 39.99%
     - 2.9%
   * - Gated bank memories, M7 0.6 um every 2.7 um, port registers hung (release 1.2, 171ca23)
     - 74.171
     - 30.081
     - 40.6%
     - 3.2%

The four layouts with the gated bank memories come from one netlist and differ in the M7 straps
and, in the last, in three hung port registers, yet the share moves by 0.6 points between them,
because the repair of each layout sizes and buffers differently and the full-load figure moves
with it (72.8 to 74.2 mW). Release 1.1's layout passed by 0.01 points, inside that spread, and
release 1.2's misses by 0.6. The rest is what the previous sections found: the
table and report stream work nearly as hard for one pipe as for four, and the clock network
with one pipe still draws about half of its full-load power. Of these layouts only release
1.2's was split by unit (below).

Admission lanes
---------------

Release 1.2's layout was split by unit from the check's own activity: every instance's power
from the analysis, and each unnamed cell given the unit of the named cells it connects to. The
largest share that did not follow the traffic was the collector's admission queue.

.. list-table:: Standard-cell power by unit, release 1.2 (mW)
   :header-rows: 1

   * - Unit
     - Full load
     - One pipe
     - Share
   * - Collector
     - 16.0
     - 7.1
     - 45%
   * - of which logic in front of the admission queue entries
     - 1.78
     - 1.64
     - 92%
   * - of which the admission queue entries
     - 0.55
     - 0.56
     - 101%
   * - Banks, both rows
     - 13.3
     - 5.6
     - 42%
   * - Rows outside the banks (crossbars, returns, lane logic)
     - 19.3
     - 8.3
     - 43%
   * - Dispatch
     - 10.3
     - 3.0
     - 29%
   * - Table engine
     - 3.3
     - 2.3
     - 70%
   * - Ingress 0, the busy pipe
     - 2.5
     - 1.9
     - 76%
   * - Report stream
     - 2.0
     - 1.4
     - 68%

The queue takes candidates in an order that rotates over the pipes by slot, and each pipe's
estimate, key and set passed through a rotating multiplexer into an ordered position before the
entries selected from those positions. With one pipe busy its data moved to another position at
every slot, so every position and every entry input followed it. The third design keeps each
pipe's data in its own lane up to the entries and the bypass, and only the queue's control bits
follow the rotation (plan, Admission lanes). A review of the plan's text and an equivalence proof
of the new collector against release 1.2's, with the admission compared only while it is valid
(``make equiv-admission``), cover its cases (design review, AL cases).

.. list-table:: One-pipe power with the admission lanes, final layouts
   :header-rows: 1

   * - Layout
     - Full load (mW)
     - One pipe (mW)
     - One pipe, share
     - Idle, share
   * - Release 1.2 (171ca23)
     - 74.171
     - 30.081
     - 40.6%
     - 3.2%
   * - Admission lanes, first form (flags taken back from the ordered positions; amended into eab6858)
     - 72.431
     - 26.937
     - 37.2%
     - 2.8%
   * - With the conflict flag (cb5fdb4)
     - 70.783
     - 26.531
     - 37.5%
     - 3.0%
   * - Release candidate (11c39e8): compare trees, 60 ps synthesis margin, table pin strip
     - 71.458
     - 27.059
     - 37.9%
     - 3.7%

The first layout with the lanes took 3.1 mW off one pipe and 1.7 mW off full load. The timing
fixes that followed (run record "Closure after the admission lanes") cost one pipe 0.1 mW and
0.7 points of share, but the limit is met by 2.1 points, more than three times the 0.6-point
spread between layouts of one netlist. The figures come from ``make check-power`` on each final
layout (for the last, on the candidate layout before the release run repeated it).

What was not run
----------------

* The shift mode at the SS corner in sign-off's slack check. Its analysis process was killed
  by the system (exit -9) while the other corners finished, so the shift-mode figures above
  cover TT and FF only.
* The rest of sign-off (clocks, electrical, routing, DRC, LVS, IR drop, equivalence, gate-level
  runs) on this layout.
* ``make check-sram-layout``, ``check-reset`` and ``check-vt`` on this layout. ``make check-sram``
  passed on the RTL, the gating check passed on the final netlist, and the scan shift
  simulation passed through all 16 chains of 2,016 or 2,017 flops.
* A clock tree run on the regrouped netlist before the RTL changed. The figure above is from the
  routed layout instead.
