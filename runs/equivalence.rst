Equivalence of the RTL and the netlist
======================================

The proof that the routed netlist does what the RTL does had one open link: the job of the
RTL against the synthesized netlist ran out of its budget of 3,600 s without an answer, and
the dispatch unit and a row did not finish when each was proved alone. The link is now split
by the hierarchy that synthesis keeps. Every part is proved but the row alone, which stays
open because of reads past the end of three arrays in the RTL. All figures are for the design
of commit 6be35c5, whose synthesized netlist and reference layout were used.

Cause in the dispatch unit
--------------------------

The dispatch unit ended with ``INCONCLUSIVE: unmatched-registers`` and named ``epoch_bit``:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): unmatched-registers epoch_bit differs, with registers that no name pairs

Synthesis neither merged, retimed nor re-encoded the register. The ladder of the synthesis
stages lists all 1,813 registers of the unit as kept, ``epoch_bit`` among them
(``epoch_bit$_SDFFE_PP0P_``, pin ``QN``, polarity inverted), and its data cone in the netlist
computes the toggle of the RTL. The cause is the model of the kit's flip-flop. The Liberty
files describe ``DFFHQNx1`` with the state ``IQN`` and ``next_state : "!D"``, so every
register of the netlist holds the complement of its RTL partner, and the job needed
``polarity: either`` to pair them. ``epoch_bit`` toggles on a marker under a synchronous
clear, and the job could not place it under either polarity.

The RTL jobs now read copies of the two sequential libraries in which the same cells store D
(``ff (IQ,IQN)``, ``next_state : "D"``, clear and preset exchanged). The function at every pin
is the kit's, and no polarity key is needed. The 121 register-level clock gates behind the
lane gates, which the report lists as registers without a partner, are no cause: the unit is
proved with and without ``cloned_gates: allow``.

Cause in the row
----------------

The row reads past the end of three arrays whose depth is not a power of two: the skid
buffer of the crossbar (7 entries), the record queue of the return (15) and the entries of
each bank (12). The reference gives x there, which under ``golden_x: free`` the netlist must
match for every value. These reads happen only in states that the row never reaches from
reset, but a proof register by register also tries those states, and the job ends without an
answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): golden-x a difference at banks[0].bank_unit.ram.macro.ren_in rests on an open bit of the golden

The key ``golden_x: dont_care`` needs free registers. Under ``mode: replace`` from reset, with
the registers free, the row alone found no relation between its registers within 900 s.

A copy of the RTL in which each of these reads returns 0 past the end (not committed, shown
below) proves the row alone in 52 s as a unit, and in 57 s as the row module of the
hierarchical netlist. That synthesis has 99,382 cells instead of 99,908.

