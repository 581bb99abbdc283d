Own checks and CI time
======================

The SRAM enable check compared only counts of enabled cycles with bounds taken from the ports,
and its bounds were loose (27,506 table accesses allowed in the full-load run, 4,201 used), so
an enable in a cycle without a request passed as long as the count stayed under. The port
section of the clock report counted every register. The own checks' bad inputs ran only in
``make check-own-bad``, outside sign-off, and CI took 44 minutes against an aim of 30.

SRAM enables cycle by cycle
---------------------------

``scripts/check_sram.py`` now checks every macro in every core cycle. The request at a wrapper
is read from the registers behind its functional and test ports, which keep their names in
the netlist:

* a bank read shows one cycle later as a request or sweep step in the engine's read stage
  (``stage_r_valid`` without ``stage_r_marker``),
* a bank write is a request or sweep step in the add stage (``stage_a_valid`` with
  ``stage_a_request`` or ``stage_a_sweep``),
* a table read shows one cycle later in the table's read stage (``s1_valid``), where a readout
  counts only for the macro that holds its way,
* a table write is the update in the write stage (``s2_valid``),
* a test step is the test bus as the wrapper registers it (``read_q`` and ``write_q`` in the
  bank wrapper, the active step inside the 64 sets in the table wrapper).

The signals are sampled at the falling core edge, so the check does not race the cell models,
and a clock pulse at a macro pin is judged against the enables sampled half a cycle before it.
When a macro clock pin is gated for that memory alone, every pulse must have a request as well.
On the RTL a pin counts as gated when it misses pulses of the wrapper's clock. On a netlist it
counts as gated when its driver, through buffers, is a clock gate inside the wrapper or one that
reaches only macro clock pins. On a netlist each register is found by name and read from
``QN`` inverted, and a register that is missing or found twice stops the check with exit code 2.
The count bounds stay as they were.

.. list-table:: Bad and good inputs (RTL, ``check_sram.py --patch``)
   :header-rows: 1

   * - Patch
     - Runs
     - Result
   * - ``sram_idle_enable.patch``: each table macro reads once in the first idle cycle after reset
     - ``one_pipe``
     - miss: 1 read without a request at each table macro (about core cycle 132), counts within
       their bounds (1,897 against 2,027)
   * - same
     - ``idle``
     - miss: the same read (about core cycle 38), and the exact idle count (65 reads against 64)
   * - ``sram_read_clock_on_write.patch``: memory clocks gated, bank read clock also on writes
     - ``idle``
     - miss: 130 read clock pulses without a request at each of the 12 banks, enables and counts
       clean
   * - ``sram_gated_clocks.patch``: memory clocks gated by their own enables
     - all three
     - pass: every pulse has a request (full load: 3,924 to 4,228 per bank, 2,132 and 2,069 at
       the table macros)
   * - ``sram_read_on_write.patch`` (earlier bad input)
     - ``idle``
     - miss: 24 misses, counts and cycles

On the final netlist of the reference build of commit 6be35c5 (``check_sram.py --layout``,
netlist written from its final DEF), every register was found by name, and every macro had a request
in every enabled cycle. No memory clock is gated in the wrappers yet, so no pulse was judged.

.. list-table:: Final netlist, 14 macros
   :header-rows: 1

   * - Run
     - Simulation (s)
     - Enabled cycles
     - Without a request
     - Clock pulses
     - Count bounds
   * - ``idle``
     - 161
     - 4,864
     - 0
     - 16,268
     - exact idle counts met
   * - ``one_pipe``
     - 244
     - 11,431
     - 0
     - 40,662
     - met (table 1,895 of 2,027)
   * - ``full_load``
     - 629
     - 52,919
     - 0
     - 82,718
     - met (table 4,201 of 27,506)

The same figures came from the RTL, and from the final netlist of an earlier build in the
``idle`` and ``one_pipe`` runs. The gated patch was run on the RTL only. On a netlist the gate
must first come through synthesis and the layout, and a glitch of the zero-delay clock gate
model would show as a pulse without a request there.

Clock report port registers
---------------------------

The port section asked the timer for the fan-out of every input that is not ``scan_en``,
``test_mode`` or ``rst_core_n``. Its test for clock ports did not hold, so the fan-out of
``clk_core`` (31,012 endpoints) went through the tree and every register's clock pin and on,
and the section gave all 31,000 core and 1,113 fabric registers, memories included. The report
now leaves out the sources of the SDC's clocks and takes, for each data input, the endpoints of
the timer's paths, which end at the first register. Outputs keep the fan-in walk, which stops
at register clock pins.

.. list-table:: Port registers of the clock report (slow corner, placement estimates unless noted)
   :header-rows: 1

   * - Layout
     - Script
     - ``clk_core`` registers, against the mean (ps)
     - ``clk_fabric`` registers (ps)
   * - Reference build of commit 6be35c5, clock tree stage
     - before
     - 31,000, -53.0 to +73.9
     - 1,113, -16.5 to +15.7
   * - same
     - after
     - 656, -21.2 to +20.8
     - 577, -16.4 to +15.7
   * - Layout of an earlier build (regions kept), clock tree stage
     - after
     - 657, -23.3 to +71.3
     - 577, -17.2 to +14.1
   * - same, final stage with the flow's own SPEF
     - after
     - 657, -42.2 to +103.4
     - 577, -17.8 to +11.7

