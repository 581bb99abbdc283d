Spare cells: cost against release 1.3
=====================================

Release 1.4 places 64 clusters of 16 spare LVT cells in the base layout (plan, "Spare cells"):
1,024 cells beside 105,446 logic cells of the placed design (0.97%). The RTL, the constraints and
every target are those of release 1.3, so every difference below comes from the spares and from
the placement, repair and routing that ran around them. The release 1.4 figures come from the
clean-checkout run of ``make signoff`` at commit 861563b, and the floorplan check from
``scripts/check_floorplan.py`` on that run's placed DEF. The release 1.3 figures come from its
release run at commit 11c39e8 (run record "Release 1.3").

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Limit
     - Run
   * - Utilization of the core (cells with taps, memories, halos)
     - 61.3%
     - 61.5%
     - 63% +- 5
     - floorplan check
   * - Standard-cell area
     - 22,570.5 um2
     - 22,979.7 um2 (+1.8%)
     - none
     - sign-off placement
   * - Setup, ``func`` at SS
     - +13.0 ps
     - +15.7 ps
     - 0
     - sign-off slack
   * - Hold at FF, both modes
     - +3.9 ps
     - +8.6 ps
     - 0
     - sign-off slack
   * - Static IR drop at full load, VDD
     - 2.31% (16.2 mV)
     - 2.39% (16.7 mV)
     - 2.4%
     - sign-off ir
   * - Static IR drop at full load, VSS
     - 1.90% (13.3 mV)
     - 1.97% (13.8 mV)
     - 2.4%
     - sign-off ir
   * - Static IR drop at 1.25 times full load, VDD
     - 1.85%
     - 1.82% (12.7 mV)
     - 3%
     - ``make check-ir``
   * - Static IR drop at 1.25 times full load, VSS
     - 1.70%
     - 1.70% (11.9 mV)
     - 3%
     - ``make check-ir``
   * - Full-load power, memories included
     - 145.5 mW
     - 146.5 mW
     - none
     - sign-off power
   * - Full-load standard-cell power
     - 71.458 mW
     - 72.614 mW (+1.6%)
     - none
     - ``make check-power``
   * - Idle standard-cell power
     - 3.7% of full load
     - 3.2% (2.351 mW)
     - 15%
     - ``make check-power``
   * - One pipe standard-cell power
     - 37.9% (27.059 mW)
     - 37.6% (27.298 mW)
     - 40%
     - ``make check-power``
   * - SLVT share
     - 11.55%
     - 11.89%
     - 25%
     - ``make check-vt``
   * - Flops behind clock gates
     - 99.22%
     - 99.22%
     - 92%
     - ``make check-gating``
   * - Wire length
     - 1.10925e6 um
     - 1.11018e6 um
     - none
     - sign-off routing

No target opens. The spares draw leakage alone, since their inputs are tied low: the check of
power counts them in standard-cell power with no switching, and the IR check draws their leakage
with the other cells. The full-load standard-cell power rose 1.156 mW, far more than 1,024 LVT
cells leak, so most of the rise comes from the layout around them (longer wires and the repairs),
not from the spares themselves. The idle and one-pipe ratios fell because the full load rose.

The IR drop on VDD rose 0.08 points, to 2.39% against 2.4%, the thinnest margin of the release.
Its worst point lies where it lay in release 1.3, at the north core edge 281 um from the west
edge, now at the clock buffer ``memory_clock_8`` (280.7, 151.2 um), where release 1.3 named a
bank read clock gate 0.4 um away. The nearest cluster, 56, stands 18 um from it (centre 291.6,
137.8 um). The spares' own leakage cannot account for 0.5 mV there. The rise was later traced to
larger clock and repair buffers near that point (run record "Release 1.4", section "VDD drop
against release 1.3").

Setup and hold both gained: the placement and repair ran again with the spares in place, and the
thinnest paths of release 1.3 came out longer in slack. That gain is the spread between
placements (run record "Global route congestion" shows setup after global route moving by
130 ps between seeds) and not an effect of the spares.

Global routing ends 797 tracks over the adjusted capacity, against 950 in release 1.3; detailed
routing ends with no violation in both.

Spare service
-------------

The floorplan check counts the clusters within 10 um of a tenth of each named unit's cells:

.. code-block:: text

   spares: 64 clusters, 1024 cells beside 105446 logic cells (0.97%)
   PASS  spare clusters: 64 clusters, each with 16 cells: 2 AND2x2, 1 AO22x1, 1 AOI21x1, 1 AOI22x1,
         1 BUFx2, 2 INVx2, 1 NAND2x1, 1 NOR2x1, 1 OAI21x1, 1 OAI22x1, 1 OR2x2, 1 TIELOx1, 1 XNOR2x1, 1 XOR2x1
   PASS  spare inputs: every spare input on its cluster's tie net, driven by the cluster's tie cell and nothing else
   PASS  spare outputs: every spare output open
   PASS  spare places: every spare placed, none in a soft blockage
   PASS  spare service: clusters with a tenth of the cells within 10 um from the unit: collector 25 clusters
         39.1% against 23.48% of cells, candidate_table 5 clusters 7.8% against 5.11% of cells, regs 3 clusters
         4.7% against 2.22% of cells, core_config 4 clusters 6.2% against 1.20% of cells,
         g_row[0].sketch_row.xbar 2 clusters 3.1% against 0.99% of cells, g_row[1].sketch_row.xbar 4 clusters
         6.2% against 0.99% of cells
   33 passed, 0 failed, 0 pending

How the own checks count the spares
-----------------------------------

Each own check prints one line on the spares of the netlist it reads:

.. code-block:: text

   gating: spare cells, counted only where they are flops: none
   vt: spare cells, counted by threshold in the total like every other cell: 1024 (LVT 1024), no flops, latches or clock gates among them
   sram: spare cells, simulated with the netlist but traced by no probe: 1024 (LVT 1024), no flops, latches or clock gates among them
   power: spare cells, in standard-cell power with their leakage and no switching, since their inputs are tied: 1024 (LVT 1024), ...
   ir: spare cells, drawing their leakage with the other cells: 1024 (LVT 1024), ...
   reset: netlist hhd.v: spare cells, tied low and reaching no output: none
   scan: spare cells, on no chain since their inputs are tied: 1024 (LVT 1024), ...

The gating check and the reset check read the synthesized netlist, which holds no spare, so they
find none; the others read the final layout's netlist.
