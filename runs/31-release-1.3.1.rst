Release 1.3.1
=============

Release 1.3.1 mends a fault of both levels. A volume start or table write
met by a three-cycle ``rst_n`` a few ns after its tenth byte ran after the
reset, often with STATUS bit 2 low (design review, row R19). Both levels
were laid out again from an empty build folder.

Change
------

- RTL: ``dsc_ring_core`` holds ``armed`` (STATUS bit 1, inverted) low for
  64 ``clk`` cycles after its synchronized reset ends (``arm_hold``, a
  6-bit count), and then arms only once the request is withdrawn, as
  before. Bit 1 falls at the 66th rising edge of ``clk`` after ``rst_n``
  rises, over six ring clocks, so the ring samples it high after every
  legal pulse and abandons a handshake that it began on an older sample.
- tb/dsc_tb.sv: the locked bench, whose ``core_reset`` run adds three-cycle
  pulses 0.5 to 12.5 ns after a volume start's tenth byte.
- New own check: ``make reset-sweep`` (tb/dsc_reset_sweep_tb.sv), part of
  ``make test``, with its bad input in tests/cases/reset_sweep.
- Documents: interface (STATUS bit 1, the rst_n row of Conflicts and
  ordering, and the eight items of the documents issue), integration notes,
  plan and design review.

Function
--------

- The bench with the new ``core_reset`` run, on the RTL before the mend
  (a worktree at 5ed470a with the locked bench): ``FAIL bench 13 of 14``,
  ``BENCH FAIL: memory: request 18a40f where every block should be
  resident``. After the mend: 14 of 14 on ``dsc`` and on ``dsc8``.
- ``make reset-sweep``: 2,512 trials, volume starts and table writes, pulses
  of 3, 4, 5, 7, 10, 20, 40 and 80 cycles at 157 positions from 0.5 to
  110 ns after the tenth byte. 0 misses; 560 commands not run, all reported
  dropped; 64 run before the reset and reported dropped; 1,888 run before
  the reset and not reported (the ring had seen the acknowledge). Bit 1 fell
  at the 66th ``clk`` edge after ``rst_n`` rose in every trial, and with no
  reset a command was in flight for at most 8 ring clocks after its tenth
  byte (interface bound: 10).
- ``make reset-sweep-cases``: the ring core without the hold fails the sweep
  with 160 misses, the first "volume start, 3-cycle rst_n 1.2 ns after the
  tenth byte: the core executed the command after its reset". The sweep
  reads the core's command strobes by hierarchical reference, so it runs on
  the RTL only.
- ``make function`` on ``dsc`` before the builds: lock, design, bench 14 of
  14, coverage, mutants 2 of 2 (288 s), with the three known survivors.

Builds
------

route-13 (``dsc``) and dsc8-4 (``dsc8``) were built with ``make finish``
from an empty build folder at commit a75dc81, side by side (about 134 and
116 minutes; routing at 12 and 8 threads on 15 cores). Synthesis gave
63,121 cells on ``dsc`` (62,464 on route-12) and 69,909 on ``dsc8``
(69,186). Global route had no overflow on either. The ECO stage took two
rounds on ``dsc`` (round 1: hold 10, clock slew 1; round 2: none) and one
on ``dsc8`` (none).

Own clock check on route-13
---------------------------

The recorded run's own clock check failed on route-13. The same check
(``scripts/check_clock_tree.tcl``) was then run on the build's stage
databases:

.. list-table::
   :header-rows: 1

   * - database, parasitics
     - skew over every sink (ps)
     - register skew (ps)
     - fill port spread (ps)
   * - 4_1_cts, placement estimates
     - 61.6
     - 61.6
     - 4.6
   * - 5_1_grt, global-route estimates
     - 123.3
     - 99.8
     - 45.0
   * - 5_2_route, extracted
     - 101.1
     - 86.2
     - 29.5
   * - 5_4_eco_1, extracted
     - 90.0
     - 74.8
     - 30.0
   * - 6_final, extracted (recorded run)
     - 88.6
     - 73.2
     - 29.8

The tree stage's own balance reported register skew 47.9 ps and the fill
port registers 2.8 ps apart. The latest sinks after routing are gather
registers behind line gates of pair 1, slot 1 (330.8 ps) and the east fill
port registers (284.8 to 287.3 ps, against 257.5 to 260.3 ps in the west),
so the routed clock wires, not the tree's cells, part the sinks. The ECO
stage's split of five clock nets over the slew margin brought skew from
101.1 to 88.6 ps. No fix was tried in this session: a clock-net layer or
balance change needs a new run from the tree stage, and new DRC draws after
it. The two misses are rows of signoff/pending. dsc8-4 passes the same check
(62.1 ps and 8.8 ps).

