Release 1.0
===========

Release 1.0 is commit 9b193b1. A fresh clone of it, with an empty build folder, ran
``make THREADS=4 signoff``: synthesis to GDS, the hand-off views and their check, then the full
sign-off with ``--record`` beside the project's own target checks. Nothing else ran on the
machine but one CI run of the same commit in its first 23 minutes.

.. code-block:: text

   SIGNOFF OPEN hhd (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, record
   OPEN  ir           0 of 2 items passed, 4505 s
     fail drop/VDD: 3.7491 % (at most 2.4), 26.2 mV at hold121288 (280.665, 151.2)
     fail drop/VSS: 3.4861 % (at most 2.4), 24.4 mV at memory_clock_3 (25.461, 150.93)
   own checks missed: check-power
   make signoff exit 2 after 8760 s

The run took 2 hours 26 minutes, of which the flow and the hand-off views took about 20 minutes
and the sign-off about 2 hours 5 minutes with five checks at a time. Its largest process held 17 GB. An earlier
run of the commit before it was stopped after 25 minutes, because sign-off's design check takes at
most 12 bench runs and that commit listed 13. The lane gate cases were then appended to the
``idle`` run.

Sign-off
--------

All checks but ``ir`` passed: lock, rebuilt, size, design, placement, structure, grid, lvs,
crossings, equiv, electrical, parasitics, slack, corners, macros, bench, coverage, power, rtl,
routing, gatesim, drc, mutants, exceptions, clocks, constrained, sdc, goals and faults.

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
     - +7.5
     - +93.8
     - +135.8
     - +20.7
     - +15.0
     - +6.5
   * - ``shift``
     - +551.1
     - +589.7
     - +609.4
     - +20.7
     - +15.0
     - +6.5

TNS is 0 at every corner. The worst setup path is ``rpt_ready`` into the report output register's
load enable, and the worst hold path a bank's sweep address into its memory at FF. Port registers
lie within 14.7 ps of the mean arrival (limit 33.9 ps), clock skew is 51 ps and mean insertion
368 ps at SS. Full-load power is 181.0 mW, of which the memories draw 101.6 mW. 27 of 30 mutants
and 18 of 20 control mutants were caught, and coverage is 99.86% of lines and 99.83% of branches.
The router left no violation, and DRC shows no marker beyond the stock blocks' rules.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-gating``
     - 99.22% of flops gated, pass
   * - ``check-vt``
     - 14.55% SLVT, pass
   * - ``check-sram-layout``
     - every enabled cycle of every macro has a request, pass
   * - ``check-power``
     - idle 2.9%, one pipe 40.4% (29.43 of 72.82 mW), miss
   * - ``check-ir``
     - 2.52% on VDD, 2.13% on VSS against 3%, pass
   * - ``check-reset``
     - no unknown control output on the RTL and the netlist, pass
   * - ``check-scan``
     - 16 chains of 2,016 or 2,017 flops, 2 lockup latches, shift passes

Pending rows
------------

``signoff/pending`` holds three rows after this run.

- ``hhd:ir:drop/VDD`` and ``hhd:ir:drop/VSS``: 3.75% and 3.49% against 2.4%, with each memory at
  its Liberty power. The memory clock gates and the wider grid that were to reduce it did not
  close as layouts (run record "Integration before the release").
- ``check-power``: one pipe at 40.4% of full load against 40%.

Not run
-------

The CI run of this commit passed in 23 minutes. The hand-off views were built and checked inside
the run, and ``make handoff-bad`` was not run on them.
