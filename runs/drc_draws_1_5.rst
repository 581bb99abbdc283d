DRC draws on release 1.5
========================

Sign-off's DRC runs its deck on 100 of the die's 496 windows. On the layout of release 1.5 the
default draw ran inside ``make signoff`` on a clean checkout of commit be36385, and six more
draws ran on the same build after it, three at a time, each with its own ``--out``::

   signoff run signoff/hhd.toml --only drc --seed N -j 4 --out build/signoff/hhd-drc-seedN

Every draw passed. Seeds 1 to 3 took 18 to 19 minutes and seeds 4 to 6 16 to 17 minutes. No draw
has a marker under a judged rule. Every marker lies in a rule that stock blocks break too, which
the deck counts and does not judge.

Windows
-------

``$PYTHON_EXE scripts/drc_windows.py`` over the seven folders reads each draw's window clips and
``violations.txt``:

.. code-block:: text

   drc windows: 354 different windows in 7 draws

142 windows of the 496 were reached by no draw.

Markers
-------

.. list-table:: Markers by rule, none judged
   :header-rows: 1

   * - Rule
     - default
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - seed 5
     - seed 6
   * - ``GATE.ACTIVE.S.4``
     - 2
     - 2
     - 2
     - 2
     - 2
     - 0
     - 0
   * - ``GATE.S.1``
     - 0
     - 0
     - 11
     - 22
     - 22
     - 11
     - 0
   * - ``LIG.LISD.S.7``
     - 96
     - 68
     - 72
     - 44
     - 116
     - 96
     - 96
   * - ``LIG.S.4-5``
     - 7,889
     - 7,904
     - 7,329
     - 7,476
     - 7,574
     - 7,602
     - 8,111
   * - ``LIG.SDT.S.8``
     - 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``M1.S.2``
     - 7,893
     - 7,865
     - 7,321
     - 7,474
     - 7,590
     - 7,592
     - 8,099
   * - ``M4.S.3``
     - 36
     - 49
     - 27
     - 20
     - 43
     - 23
     - 33
   * - ``M4.S.4``
     - 16
     - 27
     - 15
     - 12
     - 27
     - 9
     - 11
   * - ``M4.S.5``
     - 3,687
     - 3,587
     - 3,621
     - 3,672
     - 3,974
     - 3,591
     - 3,876
   * - ``M5.S.5``
     - 897
     - 935
     - 824
     - 825
     - 933
     - 866
     - 866
   * - ``V0.S.1``
     - 455
     - 456
     - 424
     - 459
     - 454
     - 449
     - 502
   * - ``V1.S.4``
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``V2.M3.AUX.2``
     - 6,068
     - 6,262
     - 6,319
     - 6,163
     - 5,823
     - 6,060
     - 6,392
   * - ``V4.M5.AUX.2``
     - 13,401
     - 14,024
     - 13,613
     - 13,971
     - 13,335
     - 14,494
     - 13,570
   * - ``V5.M6.AUX.2``
     - 16,461
     - 16,476
     - 15,578
     - 15,738
     - 17,112
     - 16,134
     - 16,122
   * - ``V6.M7.AUX.2``
     - 43,586
     - 41,138
     - 42,519
     - 42,777
     - 43,434
     - 40,983
     - 42,709
   * - ``V7.M8.AUX.2``
     - 242,808
     - 239,786
     - 236,491
     - 240,147
     - 242,328
     - 237,724
     - 242,808
   * - Total
     - 343,298
     - 338,579
     - 334,166
     - 338,802
     - 342,767
     - 335,634
     - 343,195

The totals are those of sign-off's notes for each draw. The markers stay in each run's
``drc/violations.txt`` under the build folder, which is not committed. With no judged marker there
is none to trace to a cause, and none was fixed. ``V7.M8.AUX.2`` holds about 71% of every draw's
markers, as on release 1.4.

Not run
-------

* The 142 windows that no draw reached.
