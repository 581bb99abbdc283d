Static IR drop at full load
===========================

The locked limits now take each memory at its own Liberty power, without the specification's
1.6 mW and 2.0 mW added to it. Sign-off's power and ir checks were run again on the routed
layout of the unchanged design, the final layout that the previous reference build left
(``signoff run signoff/hhd.toml --only power,ir``, about an
hour and 2.9 GB):

.. code-block:: text

   PASS  power        4 of 4 items passed, 2856 s
   OPEN  ir           0 of 2 items passed, 3582 s
     fail drop/VDD: 3.8716 % (at most 2.4), 27.1 mV at hold57955 (280.665, 151.2)
     fail drop/VSS: 3.3287 % (at most 2.4), 23.3 mV at memory_clock_3 (25.461, 150.93)

Full-load power is 190.6 mW, of which the memories draw 101.6 mW (92.9 mW in the twelve bank
macros). Both worst points lie on the top row, in the north-east corner for VDD and in the
north-west corner for VSS, beside the bank macros of rows 1 and 0.

Where the drop builds up
------------------------

Sign-off writes the voltage of each cell pin and the current in each piece of the grid, but
not the resistance of the pieces, so the drop cannot be split by layer from its files alone.
The layout tool's grid analysis was therefore given sign-off's instance powers
(``power/instances.tsv``) and feed points, with M8 and M9 at 0.336 and 0.356 ohm a square, which
is the extraction rules' 8.4e-3 and 8.9e-3 kohm/um at the 0.04 um minimum width. It then reads
27.12 mV at ``hold57955`` against sign-off's 27.10 mV, and 3.92% and 3.40% at the worst points.
Its network was written as a SPICE deck and solved again for the voltage of every node, so the
drop above the worst VDD pin can be read layer by layer:

.. list-table:: Drop above the worst VDD pin (280.665, 151.2) um
   :header-rows: 1

   * - Part of the path
     - Drop (mV)
     - Share
   * - Bumps to M9, M8 and M7 above the pin (sideways in M7 to M9)
     - 21.0
     - 77%
   * - M7 down to M6 and M5
     - 1.9
     - 7%
   * - Via stack from M5 down to M2
     - 0.8
     - 3%
   * - M2 and M1 rails to the pin
     - 3.5
     - 13%

The worst VSS pin (25.461, 150.93) um reads 23.8 mV in the same model (sign-off 23.3 mV): 18.0 mV
sideways in M7 to M9 (75%), 0.8 mV in M5 and M6, 0.9 mV in the via stack and 4.1 mV (17%) in
the rails.

The upper mesh is where the drop builds up. Under a bump the M9 node is within 0.1 mV of the
supply, 10 um from it 2.9 mV, and at the VSS bump (275, 125) um between the two nearest VDD
bumps already 17.5 mV. M8, M9 and M7 above a point differ by less than 1 mV, so the current
crosses them in parallel, and the north corners, 26 um beyond the last row of bumps and
furthest from the bumps of their net, collect the whole sideways drop. The banks there
draw 7.7 mW each in 281 um\ :sup:`2`, about seven times the mean power density, because their
Liberty charges every edge of both clocks.

Note that the flow's own final report reads only 1.43% with the grid analysis, because
``set_layer_rc`` in the final report settings leaves M8 and M9 at about 1e-10 ohm a piece in
the layout tool (seen in its SPICE deck), so the mesh that carries most of the drop is ideal
there.

Fixes
-----

Two fixes follow from the split. The memory clocks are gated by their own requests (plan,
"Power"), which takes about a third off the memory power at full load. The mesh is
strengthened where the flow allows it. M8 and M9 are already at their widest (2 um) and packed,
so M7 takes 1.6 um straps in place of 0.544 um, and M5 0.216 um straps every 2.7 um in place
of 0.12 um every 5.4 um, which also halves the rail length to the nearest via stack. M6 is left
as it was, because it is the most crowded signal layer (43% of its tracks at global route).

Each grid was first judged with the calibrated analysis above, rebuilt on the same routed
layout with its signal wires removed, and with the memory power scaled for the clock gates
(0.67 for a bank, 0.70 for a table memory, from their enabled cycles in the ``full_load``
run of ``make check-sram``).

The table gives the worst drop of each rail in that model. Rows marked "model" are not
sign-off figures.

