Verification gaps: saturation, surviving mutants and the four-state reset
=========================================================================

The bench never drove a counter past 2\ :sup:`30`, so nothing checked the saturation of counters
and estimates, and a lost bit 30 of a stored result survived the mutant draw. Five other
mutants survived, and the four-state reset simulation listed assertion failures before the
reset had reached the units. This record gives the new checks, the mutant draw before and after
them, and what the reset simulation shows.

Saturation
----------

The sign-off bench allows twelve runs, and all twelve were in use, so the saturation test is
appended to the ``collide`` run with ``+saturate`` (``+test=saturate`` runs it alone). After the
collide test it resets the core and programs it while the reset is held: one seed for both rows,
floor 8 and ``EPOCH_LENGTH`` 38,000. Its checks are these.

* A set is filled with four small estimates. One key is then sent on all four pipes at 16,383
  bytes whenever a credit is usable, with the floor at 2\ :sup:`23` - 1 so that nothing is a
  candidate, until its counters hold 1,342,193,658 bytes (bit 30 set, bit 29 clear).
* With the floor at 0, the key is probed twelve times. Each probe is followed in the same banks
  by a cold key, whose result has bit 30 clear, and by three lone cold digests, so the probe's
  result is stored once in every queue position of both banks. The first probe evicts the
  smallest way (estimate 20) and is admitted at 8,388,607, and the way is read back after every
  probe.
* The flood continues to 2,164,276,215 bytes, past 2\ :sup:`31` - 1. A probe then updates the way
  without an event, and the readout still shows 8,388,607, which a wrapped counter would not.
* Three keys that share the hot key's counters in both rows and its set (the bench makes them
  by flipping bits of the substituted key that cancel in both folds) arrive in one slot, merge
  on the saturated counters, and evict the three small ways. With all four ways at the largest
  estimate, a fourth such key and a fresh key change nothing and send no event.
* After the epoch change the saturated halves read as empty: the hot key counts from zero and
  takes its old way (rule 2), and a twin takes the lowest empty way.
* ``DROP_COUNT`` does not grow, and every event matches the model.

The flood is counted in bulk: the scoreboard enters each pipe's total as one digest record,
because one record for each of the 132,105 digests would make its counter sums quadratic.

The hot key sits in bank 0 of row 0 and bank 1 of row 1. Only these two banks see bits 29 and 30
of a result, because every further bank costs about 16,400 cycles at four digests a cycle.

A copy of the RTL with two faults, switched by plusargs, showed that the test fails on each:

.. code-block:: text

   no clamp on the counter sum:
   ERROR at core cycle 35982: set 63 way 0 reads 0401ef77bf20d7a3..., expected 7fffff77bf20d7a3...
   bit 30 of the result in queue position 0 loaded in every cycle but its own, in every bank:
   ERROR at core cycle 22758: set 63 way 0 reads 4000ff77bf20d7a3..., expected 7fffff77bf20d7a3...

BIST with a full admission queue
--------------------------------

The ``mbist`` run now also starts BIST four times while every pipe sends a candidate in every
cycle and the table takes one admission every two cycles. The starts fall at unrelated phases of
that step, and each has about an even chance of meeting an admission in the first drain cycle,
so the four miss it together about one time in sixteen. The drop count must stay
within the candidates' bounds, and the table must take nothing while the queue is discarded.

Mutant draw
-----------

Both draws are ``signoff run signoff/hhd.toml --only mutants -j 2``, before at commit 6be35c5
(1,295 s) and after at commit 2fd8def (1,533 s).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - All
     - 27 of 30 (survivors 15, 29, 30)
     - 28 of 30 (survivors 15, 30)
   * - In control
     - 17 of 20 (survivors 93, 94, 110)
     - 18 of 20 (survivors 94, 110)

