Release 1.2.1
=============

Release 1.2.1 keeps the layouts of releases 1.1 (``dsc``, route-11) and 1.2
(``dsc8``, dsc8-1) and completes their DRC. Every window of both dies has now
been through the platform's ASAP7 deck, by the sign-off command's drc check
or by the DRC stand-in (specification, section "DRC over the whole die").

Lock
----

The locked limits of ``dsc8`` now hold its die area goal (31,600 to
32,700 um\ :sup:`2`). After the copy, signoff/dsc8.toml no longer states it,
and ``signoff run signoff/dsc8.toml --only lock`` passed 3 of 3 items, as did
``dsc``'s.

Reading the windows again
-------------------------

The old reading of the drc check's window files took the grid square that
held the centres of most shapes. Long straps and the tap cell that the check
adds to each cut pulled it off by one square now and then, which is why some
seeds showed a window twice. ``scripts/drc_windows.py`` now takes the one
square whose box, enlarged by 1 um, touches every shape of the file but the
tap's, and stops if none or several do. It named every file of both levels
exactly, 63 distinct windows for each of ``dsc``'s seeds and 71 for each of
``dsc8``'s. The window files of ``dsc``'s 39 seeds were drawn again for this
(``--only drc --seed N``, stopped once the files were written).

.. list-table::
   :header-rows: 1

   * - level
     - old reading, windows reached
     - new reading, windows reached
     - never drawn by the seeds read
   * - ``dsc``, 20 seeds run
     - 230
     - 243
     - 
   * - ``dsc``, seeds 1 to 39
     - 230
     - 255
     - 60
   * - ``dsc8``, 19 seeds run in release 1.2
     - 282
     - 288
     - 
   * - ``dsc8``, seeds 1 to 40
     - 290
     - 299
     - 53

runs/drc-windows.csv and runs/drc-windows-dsc8.csv hold the new reading.

Seeds of dsc8
-------------

The eight seeds of ``dsc8``'s cover that release 1.2 left out ran on
dsc8-1's GDS with ``--only drc --seed N -j 2``, four at a time. Each passed,
with 3 of 3 items.

.. list-table::
   :header-rows: 1

   * - seed
     - time (s)
     - stock markers
   * - 8
     - 1,186
     - 29,727
   * - 18
     - 1,203
     - 29,492
   * - 23
     - 1,213
     - 30,870
   * - 25
     - 1,224
     - 30,524
   * - 27
     - 991
     - 29,546
   * - 30
     - 1,071
     - 29,898
   * - 32
     - 1,081
     - 30,444
   * - 40
     - 1,065
     - 28,645

With the 19 seeds of release 1.2, 27 seeds have passed on ``dsc8``, and they
checked 297 of its 352 windows. On ``dsc`` the 20 seeds of release 1.1
checked 243 of 315.

DRC stand-in
------------

``make drc-standin`` ran the deck on the other windows of each final GDS: 72
on ``dsc`` and 55 on ``dsc8``. No marker of a rule outside the stock classes
touches any of them. The figures below are from the stand-in runs of the
recorded whole runs (``make -k signoff``), beside the other checks. Alone,
with 6 and 10 jobs, the two took 213 s and 117 s.

.. code-block:: text

   dsc  (route-11), 72 windows, deck 1229 s over the windows (longest 41 s), 263 s with 6 jobs
   beyond markers 0: none
   stock markers 12209: LIG.LISD.S.7 20, LIG.S.4-5 31, M1.S.2 29, M4.S.5 92, M5.S.5 18, V0.S.1 6,
     V1.S.4 15, V2.M3.AUX.2 1031, V4.M5.AUX.2 6335, V5.M6.AUX.2 1498, V6.M7.AUX.2 786, V7.M8.AUX.2 2348
   margin markers 7357, abstract markers 1219: M4.S.2 440, M4.S.3 779
   DRC STAND-IN PASS: 72 windows, 0 markers outside the stock classes, 12209 stock markers

   dsc8 (dsc8-1), 55 windows, deck 1350 s over the windows (longest 56 s), 328 s with 5 jobs
   beyond markers 0: none
   stock markers 8959: LIG.LISD.S.7 36, LIG.S.4-5 92, M1.S.2 91, M1.S.6 6, M4.S.5 28, M5.S.5 2,
     V0.S.1 9, V1.S.4 19, V2.M3.AUX.2 881, V4.M5.AUX.2 4894, V5.M6.AUX.2 913, V6.M7.AUX.2 480, V7.M8.AUX.2 1508
   margin markers 4623, abstract markers 696: M4.S.2 256, M4.S.3 440
   DRC STAND-IN PASS: 55 windows, 0 markers outside the stock classes, 8959 stock markers

The stand-in's windows hold about 170 stock markers each (12,209 over 72 on
``dsc``, 8,959 over 55 on ``dsc8``), against about 420 in the drc check's
windows (26,746 over 63 on ``dsc``, 29,727 over 71 for seed 8 of ``dsc8``).
They lie mostly over the banks, where the only cells are in the strips
beside them, and most of their markers are the supply grid's via arrays
(V4.M5.AUX.2). The markers inside macro pins are M4 spacing between the
abstract's own pins.

