Release 1.4
===========

Release 1.4 holds two sign-off configurations: ``hhd``, release 1.3's RTL and constraints on a
layout with 64 clusters of 16 spare cells, and ``hhd_eco1``, ECO 1 made in metal on 14 of those
spares. A fresh clone of commit e553de6 with an empty build folder ran ``make signoff`` in
140 minutes, with nothing else large running:
synthesis to GDS, the hand-off views and their check, the full sign-off of ``hhd`` with
``--record`` beside the own target checks, then ECO 1 on the final layout, its views, and its
sign-off beside its own checks. ``make`` ended with exit code 0.

.. code-block:: text

   SIGNOFF PASS hhd: 29 passed; not applicable: lock, frozen, antenna, levels, record
   own checks passed
   SIGNOFF PASS hhd_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   ECO 1 own checks passed
   ECO 1 sign-off passed
   sign-off passed

Against the earlier run of commit 861563b (run records "Spare cells: cost against release 1.3"
and "ECO 1 on the spare cells"), every sign-off figure of both configurations repeats exactly. The commits between them change
the ECO's database, its views and checks, and the records, and leave the base layout's inputs
alone.

Sign-off of ``hhd``
-------------------

Passed: rebuilt, size, placement, structure, grid, design, crossings, lvs, coverage, equiv,
macros, electrical, parasitics, slack, corners, bench, power, rtl, ir, routing, gatesim, drc,
exceptions, constrained, clocks, sdc, mutants, goals and faults. Not applicable: lock, frozen,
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
     - +15.7
     - +119.3
     - +164.8
     - +24.9
     - +14.3
     - +8.6
   * - ``shift``
     - +546.9
     - +586.1
     - +606.8
     - +24.9
     - +14.3
     - +8.6

TNS is 0 at every corner. The worst setup path at SS runs from a table read register into the
write data of a table memory (``candidate_table.read_q[511]`` to ``wd_in[82]``), and the worst
hold path at FF ends at a collector queue entry's scan input. The flow's repair on the routed
layout ended with +6.1 ps of setup at SS and +9.3 ps of hold on its own extraction. Hold agrees
with sign-off's within 1 ps, and setup reads 9.6 ps below it (7.7 ps in release 1.3; run record
"Flow timing against sign-off").