.. list-table:: Grids judged on the same routed layout
   :header-rows: 1

   * - Grid
     - Memory clocks
     - VDD
     - VSS
   * - As built (sign-off)
     - free-running
     - 3.87%
     - 3.33%
   * - As built (model)
     - free-running
     - 3.92%
     - 3.40%
   * - As built (model)
     - gated
     - 3.05%
     - 2.70%
   * - M7 1.0 um (model)
     - gated
     - 2.81%
     - 2.49%
   * - M7 1.0 um, M5 every 2.7 um (model)
     - gated
     - 2.70%
     - 2.43%
   * - M7 1.6 um (model)
     - gated
     - 2.53%
     - 2.27%
   * - M7 1.6 um, M5 every 2.7 um (model)
     - gated
     - 2.44%
     - 2.21%
   * - M7 1.6 um, M5 0.216 um every 2.7 um (model, chosen)
     - gated
     - 2.33%
     - 2.09%
   * - Chosen, and M6 0.416 um (model)
     - gated
     - 2.30%
     - 2.06%
   * - M7 2.0 um, M5 every 2.7 um (model)
     - gated
     - 2.28%
     - 2.08%

The chosen grid leaves about 3% of margin in the model, with the gating estimated rather than
measured and on the old placement. M7 at 2.0 um would leave too few signal tracks, and the
wider M6 gains 0.03% for tracks on the most crowded layer.

Layouts with the gated memories
-------------------------------

Two rebuilds with the gated memories reached detailed routing and neither closed it. Both left
violations and open nets west of the table macros, at x = 120 to 135 um and y = 50 to 105 um,
where the table's 600 pins leave on M2 to M4:

.. list-table:: Rebuilds with the gated memories
   :header-rows: 1

   * - Build
     - Worst setup after the tree's repair
     - Router
   * - ICGx1 gates, old grid
     - -92.5 ps, table read path
     - 273 violations after 4 rounds, unrouted nets
   * - ICGx4 gates, chosen grid with M6 0.416 um
     - -10.4 ps (11 endpoints), table read path
     - 261 violations after 4 rounds (8 opens, 20 shorts), unrouted nets

The clock reached the table macros later than the tree script meant. Its estimate counts 20 ps
for the leaf buffer, but the buffer and the ICGx4 take 94 ps into the 25 fF pin:

.. code-block:: text

   38.58  390.06 ^ memory_clock_1/Y (BUFx4_ASAP7_75t_L)
   55.16  445.22 ^ candidate_table.g_ram[1].ram.macro_gate.gate/GCLK (ICGx4_ASAP7_75t_L)
    3.48  448.70 ^ candidate_table.g_ram[1].ram.macro/clk (fakeram7_64x256)
                  slack -113.49 before repair

The read path from the table macros into the way compare, which had 10.6 ps at sign-off, then
needed repair, and the repair's buffers crowd the table's pin area. The estimate now counts
35 ps, which hangs each gate about 15 ps earlier on the tree. That rebuild was stopped before
routing.

A third rebuild gated the bank memories alone, with the chosen grid, and hung the table memories
by their pins as before. It routed, but the repair on the routed layout ended at -87.4 ps of setup
(run record "Integration before the release"). The gates and the grid were then taken out of the
design, so the release has the grid and the memory clocks of commit 6be35c5.

Sign-off on the gated bank memories and wider M7 straps
-------------------------------------------------------

Release 1.0 read 3.75% on VDD and 3.49% on VSS with free-running memory clocks and the old grid
(run record "Release 1.0"). The bank memories' read and write clocks are now gated by their
port enables (commit 1a64238), and the tree hangs those gates on the register tree's leaves
(commit 82f1244); the table memories stay ungated. The routed-layout repair now also routes
again the pins around each router marker that it leaves (commit 6e9e35d), which cleared the
three markers at bank read-data pins that each of these layouts had after the repair.

Each layout below was built by the flow from synthesis at ``THREADS=4`` from the same netlist,
with only the M7 straps of ``flow/pdn.tcl`` changed in the working tree (the 0.544 um layout at
commit 9659707, the 1.6 um one at 82f1244 and the others at f4e2d89, between which only tests
and documents changed; the chosen straps are commit 5fceacb), and judged by
``signoff run signoff/hhd.toml --only power,ir -j 2`` with its own ``--out`` on the final layout.
Setup and hold are the flow's figures after the repair on the routed layout, at SS and FF, which
agree with sign-off's slack check within 3 ps (run record "Flow timing against sign-off").
The M7 resources are global routing's count of M7 tracks left beside the straps.

.. list-table:: Layouts with the gated bank memories
   :header-rows: 1

   * - M7 straps (every 5.4 um)
     - M7 resources at global route
     - Setup, hold after repair (ps)
     - Router markers
     - Full-load power (memories)
     - Sign-off VDD
     - Sign-off VSS
   * - 0.544 um, spacing 1.0 (release 1.0, memory clocks free-running)
     - 647,009
     - +7.5, +6.5 (sign-off)
     - 0
     - 181.0 mW (101.6)
     - 3.75%
     - 3.49%
   * - 0.544 um, spacing 1.0
     - 647,009
     - +5.8, +9.7
     - 0
     - 147.6 mW (66.8)
     - 2.62%
     - 2.26%
   * - 1.2 um, spacing 1.0
     - 441,927
     - +6.2, +9.1
     - 0
     - 146.6 mW
     - 2.28%
     - 1.86%
   * - 1.4 um, spacing 0.8 (chosen)
     - 375,155
     - +5.4, +9.1
     - 0
     - 147.6 mW
     - 2.21%
     - 1.80%
   * - 1.6 um, spacing 0.5
     - 312,392
     - -15.8, +8.9
     - 0
     - 147.8 mW
     - 2.11%
     - 1.51%
   * - 1.6 um on VDD, 0.544 um on VSS
     - not read
     - -111.6, +9.2
     - 0
     - not run
     - not run
     - not run