Windows checked by the stand-in, as column,row:

.. code-block:: text

   dsc  0,0 0,14 1,0 1,14 2,4 2,6 2,7 2,9 2,10 2,11 2,13 2,14 3,4 3,5 3,7 3,8 3,10 3,13 4,14 8,0 8,3 8,4
        8,5 8,6 8,7 8,8 8,9 9,3 9,5 9,6 9,7 9,8 9,9 9,10 9,11 10,0 10,1 11,3 11,4 11,5 11,7 11,8 11,9
        11,10 12,3 12,5 12,7 12,9 12,10 16,14 17,3 17,4 17,5 17,6 17,7 17,9 17,11 17,13 17,14 18,5 18,6
        18,7 18,8 18,11 18,14 19,0 19,3 19,12 20,12 20,13 20,14
   dsc8 0,14 0,15 1,7 1,15 2,4 2,6 2,7 2,9 2,10 2,11 2,12 2,13 3,4 3,5 3,7 3,8 5,15 9,3 9,5 9,6 9,7 9,8
        9,9 9,10 9,11 12,6 12,7 12,8 12,9 12,10 14,15 15,0 16,0 16,15 18,5 18,6 18,7 18,8 18,11 18,14
        19,0 19,4 19,5 19,6 19,8 19,9 19,10 19,11 19,15 20,14 20,15 21,0 21,13 21,14 21,15

``make drc-standin-cases`` drew two M5 wires 10 nm apart over bank 1 at
(88.0, 52.0) um, in window 8,5 of ``dsc`` and 9,5 of ``dsc8``. On each level
the stand-in failed on that window with
``FAIL rule M5.S.1: 2 markers outside the stock classes`` and passed on the
same window of the real GDS. The first try of the stand-in on ``dsc`` also
failed, on every window, because KLayout was given a relative path from
another folder. That was fixed before the runs above.

What the stand-in leaves out. The macros' obstructions are not drawn, only
their pins, as in the drc check. The markers of rules outside the stock
classes in the margins (M2.A.1, M3.A.1, M4.W.5 and GCUT.AUX.1, 38 on ``dsc``
and 27 on ``dsc8``) all lie within 0.3 um of the cut's outer edge, where
wires drawn as several shapes lose their far pieces. Each lies in a window
that the drc check or the stand-in judged with its whole neighbourhood, and
passed.

Bank band
---------

On route-11's database, at SS with its own SPEF and propagated clocks, the
range lanes of pairs 0 and 1 sit in channel B and those of pair 3 in the east
strip. From capture to the lanes, pairs 0 and 1 route 10.0 and 11.4 mm,
against 5.8 and 8.4 mm for pairs 2 and 3. The worst setup slack into the
lanes from the line registers is 487, 547, 614 and 571 ps for pairs 0 to 3,
and the lanes' accumulators, at 102 to 110 ps on every pair, are the
tightest lane paths. The plan's section "Bank band" now states this. Hold,
the TT and FF corners and a trial with the lanes in channel A were not run.

Recorded and release runs
-------------------------

The stand-in changes ``scripts/`` and ``make/``, so the views of both levels
were stamped again for its commit, f0d835c. Only their headers changed
(commits 48e8459 and 153c8d6). Each level then ran its recorded whole run and
its release run on the same database as before, with the flow and the
stand-in at f0d835c. ``dsc``'s recorded run ran at commit 48e8459 and the
other three at eedae32, which adds documents only.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - command
     - time
     - verdict
   * - ``dsc``
     - recorded
     - ``make -k -j3 signoff SIGNOFF_FLAGS=--record JOBS=8 DRC_JOBS=6``
     - 16 min
     - ``SIGNOFF PASS dsc: 29 passed``
   * - ``dsc8``
     - recorded
     - ``make LEVEL=dsc8 -k -j3 signoff SIGNOFF_FLAGS=--record JOBS=7 DRC_JOBS=5``
     - 21 min
     - ``SIGNOFF PASS dsc8: 29 passed``
   * - ``dsc``
     - release
     - ``signoff run signoff/dsc.toml -D variant=base -j 7 --release``
     - 22 min
     - ``SIGNOFF PASS dsc: 30 passed``
   * - ``dsc8``
     - release
     - ``signoff run signoff/dsc8.toml -D variant=dsc8 -j 10 --release``
     - 14 min
     - ``SIGNOFF PASS dsc8: 30 passed``

Each run gave rebuilt 11 of 11 and drc 3 of 3, and the recorded runs'
figures equal those in runs/signoff.csv, which did not change. In both
recorded runs every own check passed: the clock tree, Vt mix, pass-through
and floorplan checks, the scan flush, the reset check, the two-instance
comparison, the DRC stand-in and its cases. The release runs did not refuse
on the ``tool:`` row ``drc_windows`` in signoff/pending, whose key is the
project's own, and printed no line for it.

Not run here: ``dsc``'s drc seeds beyond the 20 of release 1.1, and
``dsc8``'s beyond the 27 above. The windows that those other seeds alone
draw went to the stand-in instead.
