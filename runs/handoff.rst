Hand-off views
==============

The hand-off views were made from the reference layout of commit 6be35c5 with ``make handoff``,
and the release copies in ``handoff/`` with ``make handoff-release``. Before this run the views
held one functional timing model per corner, and the two SDC files were copies of the committed
constraints. Those copies source sign-off's procedure for the mean clock arrival, so they could not
be read anywhere else. The scan ports had no model in shift mode, and the check looked at the
abstract's obstructions on M1 to M7 only.

Constraints with numbers
------------------------

Each hand-off SDC is now written from the committed constraints in a session of its own corner.
The procedure's reference register is replaced by numbers: an input budget plus the late (max) or
early (min) insertion, an output budget less the early (max) or late (min) one. The first try
took the insertion from the reference register's own arrival report. The input paths then read
up to 4.7 ps more slack under the new file than under the committed one, because the timer
applies a slightly different latency to a port delay that counts from a register. The script
now takes the latency from an input port's own path report, and the inputs agree within the
rounding.

A further session times the block with the new file, and the check compares the slack at every
port. Outputs lose the reconvergence credit between the launching register and the reference
register.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, mean (early to late)
     - Largest change, inputs
     - Largest change, outputs
   * - SS
     - 354.0 ps (325.5 to 382.7)
     - -0.05 ps
     - -41.8 ps
   * - TT
     - 255.2 ps (236.0 to 274.3)
     - -0.05 ps
     - -18.4 ps
   * - FF
     - 199.4 ps (184.5 to 214.3)
     - +0.05 ps
     - -18.2 ps

The 41.8 ps at SS came near a fixed allowance of 50 ps, so the check now bounds the output
change by the early to late spread that the file states (57.2 ps for ``clk_core`` at SS).

Timing models
-------------

A shift model is now written beside the functional one at each corner, from the shift SDC with
``scan_en`` freed, so that ``scan_en`` gets setup and hold arcs. With ``scan_en`` timed as a
``clk_core`` input, its paths into the fabric clock's gates fall under the one-period crossing
bound and read -3,344 ps in the session that writes the SS model. That figure belongs to the
model session alone. Sign-off holds ``scan_en`` at 1 in shift mode.

The integration notes said that the models leave out the derates. A model written at SS after
``unset_timing_derate`` has other setup, hold and minimum period values, so that holds only for
the clock-to-output arcs and the clock tree paths.

.. list-table:: Functional model at SS, least slew and load
   :header-rows: 1

   * - Arc
     - With derates
     - Without
   * - ``dig0_valid`` setup
     - -124.9 ps
     - -141.2 ps
   * - ``rpt_ready`` hold
     - 231.1 ps
     - 210.1 ps
   * - ``clk_core`` minimum period
     - 671.9 ps
     - 629.0 ps
   * - ``rpt_data[0]`` clock-to-output, late
     - 416.2 ps
     - 416.2 ps
   * - ``clk_core`` latest register
     - 396.8 ps
     - 396.8 ps

The guide now says to derate only the model's cell delays at the chip. Without the port driver,
the model session at SS reads -10.2 ps of hold from ``scan_in[1]`` to the scan input of the first
flop of its chain, where the session with the driver reads +19.7 ps. The model's hold arc on
``scan_in`` carries that requirement to the chip.

Models against the layout
-------------------------

Each model is now timed alone, in a wrapper that passes every port through, under the hand-off
SDC of its mode and corner, and its port slack is compared with the layout's under the same SDC.
The SDC's 5% derates then fall on the model's cell delays, as the guide advises.

.. list-table:: Largest change of port slack, model against layout
   :header-rows: 1

   * - Corner
     - Any port but the reset
     - ``rst_core_n``, setup
   * - SS
     - -8.6 ps (``scan_in``)
     - +303.2 ps
   * - TT
     - -6.6 ps
     - +218.7 ps
   * - FF
     - -5.9 ps
     - +170.8 ps

The shift models give the same figures. Apart from ``scan_in``, every port agreed within 3.5 ps,
and most within 1.2 ps. The model refers the reset's one-period bound to the clock pin, so its
arc reads looser than the block by about the insertion delay. The check shows that figure without
judging it, and the guide says to give the reset no timing beyond the block's bound. The
tolerance is 2% of the core period, 13.6 ps, as sign-off's record check holds slack. The SS
figure leaves 5 ps of it.

The check now also holds each model's minimum period to the clock period of its constraints. On
an older layout left in the reference build folder the functional SS model asked for 691.8 ps
against 678 ps, and the check reported it. The reference layout gives 671.9 ps at SS, 558.8 ps at
TT and 509.7 ps at FF.

Results
-------

The check passes 173 items on the reference layout.

.. code-block:: text

   handoff: ok   memory candidate_table.g_ram[0].ram.macro (fakeram7_64x256) joins VSS to VSS, VDD to VDD
   handoff: ok   hhd.v has the layout's 273570 instances, master by master
   handoff: ok   hhd.lef south pins from west to east in the pipe aggregation block's order (610 of 610)
   handoff: ok   hhd.lef VDD pin covers the 84 bump feed points of sign-off's power sources
   handoff: ok   clock-to-output on rpt_data falls from SS over TT to FF (446.6, 321.1, 249.7)
   handoff: PASS

``make handoff`` took about 12 minutes on two threads, and the check 30 s. ``make handoff-bad``
reported each of its eight planted faults. The renamed layout label gave two misses (the label
set and the label's place on its pin), and a typical shift model in place of the fast one gave
four (its library name, its supply and temperature, and the latest register of each clock, which
no longer falls from TT to FF). Every other fault gave only its own. A functional SS model
written again in a fresh session equals the built one. ``signoff run --only rebuilt`` passed 13
of 13 items on the release copies, and failed on a copy with one SDC number and one Liberty value
changed.

Not run: a full sign-off with the views built first, which the ``signoff`` target now does, and
any use of the views at a chip level. The abstract's obstructions over its own M9 supply pins
have not been tried with a chip's router.
