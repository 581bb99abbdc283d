Full sign-off from a clean rebuild
==================================

Two clean rebuilds ran the whole sign-off in a fresh clone with an empty build folder. The
first, at commit 10a819d, was the layout before the port register clocks were mended. The
second, at commit e8fd719, carries the clock tree of the run record "Port register clocks" and
is the one that the README gives.

RTL reader
----------

Sign-off's RTL check had never run. Its reader of the RTL was killed for lack of memory at
47.8 GB, alone on the machine. The reader's own script, run with a memory limit and its
statistics printed before the generic technology map, showed 732 modulo cells in a netlist
of 154,332 cells.

.. code-block:: text

   154332 cells
      732   $mod
    75454   $mux
    67043   $and

Each came from a signed 32-bit ``% COLUMNS`` in the crossbar's column routing and in the
bank's column offsets, and the generic map builds a full divider for each. ``COLUMNS`` is the
four pipes, so commit 10f589e takes the column as the low two bits of the sum. The reader then
finished in 42 s and 0.97 GB, and the RTL check passed in the first rebuild. The row and bank
unit testbenches and the top bench passed with the same figures.

First rebuild (10a819d)
-----------------------

The flow took 26 minutes from synthesis to GDS. The sign-off ran beside other jobs, and the
kernel's out-of-memory killer stopped its main process after 8 minutes, so it was started again
with six cores. That run gave the results below. Its last timing sessions were then stopped by
hand to leave memory for the second rebuild's sign-off, so the clocks, sdc, constrained,
exceptions and routing checks of this layout have no verdict.

.. code-block:: text

   OPEN  slack        41 of 42 items passed
     fail setup/func/SS: -0.083367 ns, rpt_ready to report.rpt_data[47]/D; 435 of 71267 endpoints miss, by 6.616 ns in all
   OPEN  electrical   11 of 13 items passed
     fail slew/func/SS: 85 pins over; worst load_slew52813/A 0.3592 ns (at most 0.32)
   PASS  rtl          7 of 7 items passed
     note: not a full proof: 4 of 98701 compare points rest on 20000 random cycles
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 4.4194 % (at most 2.4), 30.9 mV at memory_clock_8 (280.719, 151.2)
     fail drop/VSS: 3.8101 % (at most 2.4), 26.7 mV at memory_clock_3 (25.461, 151.47)

Design, bench, coverage, structure, crossings, placement, grid, macros, equivalence, LVS,
corners, parasitics, power and the RTL check passed. The setup miss is the ``rpt_ready`` path
that the run record "Port register clocks" mends, and it was worse than on the layout of
c9359d2 because the report registers were clocked later still.

Second rebuild (e8fd719)
------------------------

The second clone carries the clock tree of the run record "Port register clocks". Its flow
took 23 minutes from synthesis to GDS, and the sign-off ran with five cores while the own
checks and the hand-off views were made beside it.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
     note: not a full proof: 4 of 98700 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 4.45 % (at most 2.4), 31.2 mV at hold27169 (280.665, 151.2)
     fail drop/VSS: 3.7843 % (at most 2.4), 26.5 mV at g_row[0].sketch_row.banks[0].bank_unit.ram.macro (5.564, 136.032)
   FAIL  exceptions   3 of 4 items passed
     fail pending/*: nothing fails under the pending row hhd:exceptions: remove the row
   SIGNOFF FAIL hhd (not signed off): 26 passed; failed: exceptions; open: ir

The verdict is FAIL only because the pending list still held a row for the exceptions check,
whose own three items passed on this layout. With that row removed, every failure left is
listed, which would give SIGNOFF OPEN; that has not been run. Slack per mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - ``func``
     - +10.6 / +93.3 / +137.3
     - +22.2 / +14.9 / +9.5
   * - ``shift``
     - +437.4 / +498.6 / +535.9
     - +22.2 / +14.9 / +9.5

No endpoint misses, so the total negative slack is 0 in every mode and corner. The port
registers lie within 25.7 ps of the mean clock arrival, the clock skew is 66 ps and the mean
insertion 353 ps. The mutant draw left three survivors of 30 and three of the 20 in control.
One control survivor is new: the valid term of the crossbar's queue column routing, on the
line that the change after the freeze rewrote. It needs a better test.

The own checks on this layout: clock gating 99.26%, SLVT 12.6%, SRAM enables within their
bounds in all three workloads, four-state reset and scan shift pass, idle power 3.6%, and one
pipe 51.2% of full load, which misses 40%.

.. list-table:: The two rebuilds
   :header-rows: 1

   * - Item
     - 10a819d
     - e8fd719
   * - Setup, ``func``, SS
     - -83.4 ps, 435 endpoints
     - +10.6 ps
   * - Scan-enable slew
     - 85 pins over, worst 359 ps
     - met
   * - Router violations
     - no verdict
     - 0
   * - IR drop, VDD and VSS
     - 4.42% and 3.81%
     - 4.45% and 3.78%
   * - One-pipe power (own check)
     - 51.2%
     - 51.2%
   * - Idle power (own check)
     - 3.7%
     - 3.6%

The IR drop stays open, for the reason given in the pending list. The locked ``[power]`` table
adds the specification's 1.6 mW and 2.0 mW to each memory's Liberty power, which is 7.7 mW for
a bank memory and 4.3 mW for a table memory at full load, so the drop is judged at about
125 mW of memory power against the 23.2 mW that the specification takes for IR analysis.
The worst VDD point is a hold buffer at (280.7, 151.2) um in the north-east corner, and the
worst VSS point is bank 0 of row 0 at the north-west corner. Both are the points furthest
from the bumps of their net.
