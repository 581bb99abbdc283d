Release 1.3
===========

Release 1.3 is commit 11c39e8. Against release 1.2 it adds the admission lanes in the collector,
the conflict flag that the collector gives the table, the table's estimate compares as trees,
60 ps of clock uncertainty in synthesis, an 8 um strip without rows in front of the table
memories' pins, the split of wide scan enable nets after the placement repair, and the hand-off
views of the new layout (run records "One-pipe power" and "Closure after the admission lanes").
A fresh clone of it with an empty build folder ran ``make THREADS=4 signoff`` in 67 minutes,
with nothing else large running: synthesis to GDS, the hand-off views and their check, then the
full sign-off with ``--record`` beside the project's own target checks. ``make`` ended with exit
code 0.

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  slack        42 of 42 items passed, 899 s
   PASS  ir           2 of 2 items passed, 1634 s
   PASS  drc          3 of 3 items passed, 2543 s
   PASS  clocks       16 of 16 items passed, 2735 s
   PASS  mutants      2 of 2 items passed, 2913 s
   PASS  faults       7 of 7 items passed, 223 s
   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, levels, record
   own checks passed
   sign-off passed

The layout is the one of the candidate run in "Closure after the admission lanes": the release
run's final DEF is byte for byte that run's.

Sign-off
--------

Passed: lock, rebuilt, size, placement, structure, design, grid, crossings, equiv, coverage,
lvs, rtl, macros, electrical, parasitics, slack, corners, bench, power, routing, ir, gatesim,
drc, mutants, exceptions, clocks, constrained, sdc, goals and faults. Not applicable: frozen,
antenna, levels and record (``runs/signoff.csv`` is that run's ``--record``).

.. list-table:: Slack at each mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +13.0
     - +105.9
     - +153.1
     - +6.9
     - +7.6
     - +3.9
   * - ``shift``
     - +546.1
     - +585.0
     - +606.4
     - +6.9
     - +7.6
     - +3.9

TNS is 0 at every corner. The worst setup path at SS runs from a collector value buffer's head
flag through the minimum over the rows and the bypass into the table's ``s1_estimate``; the
worst hold path at FF ends at a collector value buffer's scan input. The flow's own figures on
its extraction of the same layout are +5.31 ps of setup at SS and +4.85 ps of hold at FF: hold
agrees within 1 ps, and setup reads 7.7 ps below sign-off's, as in earlier releases (run record
"Flow timing against sign-off").

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - Check
     - Figure
   * - clocks
     - furthest ``clk_core`` port register 22.5 ps from the mean at SS, 18.5 at TT, 18.9 at FF,
       against 33.9 ps; ``clk_fabric`` at most 7.9 ps; clock-pin slew at TT over every register clock pin 52.4 ps against 60 (called skew in this record first)
   * - electrical
     - no pin over; worst slew 311.9 ps against 320
   * - power
     - 145.5 mW at full load (TT), activity on 100% of the pins
   * - ir
     - 2.31% on VDD (16.2 mV at bank 0 of row 1's read gate, 281.1, 151.2 um) and 1.90% on VSS
       (13.3 mV at bank 1 of row 0's write gate, 25.1, 150.4 um), against 2.4%
   * - routing
     - no open, short or violation in 139,828 signal nets
   * - drc
     - no marker under any judged rule in the 100 windows that the deck ran
   * - lvs
     - no short, every port labelled
   * - mutants
     - 26 of 30 and 18 of 20 in control (survivors 13, 14, 17 and 24; control 93 and 107)
   * - coverage
     - 99.86% of lines (1,441 of 1,443) and 99.84% of branches (616 of 617)
   * - size
     - 98,500 cells, buffers and ties aside (98,581 synthesized)

The four survivors of the whole draw are release 1.2's 13, 14, 17 and 22 (22 is now 24, since the
collector's text moved), and the control survivors 93 and 107 are release 1.2's 93 and 108. The
new expressions in the draw were all caught: 20 in the order of the pipes, 22 in a queue entry's
input and 28 in the estimate compare tree.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-gating``
     - 32,015 of 32,266 flops behind a gate (99.22%), pass
   * - ``check-vt``
     - 11.55% SLVT, pass
   * - ``check-sram-layout``
     - every enabled cycle and every bank memory clock pulse has a request, pass
   * - ``check-power``
     - idle 3.7%, one pipe 37.9% (27.059 of 71.458 mW), pass
   * - ``check-ir``
     - 1.85% on VDD, 1.70% on VSS against 3%, pass
   * - ``check-reset``
     - no unknown control output on the RTL and the netlist, pass
   * - ``check-scan``
     - 16 chains of 2,016 or 2,017 flops, 2 lockup latches, shift passes
   * - ``check-lanes``
     - every lane gate shut after its quiet spell and open at each capture, pass

Pending rows
------------

None. ``signoff/pending`` is empty since commit 11c39e8: one pipe takes 37.9% of full load, and
the floorplan check reads no scan enable net above 93 loads on the placed design (limit 100).

Not run
-------

* ``make check-own-bad`` and ``make check`` on this commit in the release run. CI runs the
  floorplan check, and the faults of sign-off ran seven of the bad inputs.
* Sign-off's DRC on the die's other 396 windows (``--seed``).
* ``make equiv-admission`` in the release run; it passed on the same collector before the run,
  and its bad run missed as it must.
