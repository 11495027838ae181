Release 1.3
===========

Release 1.3 lowers the power of both levels on the resident workload at the
same clock, outline and checks. Each SRAM macro is clocked through a clock
gate of its own, enabled by the register that drives its chip enable, so
that a bank or the weight table is clocked only in its access cycles
(specification, sections "Clock structure" and "Power").

Change
------

- RTL: ``dsc_sram_bank`` and ``dsc_sram_weights`` clock their macro through
  a ``dsc_clock_gate`` (``u_macro_gate``), enable ``enable_q``, test enable
  ``scan_en``, which ``dsc_banks`` and ``dsc_weights`` now take as a port.
  tb/ is unchanged.
- Clock tree scripts: the gate's clock pin is taken off the tree in place of
  the SRAM clock pin, and the gate, sized to ``ICGx5`` in SLVT, hangs beside
  the SRAM clock pin in place of the third SRAM clock buffer. The delay
  buffers that bring each macro to its target sit behind the gate.
- signoff/dsc.toml and signoff/dsc8.toml hold a ``[[goal]]`` on power_mw,
  at most 71.3 and 77.1 mW. The power settings are as released.

Function
--------

Before the builds, ``signoff run signoff/dsc.toml --only
design,bench,coverage,mutants`` on the new RTL passed each check (bench 14
of 14, mutants 2 of 2 in 442 s). The same checks passed again in both
recorded whole runs below, with gatesim, equiv and lvs on the new netlists.

Builds
------

A trial of the change on branch power-trial (commit 990329b) ran both levels
through GDS first. The branch was then merged unchanged, and route-12
(``dsc``) and dsc8-3 (``dsc8``) were built with ``make finish`` from an
empty build folder at commit d3a6c93, side by side (95 and 107 minutes; the
routing stages overlapped, at 12 and 8 threads, on 15 cores). The
synthesized netlist, the clock tree, routed and final databases and the
final netlist of each level have the SHA-256 of the trial's; the GDS files
differ only in their date records. The ECO stage took one round on each
level and left no miss. Commit f51ecfe names the runs in the views'
headers, and 5097ba9 moves the stand-in cases (below); neither changes a
stage's input, so the recorded runs found every stage current.

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
     - dsc8-1
     - dsc8-3
   * - power_mw (signoff power)
     - 83.90
     - 64.25
     - 90.73
     - 76.27
   * - worst setup slack, SS func (ps)
     - +9.5
     - +13.4
     - +11.9
     - +16.3
   * - worst hold slack, FF (ps)
     - +6.9
     - +5.6
     - +6.5
     - +7.1
   * - insertion, own clock check (ps)
     - 288.4
     - 279.4
     - 294.0
     - 293.3
   * - skew over every sink (ps)
     - 58.1
     - 48.1
     - 64.0
     - 65.4
   * - fill port register spread (ps)
     - 4.0
     - 3.7
     - 6.1
     - 6.4
   * - clock slew at TT (ps)
     - 49.04
     - 51.88
     - 42.96
     - 51.15
   * - worst static IR drop
     - 1.70%
     - 1.18%
     - 1.64%
     - 1.10%
   * - SLVT share
     - 1.94%
     - 1.94%
     - 1.75%
     - 1.89%
   * - cells after synthesis
     - 62,591
     - 62,464
     - 69,545
     - 69,186
   * - standard-cell area (um2)
     - 10,083
     - 10,049
     - 11,008
     - 10,983