DRC cover
---------

The window files of seeds 1 to 40 were drawn on each new GDS (``--only drc
--seed N``, stopped once the files were written, about 2 minutes each) and
read with ``scripts/drc_windows.py`` (runs/drc-windows.csv,
runs/drc-windows-dsc8.csv). Ten seeds a level, chosen greedily for the most
windows, then ran the whole check with ``-j 2``, and all twenty passed with
3 of 3 items, in 1,145 to 1,542 s on ``dsc`` and 1,166 to 1,243 s on
``dsc8`` (runs/drc-seeds.txt).

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - never drawn by seeds 1 to 40
     - checked by signoff's drc (seeds run)
     - checked by the DRC stand-in
   * - ``dsc``
     - 315
     - 57
     - 227 (1 2 3 9 10 17 26 27 33 37)
     - 88
   * - ``dsc8``
     - 352
     - 48
     - 270 (1 3 5 7 18 27 28 33 37 38)
     - 82

No seed of 1 to 40 draws window 9,5 on either layout, so the stand-in's M5
spacing case stays there. signoff is still version 1.6d and its draw still
misses windows over the banks and at the die corners, so the ``tool:`` row
``drc_windows`` stays, with the new counts.

Recorded and release runs
-------------------------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - verdict
   * - ``dsc8``
     - recorded (``make LEVEL=dsc8 -k -j3 signoff SIGNOFF_FLAGS=--record JOBS=7 DRC_JOBS=5``)
     - d514050
     - ``SIGNOFF PASS dsc8: 29 passed``, every own check passing
   * - ``dsc``
     - recorded (``make -k -j3 signoff SIGNOFF_FLAGS=--record JOBS=7 DRC_JOBS=5``)
     - 87fd7f3
     - ``SIGNOFF PASS dsc: 29 passed``; own-checks failed (clock tree), every other own check passed
   * - ``dsc8``
     - release (``-j 6``)
     - 87fd7f3
     - ``SIGNOFF PASS dsc8: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``dsc``
     - release (``-j 6``)
     - 87fd7f3, with runs/signoff.csv as committed in 543d59b
     - ``SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults``

The seed runs of ``dsc`` ran beside the recorded run of ``dsc8``, so that
run's checks took longer (bench 903 s) than alone. The DRC stand-in passed
on 88 windows of ``dsc`` (16,931 stock markers) and on 82 of ``dsc8``
(15,612), with no marker outside the stock classes; its M5 spacing case
failed on M5.S.1 and the same window of each real GDS passed. The scan
flush, reset check, two-instance comparison (within 2.50 ps on ``dsc`` and
0.45 ps on ``dsc8``), Vt mix and pass-through checks passed on both.

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - route-13
     - dsc8-3
     - dsc8-4
   * - power_mw (signoff power)
     - 64.25
     - 64.51
     - 76.27
     - 76.46
   * - worst setup slack, SS func (ps)
     - +13.4
     - +15.9
     - +16.3
     - +24.4
   * - worst hold slack, FF (ps)
     - +5.6
     - +6.6
     - +7.1
     - +7.2
   * - cells after synthesis
     - 62,464
     - 63,121
     - 69,186
     - 69,909
   * - clock insertion, skew over every sink (ps)
     - 279.4, 48.1
     - 330.8, 88.6
     - 293.3, 65.4
     - 293.9, 62.1
   * - fill port spread (ps)
     - 3.7
     - 29.8
     - 6.4
     - 8.8
   * - clock slew at TT (ps)
     - 51.88
     - 51.12
     - 51.15
     - 50.21
   * - static IR drop, worst rail
     - 1.18%
     - 1.17%
     - 1.10%
     - 1.22%
   * - SLVT share
     - 1.94%
     - 1.88%
     - 1.89%
     - 1.77%

Views of both levels are committed, stamped for commit f444929.

Not done
--------

- ``dsc``'s own clock check: skew over every sink and the fill port spread
  on route-13. ``dsc`` with the mend is not signed off as a whole.
- ``dsc8`` meets its power goal of 77.1 mW by 0.6 mW.
- Seeds of signoff's drc beyond the twenty above; the stand-in covers the
  windows that they alone would draw.