.. list-table:: Survivors and their tests
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Outcome
   * - 93
     - bank result bit 30 (``entry_field`` bit 24) of queue position 0, row 1 bank 1, loaded in
       every cycle but the result's own
     - Caught by ``collide,saturate``: set 46 way 0 reads estimate 0x4000ff, expected 0x7fffff.
   * - 29
     - the collector's admission valid ignores ``bist_drain``
     - Caught by ``mbist``: ``DROP_COUNT`` grew by 474, the candidates allow 384 to 442. The table
       took an admission in the drain cycle and the queue count wrapped.
   * - 94
     - the bank's older bypass copy loaded in every cycle
     - Proved equivalent on the bank unit (see below). The copy is read only when the operation
       two ahead wrote the same word, and then both versions loaded it in the same cycle.
   * - 110
     - the crossbar's queue writes in a cycle without a valid head
     - Equivalent by a proved lemma and the commit's structure, not by a full proof (see
       below). The stale writes land only in free entries, and a commit writes the counter field
       and marker of every entry it adds, so no stale value is ever issued.
   * - 15
     - the lane wake of ingress 2 always high
     - Power only: it keeps the ingress and lane gates of pipe 2 open. No port shows it, and the
       sign-off simulation runs without assertions. The front unit testbench
       (``tb/unit/hhd_front_tb.sv``), which checks that both gates are closed after every drain,
       fails on a copy of the RTL with this change ("pipe 2 clock gates still open when idle" at
       cycles 2,293, 17,323 and 30,208) and passes without it. Sign-off's draw runs only the top
       bench.
   * - 30
     - the table's idle flag ignores its write stage
     - It ends the BIST drain one cycle earlier when the table's write stage is the last work
       in the pipeline. The write stage always follows the read stage, which clears the drain
       count, so the drain still waits for seven idle cycles after the last write. The length of
       a BIST run is not specified, so no port-level check can ask for the one cycle.

Unit proofs
-----------

``tb/formal/prove.py`` builds a miter of ``hhd_bank`` and a changed copy, with the bank macro as
a free read port shared by both copies whose pins are compared only where the memory acts on
them, and runs the property-directed prover of ``sby`` from a start of zeros. The bank is one
machine on its gated clock, so the proofs clock it in every cycle. One more check proves a
property of a single bank. Each has a bad twin with a real fault, which must fail.

For mutant 110 the gate copy is the bank with every queue write removed from the cycles that
do not commit. The mutant changes the crossbar's writes only in cycles without a valid head, and
a slot commits only with a valid head, so the bank's outputs under the mutant equal those of the
design whenever both equal the masked copy's. This proof runs in an environment that follows
the crossbar and the return: no commit or release during reset, releases only of finished
results, at most four entries a commit within the free room, in consecutive columns from the
tail. The window to the return is compared only in the columns that hold a finished result.

.. list-table:: ``python3 tb/formal/prove.py``
   :header-rows: 1

   * - Proof
     - What is checked
     - Result
   * - ``bank_bypass``
     - the bank against its copy with the older bypass word loaded in every cycle (mutant 94)
     - PASS in 164 s
   * - ``bank_bypass_bad``
     - the same, with the older word never loaded
     - FAIL at step 5 in 52 s, as it must
   * - ``stale_write``
     - the bank against its copy with queue writes only in the cycles that commit (mutant 110)
     - no answer within 1,500 s
   * - ``stale_write_bad``
     - the same, with queue writes only in the cycles that do not commit
     - FAIL at step 1 in 13 s, as it must
   * - ``stale_write_ring``
     - one bank: no queue write outside a commit lands in the used part of the ring
     - PASS in 61 s
   * - ``stale_write_ring_bad``
     - the same, with queue writes that ignore the free room
     - FAIL at step 2 in 56 s, as it must

The ``stale_write`` proof found no invariant in its time, and a bounded check (``--depth 24``)
had covered only 5 cycles after 53 s, with each further cycle about ten times slower than the
last. The free 64-bit read data and the 12 result fields make each step hard for the solver.
The lemma ``stale_write_ring`` takes the smaller step instead. On one bank, with the same
assumptions on releases and commits, a queue write in a cycle without a commit never lands in
the entries between the head and the tail. A stale write changes only the counter field and the
marker of its entry, and every commit writes both for each entry it adds, in the consecutive
columns from the tail. Mutant 110 is therefore equivalent, but the last step is an argument over
the crossbar's code, not part of the proof.