.. list-table:: Other sign-off figures
   :header-rows: 1

   * - Check
     - Figure
   * - clocks
     - furthest of 657 ``clk_core`` port registers 26.5 ps from the mean at SS, 21.4 at TT, 18.3
       at FF, against 33.9 ps; ``clk_fabric`` at most 11.1 ps; clock-pin slew at TT 43.5 ps over
       32,268 pins, against 60; ``clock_skew_ns`` 0.0793, which no limit holds
   * - electrical
     - no pin over; worst slew 279.9 ps at SS against 320, worst capacitance 5.8 fF against 23.0
   * - power
     - 146.5 mW at full load (TT), activity on 100% of 571,755 pins
   * - ir
     - 2.39% on VDD (16.7 mV at ``memory_clock_8``, 280.7, 151.2 um) and 1.97% on VSS (13.8 mV
       at bank 1 of row 0's write gate, 25.1, 150.9 um), against 2.4%
   * - routing
     - no open, short or violation in 143,156 signal nets, 1.11018e6 um of wire
   * - drc
     - 258 rules ran on the default draw of 100 windows, no marker under a judged rule
   * - lvs
     - no short, no open in 143,158 nets, every one of 736 ports labelled
   * - mutants
     - 26 of 30 and 18 of 20 in control (survivors 13, 14, 17 and 24; control 93 and 107, the
       same as release 1.3's)
   * - coverage
     - 99.86% of lines and 99.84% of branches
   * - equiv
     - 32,305 registers' next states, 167 outputs and 2,282 macro inputs proved equal to the
       synthesized netlist
   * - size
     - 98,500 cells, buffers and ties aside (98,581 synthesized)
   * - rebuilt
     - the abstract, the 6 timing models and the 6 SDC files in ``handoff/`` equal the views just
       built

Own checks of ``hhd``
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-gating``
     - 99.22% of the flops behind a gate, pass
   * - ``check-vt``
     - 11.89% SLVT, pass
   * - ``check-sram-layout``
     - every enabled cycle and every bank memory clock pulse has a request, pass
   * - ``check-power``
     - idle 3.2% (2.351 mW), one pipe 37.6% (27.298 of 72.614 mW), pass
   * - ``check-ir``
     - 1.82% on VDD (12.71 mV), 1.70% on VSS (11.91 mV) at 1.25 times full load, against 3%,
       pass
   * - ``check-reset``
     - no unknown control output on the RTL and the netlist, pass
   * - ``check-scan``
     - 16 chains, shift passes
   * - ``check-lanes``
     - every lane gate shut after its quiet spell and open at each capture, pass

ECO 1
-----

The ECO stage took the 14 spares of clusters 61 and 62 that run record "ECO 1 on the spare
cells" lists, at the same distances, and routed the same 28 nets. Its sign-off passed 29 checks,
one more than in the run of 861563b, because ``rebuilt`` now holds the ECO's released views.

.. list-table:: ECO 1 sign-off items
   :header-rows: 1

   * - Item
     - Result
   * - ``frozen``: placement, base layers, clock tree, pins, pin order, outline, M8, M9
     - 0 changes each against release 1.4's final DEF
   * - ``goals``
     - ``cells_added``, ``cells_moved``, ``cells_removed`` 0 each (at most 0); ``nets_rerouted``
       28 (at most 28)
   * - ``equiv``
     - 32,305 registers, 167 outputs and 2,282 macro inputs proved equal to the synthesis of the
       patched RTL (97,921 cells)
   * - ``rebuilt``
     - the abstract, the 6 timing models and the 6 SDC files in ``handoff/eco1/`` equal the views
       just built
   * - slack
     - the base's at every mode and corner, except setup of ``func`` at TT, +120.3 ps (base
       +119.3)
   * - ir, power, clocks, routing, drc, mutants, coverage
     - the base's figures; 2.3899% on VDD and 1.9723% on VSS (base 1.9721%), 146.5 mW, wire
       1.11047e6 um

The ECO's own checks (``make eco1-checks``) gave the base's figures for gating, SLVT share, SRAM
enables, power, IR, reset, scan and the lane gates, and the new spare check passed:

.. code-block:: text

   PASS  spares taken: 14 spares taken by the ECO, each output driving a net
   spares free: 1010 cells, 127 AND2x2, 64 AO22x1, 63 AOI21x1, 62 AOI22x1, 64 BUFx2, 127 INVx2,
         62 NAND2x1, 62 NOR2x1, 62 OAI21x1, 63 OAI22x1, 62 OR2x2, 64 TIELOx1, 64 XNOR2x1, 64 XOR2x1
   PASS  spare inputs: every free spare input on its cluster's tie net, driven by the cluster's tie cell and nothing else
   PASS  spare outputs: every free spare output open

On the routed layout the check counts 140,409 logic cells against 105,446 on the placed design,
because the clock tree and the repairs come after placement, so the units' shares in its service
line are lower than on the placed design. Every unit is still served at least at its share.

ECO 1's hand-off views
----------------------

The run of commit 861563b built ECO 1's views from a database that had been read from the LEF
and the DEF alone. Its layers had no resistance, so the extraction for the views guessed it from
the wire sizes (a warning that named every layer from M1 to V9), and ``clk_core`` reached its
registers 405.6 ps after the port at SS against 400.6 ps in the base's views of the same clock
tree. The views' own check passed, since it holds the views to each other and to the layout as
extracted in the same way. Sign-off reads the DEF with its own extraction and was not affected,
nor was any own check, since none reads the ECO's database.

The ECO's database now gets the flow's layer values (``flow/set_rc.tcl`` and the M8 and M9 values
of the final stage) with the units of the flow's Liberty stated first, since no Liberty is read
there. Its views then differ from the base's only where the ECO is, on ``clk_fabric``:

.. code-block:: text

   base:  # clk_fabric reaches its registers 176.1 ps after the port on average, and the budgets count from 162.3 ps (early) and 189.8 ps (late)
   ECO 1: # clk_fabric reaches its registers 176.2 ps after the port on average, and the budgets count from 160.9 ps (early) and 191.5 ps (late)

These views are released in ``handoff/eco1/``, and the ECO's sign-off now holds them to the views
it builds (``rebuilt``).

VDD drop against release 1.3
----------------------------

Sign-off's VDD drop rose from 2.31% (16.2 mV) in release 1.3 to 2.39% (16.7 mV), at the same
spot on the north edge. To trace it, release 1.3's layout was rebuilt from commit 11c39e8 (``make
final`` in a clone of its own) and its power and drop ran again with ``signoff run
signoff/hhd.toml --only power,ir -j 4``. They repeated release 1.3's figures: 145.5 mW and 2.3094%
at bank 0 of row 1's read gate (281.1, 151.2 um). ``scripts/ir_compare.py`` then set each
instance's power from sign-off's ``power/instances.tsv`` against its place in
``ir/VDD.voltage.csv``, for both runs::

   python3 scripts/ir_compare.py --before RELEASE_1_3_OUT --after RELEASE_1_4_OUT --at 280.7 151.2

.. list-table:: Power near the worst VDD point (mW)
   :header-rows: 1

   * - Within
     - Release 1.3
     - Release 1.4
     - Rise
   * - 20 um
     - 0.327
     - 0.333
     - 1.8%
   * - 40 um
     - 1.054 (clock 0.612)
     - 1.152 (clock 0.665)
     - 9.3%
   * - 80 um
     - 3.442 (clock 2.291)
     - 3.634 (clock 2.403)
     - 5.6%
   * - the block
     - 145.507
     - 146.532
     - 0.7%

The power within 80 um of the spot rose eight times as much as the block's, and the drop rose
3.5%, between the two, as expected where the nearest current weighs most. About half of the local
rise is clock power. The tree builder, run again around the spares, put 83 clock buffers within
40 um of the spot where release 1.3 had 76, six of them BUFx12 against three, mostly on the
leaves of row 1's gated bank clocks; they draw 0.641 mW against 0.587. The rest is repair and
hold buffers whose number and size changed with the new placement. Repair cells are numbered afresh in each run, so the script
compares them by kind and not one by one. The spares within 80 um draw no measurable power. The
rise is therefore a side effect of the new clock tree and repair, not of the spares, and a later
placement can move it either way. No fix was made, since the target is met; a change that adds
clock load near the north edge must be judged against this 0.01-point margin.

Pending rows
------------

None. ``signoff/pending`` is empty.

Not run
-------

* ``make check-own-bad``, ``make check-spares-bad`` and ``make eco1-spares-bad`` in this run.
  ``make eco1-spares-bad`` ran on the same ECO layout before the run and missed on both bad
  inputs, as it must. The faults of sign-off ran seven of the bad inputs.
* Sign-off's DRC on windows beyond the default draw in this run. The three more draws of each
  configuration in run record "DRC draws on release 1.4 and ECO 1" ran on the same layouts.
* ``make equiv-admission`` in this run; the collector has not changed since release 1.3.
