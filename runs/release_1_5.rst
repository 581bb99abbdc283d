Release 1.5
===========

Release 1.5 is one new layout of repaired RTL, signed off as the single configuration ``hhd``.
The RTL mends four faults that release 1.4 and ECO 1 share at every ``ROWS``, and takes in ECO 1's
register change (``ID`` 0x48484403, revision 3). ECO 1's scripts and patches stay in the tree,
outside the build and CI, and run at commit f8a330e.

RTL repairs
-----------

Each repair has a check in the project's testbench that fails on release 1.4's RTL and passes on
release 1.5's. The figures are the bench's messages on each.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Before the repair
     - After it
   * - Consecutive admissions to one table set (``table`` run: 60 new keys into one set, then 60
       hits)
     - 48 admits, 44 evicts and 12 drops in each phase, admit events 3 cycles apart
     - 60 admits and 56 evicts in order, no drop
   * - A digest on an early initial credit (``core_reset`` run: five resets with a digest on pipe 0
       one to five cycles after the first initial credit, and one with every pipe sending from its
       first credit)
     - 7 credits at rest, and 3 on every pipe in the last case
     - 8 credits at rest on every pipe
   * - Credits and ``rpt_valid`` after ``rst_core_n`` falls (every run: each output sampled after
       every fall and at every edge while the reset is held, in both modes)
     - high right after the fall and at edges 1, 2 and 3
     - low from the fall on
   * - A ``COMMIT`` at an epoch change (``epoch`` run: one ``COMMIT`` an epoch at 28, 27 and 26
       cycles before the epoch event)
     - the epoch after offset 27 ran with the new seeds and the old length
     - the seeds and the length change together at every offset

The sweep over 28 to 26 cycles is the default. ``+commit_sweep=38,21`` runs the whole range of
the fault's description, which passes on the repaired RTL and misses the same single offset on
release 1.4's. It was left out of the default run because at gate level it costs minutes a run in
sign-off's bench.

Two more mends came out of the same search for values taken at two moments and port registers
that a reset must clear. ``ahb_hreadyout`` and ``ahb_hresp`` were flops that reset on a
``clk_fabric`` edge, so they are now gated by the fabric reset itself, and ``BIST_FAIL`` showed a
partial result through its 26 synchronizers before ``BIST_DONE``, so it now reads 0 until then.
The register unit testbench checks both, and both checks fail without the change.

The assertion of ``rst_core_n`` now enters the reset tree through a two-flop synchronizer, and
sign-off's crossing check verifies the raw reset reaching only that synchronizer and the first
flop of the tree as a reset scheme, with no waiver.

The RTL was also run at ``ROWS`` = 3 and 4 in copies of the tree with the parameter and the
bench's package changed, on the simulator with a random start state, twelve runs at each. All
twelve passed at 4. At 3, ``fabric_reset`` failed with ``DROP_COUNT grew by 0, the candidates
allow 1 to 405``: the bench marked the core's floor unknown only after the ``COMMIT`` write had
completed, so it counted a digest sent in between as a certain candidate at the old floor. With
the floor marked unknown first (commit 5bc59df) the run passes at 2, 3 and 4. No layout was made
at 3 or 4 rows.

Layout
------

The first layout of the repaired RTL met timing in the flow, but its picture showed the ingress
and report buffers away from their pins. The credit outputs and ``rpt_valid`` are now driven by
top-level gates that hold them low in reset, so the floorplan script found no unit behind those
ports, and it created all five south regions empty. Each region is now found from an input port,
and an empty region stops the floorplan.

With the regions in force the placer drew the dispatcher east of the table macros, while the
table's read stage lies west of them at the macros' pins, and the key paths from the dispatcher's
key buffer into the read stage crossed the macros. A region of 60 x 50 um west of the macros now
holds the dispatcher. Three faults then showed one after the other, each in the routed layout's
own reports, and each got a fix in the stage where it arose.

* Three router markers (a short to VDD, a spacing and an end-of-line rule on M4) stayed at
  ``rdata_out[8]`` of row 1's bank 1 through all five rounds of the routed repair's mending. That
  pin lies across the macro's VDD bar, so only a planar wire from the west reaches it. The mending
  now also routes again the nets of every standard cell within 2 um a round of a marker, which
  cleared them in the second round.