A first version of the script left the miter out of the top level, so the prover checked a
copy with no assertion and passed both bypass proofs in 2 s. The failing twin showed it.

Four-state reset
----------------

The reset simulation (``tools/check_reset.py``) does finish the initialization. On the RTL, the
synthesized netlist and the routed netlist of the reference build, a copy of its bench that
counts the outputs saw the epoch event with count 0 at 119.7 ns and eight credits on every pipe
from the next cycle, 160 core cycles after the release. The check itself only asks that the
credits and ``rpt_valid`` are known, and they are 0 (known) whether or not the initialization
ends, so it would pass a block that never initializes. It should also require the eight credits
and the epoch event.

Its 16 notes were RTL assertions at the first core edge (0.339 ns), where ``rst`` of each unit is
still unknown and ``disable iff`` takes the unknown as false: ``release_held`` in each of the 12
banks and ``credit_limit`` in each of the 4 ingress units. Commit 77d32af disables the bank's
assertions while ``rst`` is not 0, which leaves the 4 ingress notes. The same change in
``hhd_ingress.sv`` (three assertions) removes them, as a copy of the RTL showed. In two-state
runs the assertions can also fire before the reset arrives, because ``disable iff`` on ``rst``
cannot tell a random 0 from a reset that has ended. From a random start
(``+verilator+rand+reset+2``) on the RTL, ``buffer_room`` of an ingress unit fails at the first
edge for that reason.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``collide`` (now ``collide,saturate``), sign-off bench
     - 0.38 s, 1 us simulated
     - 2.72 s, 28 us (40,673 core cycles)
   * - ``mbist``, sign-off bench
     - 1.0 s, 15 us
     - 1.74 s, 19 us
   * - all twelve runs, sign-off bench
     - 4.8 s
     - 8.2 s
   * - ``collide``, synthesized netlist, random start
     - 3.1 s
     - 69.7 s
   * - ``mbist``, synthesized netlist, random start
     - 9.9 s
     - 48.7 s

The bench times are from ``--only bench`` (before) and from the run that gave the draw after,
on a loaded machine. The netlist times come from a bench built as sign-off's gate-level
simulation builds it (the synthesized netlist of the reference build, seed 1, a random start),
against the same runs in an earlier gate-level simulation. Sign-off runs every run from four
starts on two netlists, so the two longer runs add about 14 minutes to it. Both passed on the
netlist. Coverage in the draw after: 99.86% of lines (1,391 of 1,393) and 99.83% of branches.

Not run: sign-off's gate-level simulation of all runs, and the full sign-off.

Surviving mutants of the release draw
-------------------------------------

The release draw left five survivors. Three keep a lane clock gate open and change power only.
The other two change no result at any port, which the unit proofs below show. The draw has not
been run again by sign-off since these checks were added.

.. list-table:: Survivors of the release draw
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Test and outcome
   * - 13
     - the reset value of each row's lane count has bit 0 stuck at 1, so the count never returns
       to zero and every row lane gate stays open
     - Lane gate checks, ``idle,lanes`` and ``one_pipe``: every pipe is quiet for 48 cycles with
       both row lane gates open, from core cycle 246 and 340.
   * - 16
     - the wake term of ingress 2 is stuck at 1, so the ingress gate and the dispatch lane gate
       of pipe 2 stay open
     - Lane gate checks, both runs: pipe 2 quiet with its ingress and dispatch gates open.
   * - 22
     - the reset term of the collector's lane enable of pipe 3 is inverted, so that gate stays
       open after reset
     - Lane gate checks, both runs: pipe 3 quiet with its collector lane gate open.
   * - 93
     - the bank's older bypass word loads in every cycle
     - Proved equivalent on the bank (``bank_bypass``). It is the mutant 94 of the earlier draw.
   * - 108
     - the crossbar's queue writes of routed lanes ignore the valid head
     - Proved equivalent on the crossbar and a pair of banks (``xbar_stale``, ``stale_pair``). It
       is the mutant 110 of the earlier draw, whose proof had ended without an answer.

