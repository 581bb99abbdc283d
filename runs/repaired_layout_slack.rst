Slack of the repaired layout
============================

The layout with the bank pairs on the M5 track grid (commit c9359d2), after the repair on the
routed database (``make eco``), was timed by the sign-off command's slack, electrical and clock
checks alone (``signoff run --only slack,electrical,clocks``). The flow's own extraction had read
-54.3 ps of setup and -37.8 ps of hold on this layout, against the repair's own -13.9 ps and
+5.4 ps, so only a sign-off extraction could settle it.

.. code-block:: text

   FAIL  slack        41 of 45 items passed
     fail pending/hold/func/FF: nothing fails under the pending row hhd:slack:hold/func/FF: remove the row
     fail pending/removal/shift/*: nothing fails under the pending row ...
     fail pending/hold/shift/*: nothing fails under the pending row ...
     fail setup/func/SS: -0.020636 ns, rpt_ready to report.rpt_data[23]/D; 98 of 71267 endpoints miss, by 1.021 ns in all
   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 36 pins over; worst g_ingress[2].ingress.buffer_key[3][10]/SE 0.361 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Item
     - First sign-off (c84861b)
     - Repaired layout (c9359d2)
   * - Setup, ``func``, SS
     - -16.7 ps, 39 endpoints
     - -20.6 ps, 98 endpoints
   * - Hold, ``func``, FF
     - -4.0 ps
     - met
   * - Removal and hold on ``rst_core_n``, ``shift``
     - -72 ps and -10.5 ps
     - met
   * - Slew
     - met
     - 36 scan-enable pins at 361 ps against 320 ps

Hold is met at every corner by sign-off's extraction, so the flow's own reading of -37.8 ps is
pessimistic, and the flow check lists it as a row of the project's own until the two agree. The
shift constraints' change (the core reset asynchronous while shifting) closed the removal and
hold misses. Setup is still the ``rpt_ready`` path into the load enable of the report output
register, now with more endpoints, and the scan-enable tree of pipe 2's ingress buffer needs one
more buffer level. The pending list follows these figures. The IR drop, routing, port-skew and
RTL checks were not run on this layout.
