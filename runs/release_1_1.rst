Release 1.1
===========

Release 1.1 is commit e6aaa3c: the gated bank memory clocks, 1.4 um M7 power straps, the
routed-layout pin mending, the report output register change and the floor-copy loads of the
rows. A fresh clone of it ran ``make THREADS=4 signoff``: synthesis to GDS, the hand-off views
and their check, then the full sign-off with ``--record`` beside the project's own target
checks.

How it ran
----------

* A first clone, of commit fdf184c, was stopped in its flow after about 16 minutes: two patches
  of the SRAM check, one of them a sign-off fault, no longer applied to the gated bank wrapper,
  and the faults check would have failed on it. They were written again (commit 2e114a7).
* A clean clone of e6aaa3c with an empty build folder then ran the flow, the hand-off views and
  part of the sign-off, 56 minutes in all (21 checks passed, none failed), and was stopped by
  mistake: a kill of another run's process group took it too.
* ``make THREADS=4 signoff`` was started again in the same clone, unchanged, with its build
  folder. The flow stages and the hand-off views were found unchanged by their content keys and
  not rebuilt, so this run is the sign-off and own checks of the layout that the clone had
  built. It took 83 minutes (4950 s) with five sign-off checks at a time, with nothing else
  running.

.. code-block:: text

   SIGNOFF FAIL hhd (not signed off): failed: drc, clocks; every other check passed; record n/a
   FAIL  drc          3 of 4 items passed, 4174 s
     fail rule/M7.W.2: 112 of 'Max. horizontal width of M7 : 640nm' at (32.55, 76.73) in hhd,
          (37.95, 76.73) in hhd, (30.35, 77.46) in hhd and 109 more; stock blocks have none
   FAIL  clocks       15 of 16 items passed, 4339 s
     fail port_skew/func/SS/clk_core: 0.038546 ns (at most 0.0339), collector.queue[1][48]$_DFFE_PP_/CLK
          at 0.4204, mean 0.3818; 2 of 657 port registers over
   own checks passed
   make signoff exit 2 after 4950 s

The two failures
----------------

* ``drc``: the deck's M7.W.2 allows M7 lines of at most 0.64 um. The 1.4 um straps of commit
  5fceacb break it at every strap; the deck ran on 100 of the die's 496 windows and found 112.
  The grids of the IR run record were judged by the power and ir checks alone, and the 0.544 um
  strap of the earlier grid was within the rule. The cure is M7 supply metal in straps of at
  most 0.64 um, more of them, with the track cost measured again.
* ``clocks``: the registers at the ports of ``clk_core`` must take the clock within 33.9 ps of the
  mean arrival at them. At SS two of 657 do not: ``collector.queue[1][48]`` takes it 38.5 ps
  after the mean of 381.8 ps. TT (33.2 ps) and FF (29.9 ps) pass. Release 1.0 had 14.7 ps at SS.
  The collector queue registers end scan chains and drive ``scan_out`` ports (the shift mode's
  worst output path at TT runs from ``collector.queue[0][54]`` to ``scan_out[8]``), which is
  likely why they count as port registers. The layout's tree has changed since release
  1.0 with the gates of the bank memories, which the tree now hangs on register-tree leaves
  (commit 82f1244). Why these two registers arrive late was not found in this session.

Sign-off
--------

Passed: lock, rebuilt, size, placement, structure, design, grid, crossings, coverage, lvs,
equiv, bench, macros, electrical, parasitics, corners, slack, rtl, power, ir, routing, gatesim,
exceptions, constrained, sdc, mutants, goals and faults.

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
     - +13.3
     - +110.5
     - +159.9
     - +23.2
     - +14.2
     - +8.6
   * - ``shift``
     - +545.9
     - +585.3
     - +606.0
     - +23.2
     - +14.2
     - +8.6

TNS is 0 at every corner. The flow's own figures for the same layout, on extracted wires, are
+5.4 ps of setup at SS and +9.1 ps of hold at FF (CI run of commit fdf184c, same layout): hold
agrees within 0.5 ps, but setup at SS reads 7.9 ps lower in the flow, where release 1.0 agreed
within 3 ps. Which path the flow takes as its worst was not looked at. The worst setup path at SS runs from the collector's slot buffer head
flag into ``report.update_ready``; the worst hold path at FF is a bank's sweep address into its
memory. Full-load power is 147.6 mW, of which the memories draw 66.8 mW (181.0 and 101.6 in
release 1.0). Static drop at full load is 2.21% on VDD (15.4 mV at ``memory_clock_8``, 280.7,
151.2 um) and 1.80% on VSS against 2.4%. 26 of 30 mutants and 18 of 20 control mutants were
caught (survivors 13, 14, 17 and 22; control 93 and 108), and coverage is 99.86% of lines and
99.84% of branches. The router left no violation. All seven faults failed their checks as they
must, the lane gate checks on ``lane_gate_late.patch`` among them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-gating``
     - 99.22% of flops gated, pass
   * - ``check-vt``
     - 11.67% SLVT, pass
   * - ``check-sram-layout``
     - every enabled cycle and every bank memory clock pulse has a request, pass
   * - ``check-power``
     - idle 2.9%, one pipe 39.99% (29.518 of 73.822 mW), pass
   * - ``check-ir``
     - 2.21% on VDD, 1.65% on VSS against 3%, pass
   * - ``check-reset``
     - no unknown control output on the RTL and the netlist, pass
   * - ``check-scan``
     - 16 chains of 2,016 or 2,017 flops, 2 lockup latches, shift passes
   * - ``check-lanes``
     - every lane gate shut after its quiet spell and open at each capture, ``idle,lanes`` and
       ``one_pipe``, pass

The own IR analysis reads more on VDD here (2.21%) than on the layout with the gates and
0.544 um straps (1.98%), where sign-off's reads less (2.21% against 2.62%). The two analyses
take the memories at different powers, but the opposite trend with wider straps was not
explained in this session.

Pending rows
------------

The one-pipe row is removed, since the check passed. The two failures are listed in
``signoff/pending`` with the figures above, so that they stay in view; neither is a ``tool:``
row, and the design is not signed off until both are mended.

Not run
-------

* ``make check-own-bad`` on this commit; the faults of sign-off ran seven of the bad inputs.
* Any sign-off on a grid with M7 straps of at most 0.64 um.