* Four scan chain ends fell on registers of row 0's bank 4, 130 to 138 ps after the mean arrival
  of the port registers (the rule is 33.9 ps), which no repair could move. The stitcher now keeps
  bank registers off both ends of every chain.
* Pipe 3's ``port_valid`` and ``credit`` flops then lay 34.6 ps before the mean, both on one
  clock net with no gate above them. The routed repair now hangs the early port registers of a net
  together from a buffer of their own.

.. list-table:: Flow figures of the layouts of the repaired RTL (slow corner setup, fast corner hold, flow extraction)
   :header-rows: 1

   * - Layout
     - Setup, routed
     - Setup after repair
     - Hold after repair
     - Global route, last pass
     - Port register worst
   * - South regions empty
     - not kept
     - +6.89 ps
     - +7.67 ps
     - not kept
     - -30.7 ps
   * - South regions in force
     - -57.6 ps
     - -26.5 ps
     - +5.21 ps
     - 694 tracks over
     - not measured
   * - Dispatcher region
     - -27.5 ps
     - +5.30 ps
     - +9.42 ps
     - 212 tracks over
     - +137.6 ps
   * - Bank registers off the chain ends
     - +9.13 ps
     - +9.11 ps
     - +5.36 ps
     - 263 tracks over
     - -34.6 ps
   * - Early port registers hung by a buffer
     - +9.13 ps
     - +9.11 ps
     - +5.36 ps
     - 263 tracks over
     - -21.8 ps

The first row is an earlier run whose logs were lost with its machine, so only its final figures
are given.

Epoch event delay
-----------------

The interface specification now bounds the epoch event at 12 to 54 cycles after the first cycle
of its epoch while ``rpt_ready`` is high. The upper bound is derived from the sizes (36 requests
at most ahead of the marker for one bank engine, and 6 cycles for the table and the report
buffer), not measured. A probe run on a copy of the bench, with a test added that was not kept,
flooded one bank of row 0 with four requests a slot for 160 cycles up to each of two changes at
floor ``EST_MAX``: the event came 33 and 32 cycles after the model's boundary against 10 when
idle, that is 35 and 34 cycles after the first cycle of the epoch, inside the bound.

Sign-off runs
-------------

A fresh clone of commit 5bc59df ran ``make signoff``. Every check that reported passed except two:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 39 pins over; worst report.buffer[3][22]$_DFFE_PP_/SE 0.3446 ns (at most 0.32)
     fail slew/shift/SS: 39 pins over; worst report.buffer[3][22]$_DFFE_PP_/SE 0.3446 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed
     fail drop/VDD: 2.456 % (at most 2.4), 17.2 mV at memory_clock_8 (280.719, 151.2)

The run was stopped after ``mutants`` so that the next one could start, so ``clocks``, ``sdc``,
``exceptions``, ``constrained``, ``goals`` and ``faults`` did not report on that layout.

The slew came from the scan-enable tree. The functional constraints hold ``scan_en`` at 0, so the
flow's timer gave each net of the tree an ideal input and read 176 ps at ``report.buffer[3][22]``'s
SE pin, against 358 ps with ``scan_en`` free. The routed repair now runs with ``scan_en`` free
(commit 3f174d8): 44 pins over their limits went to none, setup after the repair stayed at
+9.11 ps and hold rose to +9.74 ps in the flow's extraction, and ``signoff run --only
electrical`` on that layout passed 13 of 13 items.

The drop is regional with a local peak. The top rows of the channel of row 1's east bank pair lie
14 to 15 mV down, since the checkerboard of bumps puts no VDD bump within 50 um of the north-east
corner, and bank 0's read and write memory clock gates and its memory clock buffer share the top
row beside the memory's clock pins (``rclk`` and ``wclk`` lie 31.7 um up the 33.6 um macro). That
row reads 17.2 mV against 15.0 mV for the next cells along it. No fix was tried: spreading those
cells over rows, or keeping the top rows of the north bank channels free, needs sign-off's drop
to judge it, and that takes the better part of an hour a run. It stands in ``signoff/pending``.

A fresh clone of commit 6af2aa9, with the slew mended and the drop listed as pending, then ran
``make signoff`` with nothing else large running. When this record was written every check but
``faults`` had reported:

