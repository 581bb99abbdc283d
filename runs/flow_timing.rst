Flow timing against sign-off
============================

The flow check of the repaired layout of commit c9359d2 read -54.3 ps of setup and -37.8 ps of
hold, where sign-off's slack check on the same layout read -20.6 ps of setup at SS and met hold
at every corner (+4.2 ps at FF). The full sign-off of commit e8fd719 left the same gap, -32.1 ps
of hold in the flow against +9.5 ps at sign-off. The flow's figures could therefore neither
judge a layout nor steer the repair on the routed layout.

Cause
-----

Three differences between the flow's timing and sign-off's were looked at on the c9359d2
layout, each in a session of its own.

* Parasitics. The layout tool's ``extract_parasitics`` keeps its result in the database, and
  the timer sees it only after ``write_spef`` and ``read_spef``. The flow check and the reports
  before and after the repair extracted and then timed the layout with no wire parasitics at
  all. Timed with no extraction, the layout reads exactly the flow check's figures.
* Port budgets. The routed stage's constraints (``5_route.sdc``) hold the reference pins of
  the port budgets as chosen after the clock tree on estimated wires. Sign-off reads the
  committed constraints after its extraction, so it picks its reference pins on the routed
  tree. That moves the ``rpt_ready`` paths, the worst at SS, by 5 ps.
* Corners in one session. The flow times both corners in one session, and sign-off each
  corner alone. With the SPEF read once for all corners or once for each corner, the flow's
  figures are the same to 0.01 ps, and the layout has no generated clock whose latency could
  mix the corners.

.. code-block:: text

   no extraction                  setup -54.26  hold -37.78
   extracted, SPEF read back      setup -13.85  hold +5.35   (stage constraints)
   ... committed constraints      setup -19.13  hold +5.35   (read after the SPEF)

Fix
---

``flow/flow_report.tcl`` and ``flow/eco.tcl`` now extract the routed layout, write the SPEF and
read it back for each corner, and then read the committed functional constraints with the
tree marked as built, as sign-off does. The flow check also times the typical corner, and
writes each corner's worst setup and hold with its path. ``scripts/check_flow.py`` checks
every corner, and no longer lets a flow miss pass on the strength of a pending row of its own.

The repair on the routed layout works on the same constraints. It extracts for itself after
each round, and its own last figures (setup +6.64 ps, hold +9.52 ps) agree with a fresh
extraction read back (+6.56 ps and +9.52 ps). Its aims stay at 5 ps for setup and hold, above
the 1.2 to 2.8 ps by which the flow and sign-off still differ.

Results
-------

Layout of commit c9359d2, timed by the flow check before and after the fix, against the slack
check of sign-off on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Flow before
     - Flow after
     - Sign-off
   * - Setup SS / TT / FF
     - -54.26 (all corners)
     - -19.13 / +71.52 / +119.26
     - -20.64 / +74.3 / +121.4
   * - Hold SS / TT / FF
     - -37.78 (all corners)
     - +16.72 / +10.81 / +5.35
     - +14.7 / +9.3 / +4.2

The worst hold path is the same in both (``g_ingress[1].ingress.port_key[35]`` into the scan
input of ``buffer_key[6][24]`` at FF). The 1.2 ps left on it come from the two extractions,
whose net capacitances differ by a few percent (3.45 fF against 3.16 fF on that path's data
net), and from the clock port's driver, which the two timers model differently (12.9 ps
against 19.6 ps, made up at the first clock buffer).

Layout of this branch (commit ece07b7, ``make THREADS=4 final``), repaired by the new repair
step. The flow's figures are those of ``make check-flow``, and sign-off's those of ``signoff
run signoff/hhd.toml --only slack,electrical,sdc,constrained,crossings,exceptions``.

.. code-block:: text

   routed setup slow -30.56 candidate_table.g_ram[1].ram.macro/wd_in[70]
   routed hold fast 0.40 g_row[1].sketch_row.banks[3].bank_unit.entry_marker[9]$_DFFE_PP_/SI
   repaired setup slow 6.56 candidate_table.g_ram[1].ram.macro/wd_in[8]
   repaired hold fast 9.52 mbist.bist_fail[4]$_DFFE_PP_/SI

