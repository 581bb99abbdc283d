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

Open
----

- Sign-off's power and ir checks have not run on a layout with the gated memories and the new
  grid, because no such layout has routed. A sign-off power run takes about 50 minutes at this
  size, and the ir check another 12.
- The grid figures above come from the calibrated model on the old placement, with the gating
  estimated from enabled cycles.
- ``make check-ir`` ran on the layout and activity of an earlier snapshot (old grid): 3.78% on
  VDD and 3.29% on VSS against 3%. With each net fed at one bump (``tests/cases/ir_one_bump.toml``)
  it reads 53% and 46%, and fails as it should. It has not run on a layout of the new grid.