.. code-block:: text

   OPEN  ir           1 of 2 items passed
     fail drop/VDD: 2.4571 % (at most 2.4), 17.2 mV at memory_clock_8 (280.719, 151.2) [open: ...]
   FAIL  sdc          22 of 23 items passed
     fail limits/shift: set_max_delay: 7 (at most 0.678)

and 26 checks passed: rebuilt, size, placement, structure, design, grid, crossings, equiv, lvs,
coverage, bench, electrical, parasitics, slack, corners, macros, rtl, power, gatesim, routing,
drc, mutants, exceptions, constrained, clocks and goals. The own checks passed. The ``sdc``
failure comes from the shift constraints of the reset repair, which bound ``rst_core_n`` to the
core's outputs by 7 ns; no earlier sign-off of those constraints had reached that check. It
stands in ``signoff/pending`` until the bound is changed and signed off again.

.. list-table:: Slack at each mode and corner, commit 6af2aa9 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +17.1
     - +78.5
     - +95.0
     - +21.3
     - +15.7
     - +9.4
   * - ``shift``
     - +355.7
     - +446.2
     - +495.5
     - +21.3
     - +15.7
     - +9.4

Each figure is the least slack of all paths in the timing reports of that run
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under the sign-off folder). The worst setup
path at SS runs through a carry chain of row 1's crossbar, from ``head_lane[0]`` of lane 3 to
``length_sum[12]`` of lane 2; at TT and FF it is the AHB-Lite output path from ``ahb_hresetn`` to
``ahb_hresp``. The worst hold path at FF runs between two report output register bits. The flow
read +9.11 ps of setup at SS on the same layout, 8 ps below sign-off, against 9.6 ps in release
1.4. In shift mode the worst setup path is the reset's bound from ``rst_core_n`` to
``dig1_credit``. Mutant survivors are 13, 14, 18 and 24 of the full draw and 94 and
108 in control, all within the limits; no new test was written for them in this release.

Own checks of commit 6af2aa9
----------------------------

