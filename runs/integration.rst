Integration before the release
==============================

The lane gates, the flow's timing on extracted wires, the shift constraints, the memory clock
gates with the wider grid, and two small RTL changes were first laid out together. Each build
below ran `make THREADS=4 final` from synthesis, and its figures are the flow check's, which
reads within 3 ps of sign-off's slack check (run record "Flow timing against sign-off").

.. list-table:: Builds judged for the release
   :header-rows: 1

   * - Build
     - Contents
     - After the tree
     - After the routed repair
     - Outcome
   * - 1
     - lane gates, register gates of 4 to 24 bits, flow timing, shift constraints
     - -186.5 ps
     - +2.0 ps setup, +9.0 ps hold
     - closed; one pipe at 40.2% of full load
   * - 2
     - build 1 with every memory clock gated and the wider grid
     - -173.1 ps
     - not reached
     - 364 router violations and open nets at the table macros' pins
   * - 3
     - build 1 with the bank memory clocks gated, the wider grid, the two RTL changes
     - -101.9 ps
     - -87.4 ps setup
     - missed
   * - 4
     - build 1 with the two RTL changes
     - -227.7 ps
     - -22.5 ps setup, +6.8 ps hold
     - missed on the report stream's ready path
   * - 5
     - build 1 with the proof change alone
     - -241.2 ps
     - +5.8 ps setup, +7.5 ps hold
     - closed; the release

In build 4 the worst path runs from ``rpt_ready`` to the load enable of the report output
register, the path that has 318 ps for about 240 ps of logic:

.. code-block:: text

   setup slow -23.16 rpt_ready -> report.rpt_data[4]$_DFFE_PP_/D
   setup_failing 166

Neither RTL change touches the report unit. The path moves by tens of ps from one layout to the
next with the placement of the report registers and their clock branch, and the repair on the
routed layout did not recover it with every gain counted and its extra rounds either (-22.4 ps).
Build 5 leaves out the change of the row counts and keeps the one that defines the reads past
the last entry, which the row's equivalence proof needs. It closed, so it is the release's
design, with the assertion changes of the review and of the four-state reset simulation, which do
not change the netlist. Build 1, built again in another folder with those assertion changes,
gave the same database at every stage, so the flow repeats exactly at four threads.
