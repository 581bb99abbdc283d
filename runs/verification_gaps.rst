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