The own checks ran beside sign-off on the same final layout and all passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-gating``
     - 99.22% of the flops behind a gate, pass
   * - ``check-vt``
     - 12.18% SLVT (16,809 of 137,971 standard cells), pass
   * - ``check-sram-layout``
     - every enabled cycle and every bank memory clock pulse has a request, pass
   * - ``check-power``
     - idle 3.1% (2.216 mW), one pipe 37.4% (26.400 of 70.680 mW), pass
   * - ``check-ir``
     - 2.40% on VDD (16.78 mV at row 1 bank 2's read gate, 246.2 x 151.2 um), 1.87% on VSS at
       1.25 times full load, against 3%, pass
   * - ``check-reset``
     - no unknown credit, ``rpt_valid``, ``ahb_hreadyout`` or ``ahb_hresp`` on the RTL and the
       netlist, pass
   * - ``check-scan``
     - 16 chains, 2 lockup latches at the 2 domain crossings, shift passes
   * - ``check-lanes``
     - every lane gate shut after its quiet spell and open at each capture, pass

The own drop check, with the memories at 1.6 and 2.0 mW and the cells at 1.25 times full load,
puts its worst VDD point in the same north bank channels as sign-off.

Shift constraints, supply drop and the reset's removal
--------------------------------------------------------

Three changes followed the run of commit 6af2aa9.

The shift constraints now give ``rst_core_n`` the 30% input budget of every other test input and
keep its hold and removal checks, in place of the 7 ns ``set_max_delay`` to the outputs. The
integration guide already asks the tester to move the reset away from the rising edge of
``clk_core`` in test mode. ``signoff run --only sdc,constrained,exceptions,slack`` on the layout of
commit 6af2aa9 with these constraints passed all four checks: ``sdc`` 23 of 23, ``constrained`` 19
of 19, ``exceptions`` 3 of 3 and ``slack`` 45 of 45.

After the memory clocks are hung, the two clock gates of each bank memory and their buffer are
now spread down the channel, two VDD rail pitches apart, from the highest gate down. At row 1's
east bank pair the three cells then stand at 150.9, 150.1 and 149.3 um, on three rails.
``signoff run --only power,ir`` on that layout read 2.2113% on VDD (15.5 mV at a hold buffer at
280.9 x 150.1 um, in the same channel) and 1.9163% on VSS. Both pending rows were then removed.

CI of commit f100771 failed in the flow check, at -2900 ps of setup on the reset's paths. The flow
check reads both constraint files in one session to find names that match nothing, and the shift
file's new input delay on ``rst_core_n`` stayed in place under the functional file's 678 ps bound.
The check now removes every port delay before it reads each file, and reads +2.20 ps of setup at
slow, +47.01 at typical and +70.71 at fast on that layout. CI of commit 9900c8a passed in 19
minutes.

A clean checkout of commit f100771 ran ``make signoff`` in 2 hours and 3 minutes, with five
sign-off checks at a time. 28 checks passed, ``faults`` among them (7 of 7), and the own checks
passed. ``slack`` failed on 3 of 45 items:

.. code-block:: text

   FAIL  slack        42 of 45 items passed
     fail removal/shift/SS: -0.010491 ns (at least 0), rst_core_n to reset_sync.stages[1]$_DFF_PN0_/RESETN
     fail removal/shift/TT: -0.009922 ns (at least 0), ...
     fail removal/shift/FF: -0.004626 ns (at least 0), ...

The synchronizer's flops take a late leaf of the tree (412 ps at SS against a mean of 355 ps),
and the reset reaches them through two buffers. The functional constraints give the reset no
removal check, so the flow's hold repair cannot see the miss. Commit a76dca7 has the routed repair
drive the three clear pins from two BUFx2 of their own. ``signoff run --only slack`` on that layout
passed 45 of 45 items, with removal in shift mode at +66.1 ps at SS, +42.4 at TT and +33.1 at FF
and the reset's functional bound at +511 ps or more. Setup and hold were as in the run of commit
f100771:

.. list-table:: Slack at each mode and corner, commit a76dca7 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +10.3
     - +77.1
     - +93.9
     - +21.2
     - +14.4
     - +9.3
   * - ``shift``
     - +3620.4
     - +3707.9
     - +3753.4
     - +21.2
     - +14.4
     - +9.3

Each figure is the least of the setup and output setup items, or of the hold and output hold
items, of that run. The worst setup path at SS runs from the collector's value buffer of lane 3 to
the table's first stage; the flow read +2.20 ps on the same layout, 8 ps below sign-off.

The own checks of the run of commit f100771 read 99.22% of the flops behind a gate, 12.25% SLVT
(17,035 of 139,032 standard cells), idle at 3.1% and one pipe at 37.3% of the full load's 70.797
mW of standard-cell power, 1.90% of drop on VDD and 1.48% on VSS at 1.25 times full load, no
unknown output after reset on the RTL and the netlist, 16 chains that shift, and every lane gate
shut after its quiet spell; each passed.

``signoff run signoff/hhd.toml --record -j 8`` then ran on the build of commit 9308f5b in the
working checkout, its stages redone from that commit's files, in 1 hour and 56 minutes:

.. code-block:: text

   SIGNOFF PASS hhd: 30 passed; not applicable: frozen, antenna, levels, record

Its figures are in ``runs/signoff.csv``: setup +10.3 ps and hold +9.3 ps, 145.73 mW, 2.21% of drop
on VDD, mutants 26 of 30 and 18 of 20 in control (survivors 13, 14, 18 and 24, and 94 and 108),
faults 7 of 7. The own checks ran on the same layout and all passed, with the figures of the run
of commit f100771 (standard-cell full load 70.798 mW). CI of commit 9308f5b passed.

Clean checkout of commit be36385
--------------------------------

Commit be36385 changes only the interface specification after commit 9308f5b, so its design,
constraints and scripts are those of the signed-off build. A clean clone of it, with an empty
home folder and an empty build folder, ran ``make signoff`` in 1 hour and 17 minutes with five
sign-off checks at a time. Synthesis to GDS took about 7 minutes on four threads.

.. code-block:: text

   SIGNOFF PASS hhd: 29 passed; not applicable: lock, frozen, antenna, levels, record
   own checks passed

``lock`` has no locked limits to compare in a clone made outside the working checkout.
``signoff run signoff/hhd.toml --only lock`` in the working checkout at the same commit passed
2 of 2 items. The figures that ``--record`` wrote are those of ``runs/signoff.csv`` to the last
digit, and the own checks read the same figures as the run of commit f100771 (99.22% of flops
behind a gate, 12.25% SLVT, idle 3.1% and one pipe 37.3% of 70.798 mW, 1.90% of drop on VDD and
1.48% on VSS).

The checks that were not run earlier in this release ran on the same build:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make check-own-bad`` (after the own checks of ``make signoff``, since the power check's
       bad input reads the activity of the last ``make check-power``)
     - each of the 12 checks and the 4 broken spare layouts gave a miss, in 11 minutes
   * - ``make equiv-admission``
     - ``Verdict: EQUIVALENT``, exit 0, in 55 s
   * - ``make equiv-admission-bad``
     - ``Verdict: NOT-EQUIVALENT``, exit 1, ``the proof found the reversed rotation``

Surviving mutants
~~~~~~~~~~~~~~~~~

The six survivors of the release draw are the changes that the record "Verification gaps"
covers under the numbers of an earlier draw. Each has a patch in ``tests/cases/``, and the
checks of that record ran again on the RTL of commit be36385. The lane gate checks ran with
``--no-assertions``, as sign-off's mutant runs do.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Check and result
   * - 13
     - reset value of the lane count of row 0, lane 2, bit 0 stuck at 1
     - ``run_lane_gates.py --patch mutant_row_lane_count_reset.patch``: both runs FAIL, ``pipe 2
       quiet for 48 cycles with a gate open: ingress 0, dispatch 0, rows 01, collector 0`` (row 0's
       gate open) at core cycle 247 (341). With the bit set in every row and lane
       (``mutant_lane_count_reset.patch``) every pipe fails with ``rows 11``.
   * - 14
     - read clock gate enable of bank 3 in row 1 stuck at 1
     - ``check_sram.py --patch mutant_one_bank_read_gate_open.patch --tests idle``: FAIL,
       ``g_row[1].sketch_row.banks[3].bank_unit.ram.macro: gated clock pulses 165 times without a
       request``, and no other bank. With the gate open in every bank
       (``mutant_bank_read_gate_open.patch``) each bank fails the same way.
   * - 18
     - wake term of ingress 2 stuck at 1
     - ``run_lane_gates.py --patch mutant_ingress_wake.patch``: both runs FAIL, ``pipe 2 quiet for
       48 cycles with a gate open: ingress 1, dispatch 1`` at core cycle 247 (341 in
       ``one_pipe``)
   * - 24
     - reset term of the collector's lane enable of pipe 3 inverted
     - ``run_lane_gates.py --patch mutant_collector_lane_reset.patch``: both runs FAIL, ``pipe 3
       quiet for 48 cycles with a gate open`` with ``collector 1`` at core cycle 247 (341)
   * - 94
     - older bypass word of a bank loaded in every cycle
     - ``prove.py bank_bypass``: PASS in 50 s, and ``bank_bypass_bad`` FAIL in 20 s, as it must
   * - 108
     - crossbar queue writes of routed lanes without the valid head
     - ``prove.py xbar_stale stale_pair``: PASS in 54 s and 41 s, and both bad twins FAIL, as they
       must

The patches of the exact forms of 13 and 14 pass the row index, and for 14 the bank index, down
as parameters, so that the change reaches one instance only. The unchanged RTL passed both lane
gate runs (0 failures, longest closing 28 cycles after the last link activity). Sign-off's bench
cannot catch the four that change power only, because it must not read the enables inside the
design.

Full ``COMMIT`` sweep on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench model of the final netlist that sign-off's ``gatesim`` built in the same run was run on
its own with ``+test=epoch +period_ns=0.678 +commit_sweep=38,21``, once with every flop starting at
one (``+verilator+rand+reset+1``) and with random starts at seeds 1, 2 and 3, four runs side by
side. Each ended with ``BENCH PASS`` and ``0 errors`` after 113,503 core cycles, in 140 to 143 s.
At every offset from 38 to 21 cycles before the epoch event the bench found that the epoch took
the seeds and the length of one ``COMMIT``. In all four runs a ``COMMIT`` 28 cycles or more ahead
reached the next epoch, and one 27 cycles or less ahead the epoch after it::

   core cycle 72727: the epoch from epoch event 12 uses the COMMIT 28 cycles before epoch event 12
   core cycle 77874: the epoch from epoch event 13 uses the COMMIT 28 cycles before epoch event 12
   core cycle 82933: the epoch from epoch event 14 uses the COMMIT 27 cycles before epoch event 13

Not run
-------

* Sign-off's DRC on the 142 windows that none of its seven draws reached (run record "DRC draws
  on release 1.5").
* Layouts at ``ROWS`` 3 and 4.
