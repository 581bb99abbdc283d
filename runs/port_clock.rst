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

After the gated bank memories
-----------------------------

Release 1.1 (commit e6aaa3c) failed sign-off's port skew at SS: ``collector.queue[1][48]``, the
head of scan chain 9, took ``clk_core`` at 420.4 ps against a mean of 381.8 ps, 38.5 ps late
against 33.9 ps, and ``collector.queue[0][54]`` was as late. Release 1.0 read 14.7 ps.

Cause
~~~~~

On the release 1.1 layout the chain head sits behind a register-level gate of the collector,
``collector.clockgate$_60``, which hangs on ``clknet_leaf_1_collector__11524_``. That leaf
buffer is one of six sinks of ``clknet_2_0__f_collector__11524_``, a BUFx8 at (172.2, 89.1) um
whose sinks spread from x 97.3 to 210.3 um and y 81.8 to 135.8 um. The router took 240.5 um for
that net (138.0 um on M6, 76.3 on M7, 24.7 on M5). Timed with sign-off's SS parasitics in the
layout tool's timer, its three west sinks see 145 to 149 ps of slew and arrive 36 to 38 ps after
its east sinks (75 ps of slew):

.. code-block:: text

   clkbuf_3_1__f_collector__11524_/A   arrival 242.9 ps  slew  75.1 ps
   clkbuf_3_2__f_collector__11524_/A   arrival 243.9 ps  slew  75.8 ps
   clkbuf_3_3__f_collector__11524_/A   arrival 279.8 ps  slew 145.2 ps
   clkbuf_leaf_1_collector__11524_/A   arrival 281.5 ps  slew 149.1 ps

On the tree's estimated wires (``4_cts.odb``) the same register was 0.2 ps before the mean:
the lateness came with routing. The layout of the 0.6 um M7 straps (commit 47ab9ed with the grid
changed) had a second kind. Read on the flow's extracted wires, ``g_ingress[2].ingress``'s
``gate_enable``, ``port_valid`` and ``credit`` registers came 94.2, 72.6 and 72.4 ps late: they
hung ten buffers below the root (``clkbuf_0``, ``clkbuf_2_1__f``, ``clkbuf_leaf_4``,
``clkbuf_4_13_0``, ``clkbuf_5_15_0``, ``clkbuf_6_1_0``, ``clkbuf_7_20__f``, ``clkbuf_8_0__f``,
``clkbuf_leaf_59``), and were already 75 to 97 ps late on the tree's estimates.
``dispatch.g_lane[3].kb_key_q[34]`` came 43.3 ps late, again from a routed branch
(``clknet_0_dispatch__01412_``, 34.9 fF, 66.7 ps of slew), under 20 ps on the tree's estimates.

The flow's extraction reads these offsets as sign-off does. Over the 1,234 port registers of
the release 1.1 layout, its offsets differ from those on sign-off's SS parasitics by 0.26 ps on
average with a standard deviation of 0.84 ps; the latest registers read up to 3.8 ps later in
the flow (42.9 against 39.1 ps for ``collector.queue[1][48]``, by the layout tool's timer with
the committed constraints).

Fix
~~~

``flow/port_clocks.tcl`` runs after the memories are hung on the tree. Each register on a port
path that lies more than 20 ps after its clock's mean is hung by a BUFx4 of its own from a net of
its gate's tree within 100 um, or, if the lateness lies above its gate, the gate is hung from a
net of the tree above it. Up to eight nets, chosen by their pins' arrival and distance, are
tried on estimated wires; a trial counts if it brings the register 5 ps nearer the mean and
takes no other port register beyond 20 ps or its offset before. Only nets that a buffer drives
are taken: on the 0.6 um layout, a register hung from a register-level gate's own output came
out 29.8 ps late where it had been 24.1 ps. The routed-layout repair (``flow/eco.tcl``) does the
same from the extracted offsets for a register more than 30 ps late, legalizes only the new
buffers and routes the changed nets again. It waits for 30 ps because the routing of such a move
can leave markers at the register files' pins: in one trial three stayed at
``g_row[1].sketch_row.banks[5]``'s ``rdata_out[8]`` through five rounds of mending, which now
frees 0.7 um more around each marker in each round and cleared them in the fourth. The flow
report writes each clock's worst port register (``ports.rpt``) and ``make check-flow`` fails one
beyond 5% of the period or 30 ps, and misses on ``tests/cases/flow_ports_late.rpt``.

.. code-block:: text

   Port register g_ingress[2].ingress.gate_enable$_DFF_P_, +96.9 ps from the mean, hung by its
     g_ingress\[2\].ingress.gate_enable$_DFF_P_ from clknet_7_13__f_clk_core: +5.9 ps
   Port register g_ingress[2].ingress.port_valid$_DFF_P_, +75.3 ps from the mean, hung by its
     g_ingress\[2\].ingress.port_valid$_DFF_P_ from clknet_leaf_32_clk_core: +20.5 ps
   Port register g_ingress[2].ingress.credit$_DFF_P_, +73.3 ps from the mean, hung by its
     g_ingress\[2\].ingress.credit$_DFF_P_ from clknet_6_1_0_clk_core: +23.4 ps
   2 of 1235 port registers lie over 20 ps from their clock's mean, the worst +23.4 ps
   0 of 1235 port registers lie over 30 ps from their clock's mean, the worst +29.7 ps   (routed)

.. list-table:: Port register of ``clk_core`` furthest from the mean, slow corner (ps)
   :header-rows: 1

   * - Layout
     - After the tree (estimated)
     - Routed, flow's extraction
     - Sign-off
   * - Release 1.1, 1.4 um straps (e6aaa3c)
     - -23.0
     - +42.9
     - +38.5 (fail)
   * - 0.6 um straps, no hanging (47ab9ed and the grid)
     - +96.6
     - +94.2
     - not run
   * - 0.6 um straps, hanging after the tree (commits 9f31f31 to 66b9ac6)
     - +23.4
     - +29.7 (``dispatch.g_lane[3].kb_key_q[34]``)
     - +22.4 (pass; run record "Release 1.2")

The same placement with the hanging routed to +0.23 ps of setup and +7.94 ps of hold at the flow's
worst corners before any repair, where the routing without it gave -14.97 ps of setup and the
repair -1.24 ps (the layout judged in run record "Static IR drop at full load"). Two other
settings were tried on that placement and dropped: a setup margin of 10 ps in the repairs after
the tree and at global route, which packed the table's rows with hold buffers that cost setup
(RSZ-9481) and routed to -94.6 ps, and the same margin with the first version of the hanging,
which routed to -7.9 ps.
