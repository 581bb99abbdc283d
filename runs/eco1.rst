ECO 1 on the spare cells
========================

ECO 1 gives ``ID`` revision 2 and makes the words 0x034 to 0x03C read 0 with an OKAY response
(interface specification, "ECO 1"). It was made on release 1.4's final layout by
``make eco1-layout`` and signed off as ``hhd_eco1``. The plan's section "ECO 1" gives the method.

Patch
-----

The proof of release 1.4's synthesized netlist against the synthesis of the patched RTL named
``hrdata_q[0]`` and ``hrdata_q[1]`` as the points that differ::

   Found difference for PO: regs.hrdata_q[0]$_DFFE_PP_:data (index 0)
   Found difference for PO: regs.hrdata_q[1]$_DFFE_PP_:data (index 1)

The access check, which the hole changes too, is one net of the base netlist, the output of the
AO32 ``regs._2176_``: size and alignment right (``regs._2160_``) and the word mapped for a read or
writable for a write. With the two read data bits corrected at their flops' inputs and the hole's
decode ORed into that net at its driver, the same proof on the patched synthesized netlist passed
in 13 s (clock gates as enables, registers paired).

The first mapping drew five NAND2 and four NOR2 and so took five clusters, with one NAND2 and one
NOR2 each. The review of the plan's Spare cells and ECO 1 showed that it used clusters of other
units (design review SP-1). In the mapping that was kept, an OAI21 with A2 on its tie net and an
OAI22 with A2 and B2 on it act as NAND2, and an AOI22 with its inputs joined in pairs acts as a
NOR2. The patch then takes two clusters.

.. list-table:: Spares taken, on the final layout of release 1.4
   :header-rows: 1

   * - Gate
     - Spare
     - Distance to its pins (um)
   * - ``word_high``
     - ``spare_c62_nand2_0``
     - 10.6
   * - ``low_any``
     - ``spare_c62_oai21_0`` (A2 low)
     - 11.6
   * - ``mid_any``
     - ``spare_c61_oai22_0`` (A2, B2 low)
     - 12.9
   * - ``id_addr``
     - ``spare_c61_nor2_0``
     - 11.4
   * - ``id_decode``
     - ``spare_c61_nand2_0``
     - 21.4
   * - ``id_select``
     - ``spare_c62_or2_0``
     - 11.5
   * - ``read_bit0``
     - ``spare_c62_and2_0``
     - 1.9
   * - ``id_live``
     - ``spare_c62_nor2_0``
     - 3.8
   * - ``read_bit1``
     - ``spare_c61_or2_0``
     - 13.8
   * - ``hole_mid``
     - ``spare_c61_aoi22_0``
     - 10.8
   * - ``hole_word``
     - ``spare_c61_oai21_0`` (A2 low)
     - 15.4
   * - ``hole``
     - ``spare_c62_aoi22_0``
     - 16.1
   * - ``access_ok_n``
     - ``spare_c62_aoi21_0``
     - 1.3
   * - ``access_ok``
     - ``spare_c62_inv_1``
     - 3.2

No base gate falls dead. The stage's own count compares the gates that reach no live pin before
and after the edit, since one clock leaf buffer of the base, ``clkbuf_leaf_86_clk_core``, drives
no pin already in release 1.4 (a leaf left empty when the port registers were moved to earlier
nets of the tree).

Route
-----