Sign-off's clocks check counted 658 port registers on the layout of commit c9359d2, with the
latest at +104 ps at the slow corner (run record "Port register clocks"), and found 25.7 ps at
worst on the rebuild of commit e8fd719. The mended report gives the same order of count, and
on the earlier build's final layout, which is likely that of commit c9359d2, it gives the same
latest figure, +103.4 ps. A sign-off run of the clocks check on that layout
(``signoff run --only clocks -j 2``) was stopped after 90 minutes in its last timing session,
to leave memory for the CI run, so the two were not compared on one layout register by register.
The report's figures come from the layout tool's estimates, so it is a guide during the flow,
and sign-off's check stays the judge.

Own checks in sign-off
----------------------

Six bad inputs now stand as ``[[fault]]`` rows in the sign-off configuration. Each is planted
in a copy of the project and its build, and the check must pass on the clean copy and fail on
the fault with the text given. The scan check's own bad input is a cut that the check makes in
its copy of the layout netlist (``--fault``), so the fault plants the same cut in the final DEF
with ``tests/cases/scan_cut_def.py``.

.. code-block:: text

   PASS  faults       6 of 6 items passed, 119 s
           pass ungated_netlist: the command exited with 1 and printed 'gating: FAIL'
           pass slvt_heavy_layout: the command exited with 1 and printed 'FAIL'
           pass sram_idle_enable: the command exited with 1 and printed 'without a request'
           pass sram_read_clock_on_write: the command exited with 1 and printed 'gated clock pulses'
           pass reset_keeps_rpt_valid: the command exited with 1 and printed 'FAIL'
           pass scan_cut_chain: the command exited with 1 and printed 'scan: FAIL'

The run used the layout of the reference build. The clean copies gave gating 99.26%, a scan
pass on all 16 chains, and SRAM and reset passes on the RTL. The power check could not be
entered, because it misses on the clean design (one pipe at 51.2% of full load), so no fault
of it can turn a pass into a miss. Its bad input stays in ``make check-own-bad``.

CI time
-------

``make ci`` now starts the sign-off function checks beside the flow, runs the early sign-off and
the floorplan check beside the clock tree and routing once the placed DEF exists, and runs the
flow report beside the equivalence check. Each side job writes its own log under
``build/hhd/ci``, printed when the job has ended, and every part still runs and counts.

One run (``make ci BUILD=build/ci-run THREADS=4 CI_FUNCTION_CORES=2 CI_EARLY_CORES=1``) took 58
minutes and passed. The machine was shared, with a load average of 14 to 25 on 15 cores, and
the side jobs had fewer cores than the defaults, so the figures are long. The flow through the
routed repair took 40 minutes, where the reference build of commit 6be35c5 took 23.5 minutes
with the same THREADS.

.. list-table:: Parts of the CI run (minutes from the start)
   :header-rows: 1

   * - Part
     - Start
     - End
     - Length
   * - Model tests
     - 0
     - 0
     - under 1 s
   * - Synthesis, floorplan and placement
     - 0
     - 8.4
     - 8.4
   * - Clock tree with the clock report
     - 8.4
     - 20.7
     - 12.3
   * - Routing, then the routed repair
     - 20.7
     - 40.3
     - 19.6
   * - Equivalence (RTL job 601 s to its budget, routed job 12 s)
     - 40.3
     - 50.8
     - 10.5
   * - Flow report, beside the equivalence
     - 40.3
     - 41.2
     - 0.9
   * - Floorplan and scan check, beside the clock tree
     - 8.4
     - 9.0
     - 0.6
   * - Early sign-off on one core, beside the layout (six timing sessions one after another and
       an audit session, which the ``sdc``, ``constrained`` and ``exceptions`` checks share,
       2,977 s)
     - 8.4
     - 58.1
     - 49.7
   * - Function checks on two cores, beside the layout (design 106 s, bench and coverage
       447 s, mutants 2,577 s)
     - 0
     - 43
     - 43

Run one after another, the same parts add up to about 145 minutes. Beside each other they took
58, set by the early sign-off. The defaults are now six cores for the function checks and three
for the early sign-off, so that on an idle machine the path is the flow through the routed
repair and the equivalence check, about 23.5 + 10.5 = 34 minutes at the reference build's pace.
That path was not measured alone on an idle machine.

The remaining step to 30 minutes is the RTL proof. It needs only the synthesized netlist, but
``make equiv`` runs it after the routed repair, together with the routed job, and 600 s of it
lie on the path. Split into a job that starts after synthesis, beside the layout, and one after
the repair, CI would take about 25 minutes. The equivalence target stands with the tool's own
commands, so that split is left for a change there.
