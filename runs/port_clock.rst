Port register clocks
====================

The sign-off of the repaired layout (commit c9359d2) put the report buffer's output registers
up to 104 ps after the mean register clock arrival at the slow corner, against the 33.9 ps
(5% of the period) that the port skew check allows. 295 of 658 port registers were over at
the slow corner. Because ``rpt_ready`` has a minimum input delay of 0 ps from the mean
arrival, the late capture forced four hold buffers (about 100 ps) onto the path into the
registers' load enable, and that path then missed setup by 20.6 ps.

Cause
-----

The report buffer and the four ingress buffers are placed in regions over their own pins at
the south edge. The tree builder keeps its buffers out of a region whose group they are not
in, so each register-level gate inside a region drove a buffer placed just beyond the
region's edge, which in turn drove the registers back inside it. A report gate at
(153.5, 17.6) um drove its branch buffer at (132.4, 42.9) um, and that buffer drove
registers beside the gate.

.. code-block:: text

   report.clockgate$_171 ICGx1_ASAP7_75t_L (153.5, 17.6)
   clkbuf_0_report__1372_ BUFx8_ASAP7_75t_L (132.4, 42.9)
   report.rpt_data[127]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL (153.4, 16.2)
     52.6 1033.4 ^ report.clockgate$_171/GCLK (ICGx1_ASAP7_75t_L)   slew 96.1 ps

The gates of the report and ingress units lay 20 um from their first buffer on average (up
to 49 um), where the other units' gates lay within 1 um. The single-strength gate drove
that wire with a slew of 96 ps, and the extracted wires added about 35 ps to the estimate.

Fix
---

``flow/cts_pre.tcl`` drops the unit regions before the tree is built. Their cells are placed
by then, and legalization moves them little, so the regions have done their work. The tree
builder then places each branch buffer among its registers, and the same tree settings give
half the skew with a quarter less clock wire.

.. list-table:: Tree on the same placement (tree builder's own figures, slow corner)
   :header-rows: 1

   * - Tree
     - Latency (ps)
     - Skew (ps)
     - Clock wire (um)
     - Port registers against the mean, SS / TT / FF (ps)
   * - Regions kept
     - 335.0 to 427.1
     - 92.0
     - 83,406
     - -19.7 to +63.4 / -11.4 to +48.6 / -10.0 to +41.2
   * - Regions dropped
     - 332.7 to 373.5
     - 40.9
     - 61,889
     - -18.0 to +11.7 / -15.9 to +9.5 / -13.9 to +10.6

The port registers here are the 1,203 registers with a path from or to a ``dig*``, ``rpt_*``
or ``ahb_*`` port (495 of them through ``ahb_hresetn``), more than the 658 that sign-off
counts. Each is timed one corner at a time on placement estimates, at the midpoint of its
early and late arrival, against the mean of all registers of its clock. With the registers at the mean, ``rpt_ready``
meets hold by 18.9 ps at the fast corner with no hold buffer, and the repair after the tree
closes its setup.

Two smaller faults were mended in the same run.

* The scan enable tree left pins of pipe 2's ingress buffer at up to 382 ps against 320 ps.
  The functional constraints hold ``scan_en`` at 0, so the repairs saw no slew on that tree
  and shrank its buffers as if idle (the routing stage's repair left 94 of them at BUFx2 to
  BUFx5). ``flow/cts_post.tcl`` now sizes the small buffers of the tree up to BUFx6f and sets
  every buffer of it don't-touch. Tried on the routed layout with sign-off's parasitics, that
  sizing alone took the worst scan-enable pin from 382 ps to 280 ps.
* The one router fault left was an M4 spacing fault at ``rd_out[0]`` of the upper table
  memory, the lowest pin of that memory, which lay on the edge of the lower one.
  ``flow/macro_place.tcl`` stacks the two table memories 0.48 um apart, and the router then
  left no fault there.

Results
-------

The flow was rebuilt from synthesis at commit 559f8bb (the RTL as of commit 10f589e). Sign-off's
clock check (``signoff run --only clocks``) had timed the layout in its own sessions, one per
corner on its own parasitics, when this record was written, but had not yet given its
verdict, so the figures below are read from those sessions' results (worst slack of the
``func`` mode, and the latency of each register against the mean of its clock for the port
registers found as in the tree table above). The scan-enable slew is from the layout tool's
timer on the same parasitics.

.. code-block:: text

   CTS-0901  Latency 324.2 - 366.7 ps, skew 42.6 ps, largest slew at a register 52.2 ps
   Kept 637 scan enable buffers, 1 of them sized up to BUFx6f
   worst slack max 6.14 / worst slack min 9.52   (flow extraction after the routed repair)
   check_drc: 0 violations
   reference clk_core g_row[1].sketch_row.xbar.skid[6][67]$_DFFE_PP_/CLK 0.353409
   SS clk_core port registers 626, -25.5 to +15.2 ps, rpt_data -24.9 to +1.2 ps

.. list-table:: Layout of commit c9359d2 against this layout, both by sign-off's timing
   :header-rows: 1

   * - Item
     - c9359d2
     - This layout
   * - Setup, ``func``, SS / TT / FF (ps)
     - -20.6 (98 endpoints) / met / met
     - +10.6 / +93.3 / +137.3
   * - Hold, ``func``, SS / TT / FF (ps)
     - met
     - +22.2 / +14.9 / +9.5
   * - Port registers against the mean, SS (ps)
     - up to +104, 295 of 658 over 33.9
     - -25.5 to +15.2, none over 30
   * - Port registers against the mean, TT (ps)
     - up to +71
     - -20.5 to +13.6
   * - Port registers against the mean, FF (ps)
     - up to +53
     - -18.3 to +12.6
   * - Worst scan-enable pin slew, SS (ps)
     - 361 (36 pins over 320)
     - 284 (none over 320)
   * - Router violations
     - 1
     - 0 (the layout tool's check)
   * - Cell area (um2)
     - 29,963
     - 29,733

The fabric clock's port registers lie within -16.0 and +13.9 ps of their mean. The setup
path from ``rpt_ready`` now ends at the report registers' inputs with one hold buffer (23 ps)
where four stood before, and it meets hold by 30.6 ps at the fast corner. The detailed route
of this placement left three M4 faults at a pin of bank 1 of row 1, which the routed
repair's rerouting cleared. An earlier layout with only the regions dropped (the RTL of
c9359d2) passed sign-off's slack check, setup and hold in both modes at every corner, and
still had 50 scan-enable pins over the slew limit (382 ps), which the buffer sizing above
then addressed.

Not checked
-----------

Sign-off's verdicts on this layout are missing. Two runs of ``--only
slack,electrical,clocks`` were ended from outside (exit 143) while other sign-off runs
shared the machine, and the run of ``--only clocks`` had not finished. The port skew and
slack figures above are therefore sign-off's timing results without its checks' verdict,
the slew figure is the layout tool's, and the shift mode, the routing check and the flow's
own hold reading against sign-off's (-32 ps against met, before the routed repair) were not
judged again.
