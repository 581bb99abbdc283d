ECO 1 function
==============

ECO 1 changes the register block of release 1.4 in two places. ``ID`` reads 0x48484402, and the
words 0x034 to 0x03C after ``BIST_FAIL`` read 0 and ignore writes with OKAY, where release 1.4
answers ERROR. The interface specification gives the rules (Registers, ECO 1). Release 1.4's
sources stay as they are. The RTL change and the testbench change are patches that
``make -f eco/eco1.mk eco1-src`` applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in
``build/eco1/src``, and the ECO's sign-off configuration ``signoff/hhd_eco1.toml`` reads that
copy. The ECO's figures come from the sources of commit 701acd5 with the two patches applied.

Change
------

The RTL patch touches only the address decode and the identifier of ``hhd_regs``. A new decode
term marks words 13 to 15 as mapped and writable. No register loads on them, so a write
completes with OKAY and changes nothing, and a read takes the default read data of 0. The size,
alignment and read-only checks are unchanged, so they still give ERROR inside the hole. The
identifier changes in bits 0 and 1 of the read data. No flop, reset or clock gate changes. The
reference model holds the register values but not the map, its addresses or its responses, so it
needs no patch.

The testbench patch moves the identifier to 0x48484402 and adds these checks to the ``ahb`` run:

* each of 0x034, 0x038 and 0x03C reads 0 with OKAY, takes a write of ones and a write of zeros with
  OKAY, and still reads 0, and ``STATUS`` shows no commit, readout or BIST after the write of ones,
* ``CONTROL``, ``FLOOR``, ``EPOCH_LENGTH``, ``READOUT_SELECT`` and the 16 seed words then read what
  they held,
* a byte read, a halfword write and a doubleword write in the hole, a read of 0x03D and a write to
  0x036 get ERROR,
* 0x080, 0x084, 0x0BC, 0x0C0, 0x100, 0x400, 0x800 and 0xFFC get ERROR for reads and writes, as
  before,
* a burst of 32 reads from 0x000 to 0x07C completes with no ERROR, ``ID`` reading 0x48484402 and
  the hole 0.

The register unit testbench gets the same identifier and hole checks.

Results
-------

Sign-off on the patched copy (``signoff run signoff/hhd_eco1.toml --only lock,design,bench``)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 26 s
   figures: bench_digests_per_cycle=3.944 bench_one_pipe_digests_per_cycle=1 bench_latency_cycles=14

The ``ahb`` run grew from 1,738 to 2,389 core cycles::

   core cycle 929: reserved words 0x034 to 0x03C
   core cycle 2136: dump of 0x000 to 0x07C
   core cycle 2363: dump of 32 words, 0 ERROR responses
   test ahb finished at core cycle 2389: 0 digests, 1 report events, 0 errors

The ``ahb`` run was repeated in the simulator with each testbench on each RTL. The new checks
fail on release 1.4's RTL. The scoreboard stops at 25 errors, so that run was repeated once with
the limit raised in a scratch copy, which gave 30 errors, among them the three reserved words of
the dump and its ``ID``.

.. list-table:: The ``ahb`` run in the simulator
   :header-rows: 1

   * - Testbench
     - RTL
     - Result
     - First errors
   * - Release 1.4
     - Release 1.4
     - BENCH PASS
     -
   * - ECO 1
     - Release 1.4
     - BENCH FAIL, 25 errors and the stop
     - ``ID reads 48484401, expected 48484402``, ``AHB read of 034 gave an ERROR response``
   * - ECO 1
     - ECO 1
     - BENCH PASS
     -
   * - Release 1.4
     - ECO 1
     - BENCH FAIL, 9 errors
     - ``ID reads 48484402, expected 48484401``, ``unmapped read: read of 034 with size 2 was not
       refused``

The register unit testbench passes on its own RTL in both releases, and fails with the other
release's RTL (51 errors with the ECO 1 testbench on release 1.4, 35 the other way round).

Faults put by hand into a scratch copy of the ECO 1 RTL each fail the ``ahb`` run:

.. list-table:: Faults in the ECO 1 decode
   :header-rows: 1

   * - Fault
     - Errors
     - First error
   * - The hole decode covers every word from 13 up
     - 16
     - ``unmapped read: read of 080 with size 2 was not refused``
   * - Size and alignment not checked in the hole
     - 5
     - ``byte read of a reserved word: read of 034 with size 0 was not refused``
   * - A write to 0x03C also loads ``READOUT_SELECT``
     - 1
     - ``READOUT_SELECT after writes to reserved words reads 00000000, expected 00000215``
   * - The term ``word[1:0] != 0`` of the hole decode stuck at 1
     - 1
     - ``write to a read-only register: write of 030 with size 2 was not refused``
   * - The term ``word[9:2] == 3`` of the hole decode stuck at 1
     - 12
     - ``write to a read-only register: write of 008 with size 2 was not refused``

Coverage and mutants (``--only coverage,mutants``), beside a run of release 1.4's configuration
and sources with the same options:

.. list-table:: Coverage and mutants
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO 1
   * - Lines
     - 99.861% (1,441 of 1,443)
     - 99.861% (1,441 of 1,443)
   * - Branches
     - 99.838% (616 of 617)
     - 99.838% (616 of 617)
   * - Mutants caught
     - 26 of 30
     - 26 of 30
   * - Control mutants caught
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 13, 14, 17, 24, control 93 and 107
     - the same

The draw and its verdicts are identical in both runs. No mutant of the draw falls in the new
decode term, which is why the faults above were put in by hand.

Not checked
-----------

* Gate-level simulation, equivalence and every layout check. They wait for the metal change,
  and the ``[frozen]`` table and the ECO goals of ``signoff/hhd_eco1.toml`` are still empty.
* The lock's limits item. Sign-off judges it only for a configuration named after a locked limits
  file, so ``hhd_eco1`` gets the files item alone, although it includes the same limits.
* The register unit testbench runs in no make target and no sign-off check.