.. code-block:: diff

   -  assign next_head = skid_pull ? skid[skid_read] : arriving;
   +  assign next_head = !skid_pull ? arriving : (int'(skid_read) < SKID_DEPTH) ? skid[skid_read] : '0;
   -  assign next_oldest = body_pull ? records[body_read] : incoming;
   +  assign next_oldest = !body_pull ? incoming : (int'(body_read) < $size(records)) ? records[body_read] : '0;
   -      window[column] = entry_field[advance(head, column_offset(head, column))][RESULT_W-1:0];
   +      window[column] = (int'(advance(head, column_offset(head, column))) < RING) ? entry_field[advance(head, column_offset(head, column))][RESULT_W-1:0] : '0;
   -  assign issue_counter = entry_field[issue_position][CTR_IDX_W-1:0];
   -  assign issue_marker = issue_entry && entry_marker[issue_position];
   -  assign issue_request = issue_entry && !entry_marker[issue_position];
   +  assign issue_counter = (int'(issue_position) < RING) ? entry_field[issue_position][CTR_IDX_W-1:0] : '0;
   +  assign issue_marker = issue_entry && (int'(issue_position) < RING) && entry_marker[issue_position];
   +  assign issue_request = issue_entry && !((int'(issue_position) < RING) && entry_marker[issue_position]);
   -      stage_a_length <= entry_field[stage_r_position][LENGTH_LSB +: MLEN_W];
   +      stage_a_length <= (int'(stage_r_position) < RING) ? entry_field[stage_r_position][LENGTH_LSB +: MLEN_W] : '0;

This is a change of the RTL after the freeze and is not made here.

Proof by hierarchy
------------------

A second synthesis run goes through the flow's own rule and script, and also writes the
netlist with the units as modules. Its flat netlist was the flow's byte for byte. The row module keeps
the ports of the RTL, so it can stand as a box. The other units gain ports or lose bits to
optimization across their borders and stay inside the proof of the whole.

===============  =================================================  ==========================
Job              Golden against candidate                           Answer at 2 threads
===============  =================================================  ==========================
``synth_route``  flat netlist against the routed one                ``EQUIVALENT``, 18 to 29 s
``hier_flat``    hierarchical netlist against the flat one          ``EQUIVALENT``, 6 to 13 s
``rtl_top``      RTL against the hierarchical netlist, rows boxed   ``EQUIVALENT``, 41 to 50 s
``rtl_hhd_row``  row RTL against the row module                     not proved (see below)
===============  =================================================  ==========================

The row module in the hierarchical netlist drops the registers behind ``ret_marker`` and
``ret_lane_valid``, which the collector does not read. The first row job compared those
outputs and failed at ``ret_lane_valid[3]`` in frame 12. The row job now takes off both designs
the outputs that no instance's parent reads. This leaves the claim whole, because ``rtl_top``
proves the rest equal for every value at the row's outputs.

Before and after
----------------

=====================================  ===============================================  ======
Job                                    Verdict                                          Time
=====================================  ===============================================  ======
RTL against flat netlist (before)      ``INCONCLUSIVE: budget-exhausted``               3602 s
dispatch unit alone (before)           ``INCONCLUSIVE: unmatched-registers``            190 s
dispatch unit alone, D-storing models  ``EQUIVALENT``                                   21 s
row unit alone (before)                ``INCONCLUSIVE: budget-exhausted``               240 s
row unit alone, D-storing models       ``INCONCLUSIVE: golden-x``                       238 s
row unit, free registers from reset    ``INCONCLUSIVE: budget-exhausted, no-proof``     889 s
row unit, reads defined in the RTL     ``EQUIVALENT``                                   52 s
``rtl_top``, kit models, polarity key   ``INCONCLUSIVE: budget-exhausted``               600 s
``rtl_top`` (after)                    ``EQUIVALENT``                                   41 s
``rtl_hhd_row`` (after)                ``INCONCLUSIVE: golden-x``                       107 s
=====================================  ===============================================  ======

With the RTL copy whose reads are defined, ``hier_flat`` (9 s), ``rtl_top`` (51 s) and
``rtl_hhd_row`` (57 s) were all proved, so the whole chain closes once the RTL changes.

Check
-----

``make equiv-bad`` turns the first ``AND2x2`` of the dispatch module in the hierarchical netlist
into an ``OR2x2`` (``tests/cases/equiv_gate_changed.txt``) and runs ``rtl_top`` again. The gate
lies in the launch logic ahead of ``epoch_bit``. eqcheck found 222 points that differ and ended
without a trace, and the check reported the miss:

.. code-block:: text

   rtl_top: eqcheck exit 2 after 247 s, Verdict: INCONCLUSIVE
   equiv: rtl_top not proved (exit 2) after 247 s
   equiv: FAIL

A whole ``make THREADS=4 equiv`` on the reference layout took 238 to 285 s in four runs. In
the first, the second synthesis took 53 s, the routed netlist and the references 9 s, and the
four jobs 174 s. The row job ends by itself in 107 to 153 s, so ``EQUIV_WALL`` never cuts it.

.. code-block:: text

   synth_route: eqcheck exit 0 after 18 s, Verdict: EQUIVALENT
   hier_flat: eqcheck exit 0 after 8 s, Verdict: EQUIVALENT
   rtl_top: eqcheck exit 0 after 41 s, Verdict: EQUIVALENT
   rtl_hhd_row: eqcheck exit 2 after 107 s, Verdict: INCONCLUSIVE

Open
----

- The row job fails until the reads past the end are defined in the RTL.
- If the flow's synthesis wrote the hierarchical netlist beside the flat one, the second run
  and its 53 s would go, and ``hier_flat`` would compare two files of one run.
- The proof covers the design of commit 6be35c5. Units whose ports change under later RTL
  edits stay inside ``rtl_top``, and a unit that loses its RTL ports can no longer be a box.
