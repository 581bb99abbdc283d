Shift-mode constraints
======================

The shift constraints gave the two clock ports separate 10 ns clocks, bounded every path
between them by a functional core period (``set_max_delay 678``) and removed their hold checks
(``set_false_path -hold``). Their reasons said that a chain crosses between the clocks only
through a lockup latch, but nothing checked that, and with both directions excepted a chain
crossing without its latch would have passed every timing check.

Change
------

While shifting, the tester drives both clock ports from one 100 MHz tester clock, in phase
and at 50% duty cycle (the plan's Clocks and Scan sections). ``constraints/hhd_shift.sdc``
now creates both clocks with the same 10 ns waveform and sets no exception between them, so
the two chain crossings are timed like any path, through their lockup latches. Each latch
(``DLLx1``) is clocked by the launching domain's clock and is open while that clock is low,
so the capturing flop sees a new bit half a shift period after the launching edge.

Timed so, the functional crossings from the fabric into the core miss hold, because the
fabric tree reaches its registers earlier than the core tree. They end on the D pins of the
core's hold registers and request synchronizers, which capture nothing while ``scan_en`` holds
every scan flop on its scan input. One exception removes the hold check of those paths alone,
by their end pins. The functional crossings from the core into the fabric meet hold, and keep
it.

``scripts/check_scan.py`` now traces each chain element's clock back to its clock port on the
layout netlist, and fails a chain that changes clock without a lockup latch between the two
flops, or whose latch is not clocked by the launching flop's clock. Run with the deliberate
fault ``tests/cases/scan_no_lockup.txt``, which takes ``scan_lockup_0`` out of its chain, it
fails as it should:

.. code-block:: text

   scan: 2 chain crossings between clock domains, 1 lockup latches on the chains
   scan: FAIL, chain 7: g_row[1].sketch_row.xbar.length_lane_valid[3]$_SDFF_PP0_ (clk_core)
         drives regs.commit_seed[193]$_DFFE_PP_ (clk_fabric) with no lockup latch

On the layout it passes:

.. code-block:: text

   scan: chain lengths 2005 to 2006 flops, 2 lockup latches
   scan: 2 chain crossings between clock domains, 2 lockup latches on the chains
   scan: PASS

The stitcher keeps the 1,112 fabric flops together in chain 7, between ``scan_lockup_0``
(element 893) and ``scan_lockup_1`` (element 2006), with core flops at both ends. Both
crossings of this layout have their latch, so the old exceptions hid no missing latch here,
but before this change no check would have caught a missing one.

Crossings in shift mode
-----------------------

Layout of commit ece07b7 (``make THREADS=4 final``), extracted and read back at each corner,
committed shift constraints. Slack in ps, worst of each group.

.. list-table::
   :header-rows: 1

   * - Paths
     - Count
     - Setup SS
     - Hold SS / TT / FF
   * - ``scan_lockup_0`` to ``regs.commit_seed[193]`` (SI), core to fabric
     - 1
     - +4570
     - +5226 / +5167 / +5130
   * - ``scan_lockup_1`` to ``g_row[1].sketch_row.xbar.length_lane_valid[2]`` (SI), fabric to core
     - 1
     - +4773
     - +5034 / +5024 / +5014
   * - Core to fabric, functional (D pins)
     - 228
     - +9680
     - +77.9 / +50.3 / +30.5
   * - Fabric to core, functional (D pins), hold excepted
     - 275
     - +9849
     - -79.5 / -59.1 / -51.0 without the exception

Exceptions and the paths they match
-----------------------------------

Each exception was listed with the paths it matches on the same layout, grouped by start and
end register (``[*]`` for a bus). The hold exceptions match the same paths as the bounds
beside them.

.. list-table:: ``hhd_func.sdc``
   :header-rows: 1

   * - Exception
     - Paths matched
   * - ``set_max_delay 678`` and ``set_false_path -hold`` from ``rst_core_n``
     - 5: the clear pins of ``reset_sync.stages[0..2]``, ``rst_core_stage/D``, and input A2 of
       the reset mux ``_2861_`` (OA222), where the path ends because ``test_mode`` at 0 sets
       the other input of that term to 1
   * - ``set_max_delay 678`` and ``set_false_path -hold``, ``clk_core`` to ``clk_fabric``
     - 229: ``table_read_data`` to ``readout_data`` (128), ``count_drops`` to ``drops_value``
       (32), ``count_epochs`` to ``epochs_value`` (32), ``bist_fail`` into its synchronizer
       (26), ten one-bit acknowledge and status signals into their synchronizers, and the
       chain crossing ``scan_lockup_0`` to ``regs.commit_seed[193]/SI``
   * - ``set_max_delay 678`` and ``set_false_path -hold``, ``clk_fabric`` to ``clk_core``
     - 276: ``commit_seed`` to ``cfg_seed`` (208), ``commit_epoch_len`` to ``cfg_epoch_len``
       (32), ``commit_floor`` to ``cfg_floor`` (23), ``table_read_set`` and ``table_read_way``
       to ``readout_set`` and ``readout_way`` (8), four requests into their synchronizers, and
       the chain crossing ``scan_lockup_1`` to ``length_lane_valid[2]/SI``

.. list-table:: ``hhd_shift.sdc``
   :header-rows: 1

   * - Exception
     - Paths matched
   * - ``set_max_delay 678`` and ``set_false_path -hold`` from ``rst_core_n``
     - 4: the clear pins of ``reset_sync.stages[0..2]`` and ``rst_core_stage/D`` through the
       reset mux, which ``test_mode`` at 1 opens to the port
   * - ``set_false_path -hold`` from ``clk_fabric`` to the D pins of ``core_config.cfg_*``,
       ``core_config.readout_*`` and ``core_config.sync_*.first_stage*``
     - 275: the functional fabric to core crossings above, without the chain crossing

The functional reasons said that every crossing passes a synchronizer or a hold register,
which was not true of the two chain crossings that the clock-to-clock exceptions also match.
They now say that those carry nothing while ``scan_en`` is low. The reset reasons now name
what the bound covers (the synchronizer's clear pins and, through that clear, the first stage
of the reset tree).

Sign-off
--------

``signoff run signoff/hhd.toml --only slack,electrical,sdc,constrained,crossings,exceptions -j 2``
on the same layout:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 546 s
         note: mode shift only shifts scan chains, and was not searched
   PASS  electrical   13 of 13 items passed, 3138 s
   PASS  slack        42 of 42 items passed, 3145 s

.. list-table:: Worst slack of sign-off's slack check (ps)
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - ``func``
     - +7.5 / +90.3 / +133.7
     - +24.5 / +14.9 / +9.2
   * - ``shift``
     - +547.5 / +586.8 / +607.1
     - +24.5 / +14.9 / +9.2

Shift setup is bound by the 678 ps on ``rst_core_n``, and shift hold by the same paths inside
the core clock as in ``func``, so the two timed chain crossings are far from binding.

The sdc, constrained and exceptions checks of the same run did not end: their session for
``func`` at SS was still running after 55 minutes, on a loaded machine, and the run was stopped.
Whether sign-off's constrained check takes the two clocks of shift mode as timed together, with
no bound of their own between them, is therefore not yet known. The flow check read both SDCs
and found every object they name, and no endpoint without a check in ``func``.

Not checked: a capture cycle. Neither mode times the functional crossings with both clocks
pulsed from the tester and ``scan_en`` low, and there the fabric to core paths above would miss
hold by the same amounts. A pattern that captures in both domains at once must mask those
registers.