The bank gates alone take a third off the memory power (101.6 to 66.8 mW) and close VSS, but
VDD stays at 2.62%, its worst point still the north-east corner (280.7, 151.2) um, now at a
memory clock buffer. Wider M7 straps then carry the sideways current that sets the drop: each
0.2 um of strap width takes about 0.07 points off VDD. The cost is M7's signal tracks. At
1.6 um the table's read data, which leave the table macros on M4 and climb to M7 to reach the
way compare, took longer routes, and the path from the table read register into
``candidate_table.newer_q`` missed setup by 15.8 ps after the repair (-43.8 ps as routed). The
asymmetric grid put its wide VDD strap and its narrow VSS strap side by side with no spacing
between pairs; it left a 111.6 ps miss into ``candidate_table.s1_key[70]`` as routed, which the
repair could not reach, and was not judged further.

The 1.4 um straps keep 58% of M7's signal resources and leave 0.19 points of margin on VDD,
against 0.12 at 1.2 um, for 0.8 ps of setup. They are the grid of the release. The own analysis
with the specification's memory powers reads 1.98% and 1.92% on the 0.544 um layout with the
bank gates (``make check-ir``), against 3%.

Sign-off's report for the chosen grid (``report.json`` of that run; the check itself failed
only on the two pending rows that the run still carried, which were then taken out):

.. code-block:: text

   PASS  power        4 of 4 items passed, 1140 s
   FAIL  ir           2 of 4 items passed, 1489 s
     pass drop/VDD: 2.2064 % (at most 2.4), 15.4 mV at memory_clock_8 (280.719, 151.2)
     pass drop/VSS: 1.8013 % (at most 2.4), 12.6 mV at
          g_row[0].sketch_row.banks[1].bank_unit.ram.write_gate.gate (25.083, 150.93)
     fail pending/drop/VDD: nothing fails under the pending row hhd:ir:drop/VDD: remove the row
     fail pending/drop/VSS: nothing fails under the pending row hhd:ir:drop/VSS: remove the row
   figures: power_mw=147.64, macro_power_mw=66.80

After the release 1.1 sign-off
------------------------------

The release 1.1 sign-off failed DRC rule M7.W.2 at every 1.4 um strap: M7 lines may be at most
0.64 um wide (run record "Release 1.1"). One grid within the rule was built since, from commit
47ab9ed with the M7 line of ``flow/pdn.tcl`` changed in the working tree to 0.6 um straps,
spacing 0.75 um, every 2.7 um, which gives each net 1.2 um of M7 in each 5.4 um:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - M7 resources at global route
     - Setup, hold after repair (ps)
     - Router markers
     - Sign-off VDD
     - Sign-off VSS
   * - 0.6 um every 2.7 um
     - 391,278
     - -1.2, +9.1
     - 0
     - 2.29%
     - 1.90%

Its drop passes (``signoff run --only power,ir,drc -j 3`` with its own ``--out``),
close to the 1.2 um straps' 2.28%, but setup misses by 1.2 ps after the repair (-14.8 ps as
routed), so it is not in the design. DRC found nothing under M7.W.2 or any other judged rule on it: the
drc check's one failure was the pending row itself (``nothing fails under the pending row
hhd:drc:rule/M7.W.2: remove the row``). Closing its last 1.2 ps of setup is the next step.

The grid went into the design at commit 6fb17cb, with the port registers hung after the tree
(run record "Port register clocks"). On the same placement the layout then routed to +0.23 ps
of setup at SS in the flow's extraction, and release 1.2 (commit 171ca23) signed it off: sign-off
reads 2.29% on VDD (16.0 mV at ``memory_clock_8``) and 1.91% on VSS at full load, its DRC finds
nothing under M7.W.2 or any other judged rule, and the own analysis reads 2.09% and 1.67% against
3% (run record "Release 1.2").

Not run
-------

- Sign-off's ir check on the layouts with every memory gated, which never closed as layouts
  (section "Layouts with the gated memories").
- The own analysis (``make check-ir``) on the 1.2, 1.4 and 1.6 um grids; it ran on the 0.544 um
  layout with the gated bank memories and on the release layout in the full sign-off run.
- A grid with M5 straps every 2.7 um together with the gated bank memories on the new
  placement; the rebuild of that grid overflowed at global route and left unrouted nets.