.. list-table::
   :header-rows: 1

   * - Figure (ps), ``func``
     - Flow check
     - Sign-off
     - Difference
   * - Setup SS
     - +6.56
     - +7.5
     - 0.9
   * - Setup TT
     - +90.05
     - +90.3
     - 0.3
   * - Setup FF
     - +133.51
     - +133.7
     - 0.2
   * - Hold SS
     - +22.33
     - +24.5
     - 2.2
   * - Hold TT
     - +15.40
     - +14.9
     - 0.5
   * - Hold FF
     - +9.52
     - +9.2
     - 0.3

Every figure agrees within 2.2 ps, and the worst hold paths at SS are the same in both. At SS
the worst setup path differs: the flow's is the write data of a table memory
(``candidate_table.g_ram[1].ram.macro/wd_in[8]``, +6.56 ps) and sign-off's is ``rpt_ready``
into ``report.rpt_data[120]`` (+7.5 ps). The ``flow-hold`` row of the pending list is removed,
because the flow's figures now agree with sign-off's and the flow check fails on any corner
that misses.

Not checked: the stock final report still times the routed stage's constraints, and the
hand-off views (``make handoff``) were not compared with sign-off. Sign-off's electrical check
and the shift mode's figures of the same run are in the run record of the shift constraints.

Setup after the gated bank memories
-----------------------------------

On the release 1.1 layout (commit e6aaa3c) the flow's setup at SS read +5.44 ps where sign-off
read +13.3 ps, on the same path (``collector.slot_buffer.head_valid_q`` to
``report.update_ready``, +13.28 ps in sign-off). Hold still agrees (+9.05 against +8.6 ps at FF).
The layout tool's timer was run on the final database with the committed constraints, as the
routed-layout repair reads them, once on the flow's extraction and once on sign-off's SS
parasitics:

.. list-table:: Worst setup at SS of the release 1.1 layout (ps)
   :header-rows: 1

   * - Timer and parasitics
     - Worst setup
     - Path
   * - Layout tool, flow's extraction
     - +5.44
     - ``report.update_ready``
   * - Layout tool, sign-off's SS parasitics
     - +10.56
     - ``candidate_table.newer_q[2]`` from the table memory's ``rd_out[106]``
   * - Sign-off
     - +13.28
     - ``report.update_ready`` (``newer_q[2]``: +15.8)

Five of the 7.9 ps come from the parasitics. On the nets of the worst path the flow's extraction
reads 3 to 5% more capacitance than sign-off's (20.1 against 19.2 fF at the clock root, 41.7
against 39.9 fF on a branch of the collector's tree, 13.3 against 13.0 fF on the first data
net). Both extract with the platform's rules; sign-off runs OpenROAD's extractor on its own
database with the via resistances it sets, the flow the layout tool's own extractor, and that
extractor's coupling reach and context depth changed nothing (+5.44 ps with the settings of
OpenROAD's defaults and with a reach of 3 tracks). The rest, about 5 ps on the table memory's
read path and up to 2.7 ps on the others, lies in the timers, which read those paths apart with
the same parasitics; its cause has not been found. The flow's figures stay below sign-off's, so
the repair works to a stricter figure than sign-off's, and a layout that the flow check fails by
a few ps at SS can still pass sign-off.

Release 1.3
-----------

On the layout of release 1.3 the flow reads +5.31 ps of setup at SS and +4.85 ps of hold at FF
on its extraction, and sign-off +13.0 ps and +3.9 ps. Setup reads 7.7 ps lower in the flow, as
on release 1.1's layout, and hold 1.0 ps higher. The worst setup paths both cross the bypass
from the collector into the table's read stage: the flow's from the slot buffer's head flag to
``s1_key``, sign-off's from a row value buffer's head flag to ``s1_estimate``. The split of the
gap between parasitics and timers was not measured again.