Lane gate checks
~~~~~~~~~~~~~~~~

The checks follow the rule in the plan's section on lane gates. A pipe counts as quiet once all
of its credits are back and its link has carried neither a digest nor a credit for 48 core
cycles with the core out of reset. Every gate of a quiet pipe must then have its enable low: the
ingress unit gate, the dispatch lane gate, the lane gate in each row and the collector's lane
gate. In the other direction, at every edge where the dispatch register, a row input or the key
buffer captures a digest of a pipe, that pipe's lane gate and its parent gate must be open. On
the RTL the last gate of a pipe closed at most 28 cycles after it became quiet (a slot of pipe 3
behind a stalled row), so 48 cycles leave a margin of 20.

The checks read the enables inside ``dut``, which neither a netlist nor sign-off's flattened
mutant copy has, and sign-off's bench must not reach inside ``dut``. They are therefore compiled
only when ``HHD_RTL_PROBES`` is defined. Sign-off defines only ``FUNCTIONAL`` and
``UNIT_DELAY``, and for its bench, gate-level and mutant runs alike, so every sign-off run of
``idle,lanes`` and ``one_pipe`` prints ``lane gate checks skipped: built without
HHD_RTL_PROBES``. Sign-off's draw therefore still cannot catch 13, 16 and 22. The checks run with

.. code-block:: text

   python3 tb/run_lane_gates.py                       # the RTL, both runs must pass
   python3 tb/run_lane_gates.py --no-assertions --patch tests/cases/mutant_ingress_wake.patch

which builds the bench with the probes and judges each run by its last line and by its summary,
for example::

   lane gate checks: 39590 quiet pipe-cycles judged shut, 3138 captures judged open (34 first
   after a quiet spell), longest closing 28 cycles after the last link activity, 0 failures

``--no-assertions`` leaves out the RTL's own assertions, as sign-off's mutant runs do. With
them, the row's ``lane_gate_open`` assertion also stops mutant 13 at 129 ns.

.. list-table:: ``tb/run_lane_gates.py``, runs ``idle,lanes`` and ``one_pipe``
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - unchanged
     - both PASS, 0 failures, 34 and 2 first captures after a quiet spell. The other ten runs
       pass with the probes too.
   * - mutant 13
     - both FAIL: ``pipe 0 quiet for 48 cycles with a gate open: ingress 0, dispatch 0, rows 11,
       collector 0`` at core cycle 246, the same for every pipe
   * - mutant 16
     - both FAIL: ``pipe 2 quiet for 48 cycles with a gate open: ingress 1, dispatch 1, rows 00,
       collector 0`` at core cycle 246 (340 in ``one_pipe``)
   * - mutant 22
     - both FAIL: ``pipe 3 quiet for 48 cycles with a gate open: ingress 0, dispatch 0, rows 00,
       collector 1`` at core cycle 246 (340)
   * - row lane gates without the dispatcher's wake (``lane_gate_late.patch``)
     - both FAIL: ``row 0: lane gate of pipe 0 (0) or row gate (1) shut at a capture`` at core
       cycle 4654 (320), ahead of the scoreboard's first error

Each changed copy is in ``tests/cases/`` as a patch of ``rtl/``. A build of the bench with the
probes takes about 5.5 minutes at one thread, and both runs together under a second.

Sign-off's design and bench checks pass with the new bench (``signoff run signoff/hhd.toml
--only design,bench -j 3``, 81 s in all, 78 s for the bench), with 3.944 digests a cycle at full
load as before. Its ``idle,lanes`` and ``one_pipe`` logs carry the line that the lane gate checks
were skipped.

Proofs of the other two
~~~~~~~~~~~~~~~~~~~~~~~

