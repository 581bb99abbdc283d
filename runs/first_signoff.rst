First sign-off
==============

The first full sign-off ran on the routed layout of the first route (ingress regions,
memories between M5 tracks), before any repair on the routed database. Function, logic,
crossings, equivalence, placement, grid, macros, DRC, LVS, electrical limits and parasitics
passed. Slack, IR drop and routing failed, the structure check found one unread input, and
the RTL check could not run.

.. code-block:: text

   FAIL  slack   37 of 45 items passed
     fail setup/func/SS: -0.016711 ns, rpt_ready to report.rpt_data[54]/D; 39 of 71231 endpoints miss
     fail hold/func/FF: -0.003959 ns, dispatch.lane_valid[5]/QN to dispatch.g_lane[0].kb_key_q[63]/SI
     fail removal/shift/SS: -0.072419 ns, rst_core_n to reset_sync.stages[0]/RESETN
     fail hold/shift/FF: -0.010469 ns, rst_core_n to rst_core_stage/D
   FAIL  ir      drop/VDD: 11.782 % (at most 2.4), 82.5 mV at g_row[1].sketch_row.banks[1].bank_unit.ram.macro
                 drop/VSS: 9.1531 % (at most 2.4), 64.1 mV at the same memory
   FAIL  routing rules/Lef58SpacingEndOfLine/M4: 2, rules/Metal_Spacing/M4: 5
   FAIL  structure  unread_input: ahb_htrans[0]
   ERROR rtl     read_slang: yosys exited with -9

Slack
-----

The setup misses are the known ``rpt_ready`` path into the load enable of the 128 report
output flops, and the table memory's enable from the collector's read issue. The flow's
repair before routing had closed them by its estimates. ``flow/eco.tcl`` (``make eco``) now
repairs setup, hold, slew and capacitance on extracted wires of the routed database, routes
each round again and keeps only rounds that gain. By the router's own extraction it took the
layout from -53.3 ps setup and -35.0 ps hold to +8.6 ps and +6.7 ps. That figure is not a
sign-off figure and is listed as pending until a run confirms it.

In shift mode the core reset was a timed input, so its release was checked against the
synchronizer's clears and the bypassed reset tree. The tester holds it while shifting, and
the synchronizer's output is bypassed in test mode, so the shift constraints now treat it
like the functional ones: a one-period bound and no hold check.

IR drop
-------

The full-load power is 213 mW in 0.047 mm2. The drop was worst in the bank rows along the
north edge, furthest from the bumps of each net (VDD in the north-east, VSS in the
north-west). The grid was tried again on this layout by rebuilding only the supply wires and
running the same analysis with new feed points:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - M7 0.544 um every 21.6 um, M8 and M9 1.6 um every 8 um, memory M5 every 2.16 um
     - 11.8%
     - 9.2%
   * - M7 every 10.8 um, M8 and M9 2.0 um every 6 um
     - 5.4%
     - 4.5%
   * - M7 every 5.4 um, M8 and M9 2.0 um every 6 um, memory M5 every 1.08 um
     - 4.4%
     - 3.8%

M8 and M9 are now at their widest straps (2 um, the LEF's MAXWIDTH) and packed. The south
half reads about 1 to 1.8% with the last grid, and the rows 3 to 4.4%, so the limit of 2.4%
is not met by the grid alone. The last grid is in ``flow/pdn.tcl``. What is left depends on
the full-load power and the bump pattern, both fixed by the specification, and on the power
density of the bank channels.

Regridded layout
----------------

The whole flow ran again with the last grid and with every register kept through the
floorplan's dead-logic sweep. The denser M7 took routing room: global routing ended 340
tracks over its adjusted capacity (227 before) and the router left 37 violations, seven of
them shorts. The repair on the routed database reported -57.3 ps setup and -39.1 ps hold
before its rounds and -7.0 ps and +5.9 ps after them, but the flow report, which extracts
the saved database afresh, read -34.7 ps and -39.1 ps on it. The two disagree, and only a
sign-off run can settle which holds.

.. code-block:: text

   GRT-9010 335 gcell edges exceed the adjusted capacity by 340 tracks; all have free tracks.
   DRT-9910 37 violations are left after 4 rounds; this layout does not close.
   setup -34.71   hold -39.06   setup_failing 74   hold_failing 380

A last run moved each bank pair as one onto the M5 track grid with a channel of 18.024 um,
since the memories shifted one by one had left channels of 17.98 um and rows under the
14 um that taps need. The router then left one violation, and global routing ended 259
tracks over its adjusted capacity. The flow report read -54.3 ps setup (37 endpoints) and
-37.8 ps hold (306 endpoints) on the repaired database, where the repair itself had
reported -13.9 ps and +5.4 ps. The hold figure equals the one the repair started from, so
the repair's own figures after its rounds are not to be trusted until a sign-off run
measures the layout.

Other items
-----------

The seven router faults are M4 spacing faults at the pins of three memories. The unread
input is bit 0 of HTRANS, which the slave does not need, and is now listed under
``[[allow]]``. The RTL check's reader of the written netlist was stopped by signal 9 while an
equivalence job and other simulations ran beside the sign-off, and again after 702 s when
the check ran alone (``--only rtl``); the cause is not found.

The clock check failed on the port registers of the report stream. Its region at the south
centre is the farthest point of the tree from the north clock port, and the tree builder
left it late, so the report output registers sit up to 104 ps after the mean register
arrival at the slow corner against the 33.9 ps allowed (295 of 658 port registers over). The
exceptions check found the shift constraints' fabric-to-core bound and hold exception
matching no path in that mode, and judged one reason against the file as edited during the
run, so it is to be judged again. The record check wants a row in ``runs/signoff.csv`` from
a run with ``--record``.

.. code-block:: text

   fail port_skew/func/SS/clk_core: 0.10367 ns (at most 0.0339), report.rpt_data[53]/CLK at 0.4706, mean 0.3669
   figures: bench_digests_per_cycle=3.944 cell_area_um2=22999 wire_length_um=1.1064e+06 power_mw=212.7
   SIGNOFF FAIL hhd (not signed off): 21 passed; failed: rtl, structure, routing, ir, slack, clocks, exceptions, record

The whole run took 1 hour 55 minutes, most of it in the single-threaded audits of the timing
constraints. No sign-off ran on the repaired or on the regridded layout.