Every figure of route-12 and dsc8-3 comes from its recorded whole run below
(signoff's checks and the own checks of the same ``make -k signoff``).
The split of route-12's power by part is in the specification, section
"Power", subsection "Release 1.3": the macro clock pins fall from 24.32 to
5.04 mW, and every other part moves by less than 0.25 mW.

DRC cover
---------

The drc check draws its windows weighted by signal wires, so the new layouts
get new draws. The window files of seeds 1 to 40 were drawn again on each
level (``--only drc --seed N``, stopped once the files were written) and
read with ``scripts/drc_windows.py`` (runs/drc-windows.csv,
runs/drc-windows-dsc8.csv). Ten seeds of each level, chosen for the most
windows, then ran the whole check with ``-j 2``, and all twenty passed with
3 of 3 items, in 920 to 989 s on ``dsc`` and 1,021 to 1,086 s on ``dsc8``
(runs/drc-seeds.txt).

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - never drawn by seeds 1 to 40
     - checked by signoff's drc (seeds run)
     - checked by the DRC stand-in
   * - ``dsc``
     - 315
     - 61
     - 229 (1 3 10 17 26 27 33 35 37 39)
     - 86
   * - ``dsc8``
     - 352
     - 53
     - 264 (1 2 3 5 15 18 21 27 28 37)
     - 88

Release 1.2.1 ran 20 and 27 seeds. This release ran ten a level, and the
stand-in took the windows that only unrun seeds draw, 25 more on ``dsc`` and
35 more on ``dsc8`` than the windows never drawn. signoff is still version
1.6d, and its draw still misses windows over the banks and at the die
corners, so the ``tool:`` row ``drc_windows`` stays, with the new counts.

The M5 spacing case of ``make drc-standin-cases`` was drawn at
(88.0, 52.0) um, in ``dsc``'s window 8,5, which passed seed 27 draws on
route-12. The stand-in then refused the case (its window is not one of
those it checks), and the first recorded run of ``dsc`` failed that target.
The case now sits at (92.5, 53.0) um, in window 9,5 of both levels, which no
seed of 1 to 40 draws on either layout. There, on each level, the stand-in
failed the case with rule M5.S.1 and passed the same window of the real GDS.

Lost to a full disk
-------------------

The drawn window files take about 450 MB a seed. At 08:39 they filled the
disk, and three runs of ``dsc``'s seeds (1, 3 and 7), ``dsc8``'s draws of
seeds 21 to 26 and ``dsc8``'s views failed or were cut short. The window
files were deleted once read, and the lost draws, seed runs and views were
done again; nothing written while the disk was full is used above. Seed 7
was not run again, since the ten seeds above were chosen from the full
draws.

Recorded and release runs
-------------------------

Each level's recorded whole run is ``make -k -j3 signoff
SIGNOFF_FLAGS=--record`` on the build folder above, and its release run
``signoff run signoff/NAME.toml --release`` after it.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - commit
     - time
     - verdict
   * - ``dsc``
     - recorded (``JOBS=7 DRC_JOBS=5``)
     - 943dad4
     - 20 min
     - ``SIGNOFF PASS dsc: 29 passed``, every own check passing
   * - ``dsc8``
     - recorded (``JOBS=6 DRC_JOBS=4``)
     - 9015bfa
     - 22 min
     - ``SIGNOFF PASS dsc8: 29 passed``, every own check passing
   * - ``dsc``
     - release (``-j 6``)
     - 9015bfa
     - 20 min
     - ``SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``dsc8``
     - release (``-j 6``)
     - 9015bfa
     - 20 min
     - ``SIGNOFF PASS dsc8: 30 passed; not applicable: frozen, antenna, levels, faults``

The two recorded runs ran side by side, as did the two release runs, with
the seed runs of the other level beside them. The DRC stand-in passed on 86
windows of ``dsc`` (15,482 stock markers) and on 88 of ``dsc8`` (15,914), with no
marker outside the stock classes, and the scan flush, reset check,
two-instance comparison (within 0.80 ps on ``dsc`` and 1.21 ps on
``dsc8``), Vt mix, clock tree and pass-through checks passed on both.
runs/signoff.csv holds the figures of both recorded runs.

Not done
--------

- The leaf gates on idle registers, the second change of the recovery plan.
  ``dsc8`` meets its bound by 0.8 mW without them.
- Seeds of signoff's drc beyond the twenty above; the stand-in covers the
  windows that they alone would draw.
- The hold buffers, the clock tree's cells and wires and the Vt of paths
  with slack were read in the split (specification, section "Power",
  "Not worth a change") and left as they were.