The edit changes the connections of 28 nets: 14 new nets (the gates' outputs, among them the
net between the cut driver and the AOI21 and the two flop inputs), 11 base nets that gain spare
inputs (two of which lose a flop's input), the access check's net, whose driver changes, and the
tie nets of clusters 61 and 62. The other
143,142 nets were written as special nets with their 3,080,780 shapes. The router routed the 28
nets in 11 s of wall time at four threads with 457 um of wire and 572 vias, and ended with no
violation after two passes (8 violations after the first). The splice checks that each net's
connections are those of the edit and that the cell count is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Equivalence (``make eco1-equiv``, four threads)
     - ``synth_route`` 5 s, ``hier_flat`` 2 s, ``rtl_top`` 11 s, ``rtl_hhd_row`` 7 s, all
       proved
   * - Equivalence on release 1.4's layout (``make eco1-equiv-bad``)
     - ``synth_route`` not equivalent (exit status 1), as it must be
   * - Equivalence in CI (``make ci`` at commit 861563b, four threads)
     - ``synth_route`` 9 s, ``hier_flat`` 2 s, ``rtl_top`` 15 s, ``rtl_hhd_row`` 8 s, all
       proved

Sign-off
--------

The clean-checkout run of ``make signoff`` at commit 861563b built release 1.4, then the ECO's
layout on its final layout, the ECO's hand-off views, and ran ``signoff run
signoff/hhd_eco1.toml -j 5 --record`` beside the ECO's own checks (``make eco1-checks``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 415 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS hhd_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   ECO 1 own checks passed
   ECO 1 sign-off passed

.. list-table:: Frozen and goal items
   :header-rows: 1

   * - Item
     - Result
   * - ``placement``, ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``
     - 0 changes each against release 1.4's ``final.def``
   * - ``layer/M8``, ``layer/M9``
     - 0 changes each
   * - ``cells_added``, ``cells_moved``, ``cells_removed``
     - 0 each (at most 0); ``cells_resized`` 0
   * - ``nets_rerouted``
     - 28 (at most 28, the nets that the edit lists)

.. list-table:: Slack of the ECO layout (ps), both modes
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
     - +120.3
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

Only setup of ``func`` at TT differs from the base (+119.3 ps there). The other figures of the ECO's sign-off equal the base's:
IR drop 2.39% on VDD and 1.97% on VSS, 146.5 mW at full load, clock-pin slew 43.5 ps at TT, port
registers within 26.5 ps of the mean arrival at SS, no router violation, no judged DRC marker,
coverage 99.86% of lines and 99.84% of branches, 26 of 30 and 18 of 20 mutants caught with the
same survivors as the base (13, 14, 17, 24; control 93 and 107), and the ``ahb`` run of the bench
with its new checks of ``ID`` and the hole passing on the RTL and in the gate-level runs
(``bench`` and ``gatesim``). The patched RTL synthesizes to 97,921 cells, which sign-off's
``equiv`` holds the routed ECO netlist to (32,305 registers' next states, 167 outputs and 2,282
macro inputs proved), and ``rtl`` holds that netlist to the patched RTL.

.. list-table:: Own checks on the ECO layout (``make eco1-checks``)
   :header-rows: 1

   * - Check
     - Result
   * - gating
     - 99.22%, pass
   * - vt
     - 11.89% SLVT, pass
   * - sram
     - every macro enable and memory clock pulse has a request, pass
   * - power
     - idle 3.2%, one pipe 37.6% (27.298 of 72.614 mW), pass
   * - ir
     - 1.82% VDD, 1.70% VSS at 1.25 times full load, pass
   * - reset
     - no unknown control output on the patched RTL and its netlist, pass
   * - scan
     - 16 chains of 2,016 or 2,017 flops, shift passes
   * - lanes
     - every lane gate shut after its quiet spell and open at each capture, pass

The ECO's three extra DRC draws are in run record "DRC draws on release 1.4 and ECO 1".

Not checked
-----------

* The floorplan check's spare rules on the ECO layout: they fail any connected spare, so they do
  not run there, and nothing checks the 1,010 free spares that a second ECO would take (design
  review SP-4).
* The ECO's hand-off views are built and checked (``make eco1-handoff``) but not released into
  ``handoff/``, which holds release 1.4's.

Since this run
--------------

Both points above are closed in the run of commit e553de6 (run record "Release 1.4"): the spare
rules run on the ECO layout, and the ECO's views are released in ``handoff/eco1/``. The views
that this run built rested on wire resistance that the extraction guessed, because the ECO's
database had none. Its sign-off figures did not depend on them.