A copy of the RTL with either change passes all twelve runs of the bench, built with the probes
and the RTL's assertions (``tb/run_lane_gates.py --patch`` with every run of ``design.json``),
so no run shows them. Mutant 93 is the change that ``bank_bypass`` proves equivalent, and that
proof still passes on the RTL of the release. Mutant 108 sets a crossbar queue write in a cycle
without a valid head. Such a cycle never commits, because a commit needs the valid head. Two
proofs by induction now close the argument that was left open above.

* ``xbar_stale`` holds the crossbar against its changed copy. Every output is equal, and the
  queue writes are equal in every cycle that commits. The change is in logic before the outputs,
  so the lane clocks are tied to the core clock.
* ``stale_pair`` holds two banks against each other whose queue writes are free and
  independent in every cycle without a commit. Their inputs follow the crossbar and the return as
  in ``bank_env``, and their outputs must agree, the window only in the columns that hold a
  finished result. The invariants state that all registers are equal except the counter field
  and marker of an entry outside the used part of the ring, and the half of a sweep step.

Both proofs list the registers of their unit from synthesis, so a register added later is held
equal without an edit. Each has a bad twin, run bounded from reset without the invariants.

.. list-table:: ``python3 tb/formal/prove.py bank_bypass bank_bypass_bad xbar_stale xbar_stale_bad stale_pair stale_pair_bad``
   :header-rows: 1
   :widths: 22 50 28

   * - Proof
     - What is checked
     - Result
   * - ``bank_bypass``
     - the bank against its copy with the older bypass word loaded in every cycle (mutant 93)
     - PASS in 84 s
   * - ``bank_bypass_bad``
     - the same, with the older word never loaded
     - FAIL at step 7 in 31 s, as it must
   * - ``xbar_stale``
     - the crossbar against its copy with queue writes also without a valid head (mutant 108)
     - PASS in 89 s, 61 register and memory invariants
   * - ``xbar_stale_bad``
     - the same, with queue writes only while the return is not ready
     - FAIL at step 1 in 4 s, as it must
   * - ``stale_pair``
     - two banks whose queue writes differ in every cycle without a commit
     - PASS in 60 s, 45 register invariants
   * - ``stale_pair_bad``
     - the same, with queue writes that ignore the free room
     - FAIL at step 4 in 3 s, as it must (the macro read address)

What remains an argument is the step from the window to the ports. The return registers a result
for every lane of a retired slot, also from a column without a finished result when the lane
holds no digest, and the collector takes the values of valid lanes only. A valid lane always
reads its leader's entry, which is finished when the slot retires.

The draw after the bank memory gates
------------------------------------

With the bank memories' clock gates in the design (commit 1a64238), the CI run of commit
fdf184c drew a new survivor, 14: the enable of ``g_row[1].sketch_row.banks[3]``'s read clock
gate stuck at 1, which keeps that memory's read clock running and changes power only. Survivors
13, 17 and 22 (lane gates, power only) and 93 and 108 (proved equivalent above) stayed.

The SRAM enable check did not catch it: it judged a memory clock only where the clock paused at
least once, and a clock that never pauses looked like a free-running one, which the table
memories have. The check now judges every pulse of a bank memory's read and write clocks
against a request of that port, because the plan gates both (commit 2e114a7). The same change,
in every bank, is ``tests/cases/mutant_bank_read_gate_open.patch``:

.. code-block:: text

   python3 scripts/check_sram.py --patch tests/cases/mutant_bank_read_gate_open.patch --tests idle
   sram: FAIL, idle: g_row[0].sketch_row.banks[0].bank_unit.ram.macro: gated clock pulses 165 times without a request
   (exit 1)

   python3 scripts/check_sram.py                      # unchanged RTL, idle, one_pipe, full_load
   sram: PASS on the rtl

``make check-own-bad`` runs it. The check reads the memory's clock pin inside the design, so
sign-off's draw, which runs only the bench, still counts 14 as a survivor. Before this change
the patches ``sram_read_clock_on_write`` and ``sram_gated_clocks`` no longer applied to the RTL,
whose bank wrapper they edited before it had gates; both were written again for the gated
wrapper, and the first still fails the check as a sign-off fault, the second still passes.
