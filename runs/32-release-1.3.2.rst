Release 1.3.2
=============

Release 1.3.2 signs off ``dsc`` with the mend of release 1.3.1 (the core
takes no command for 64 ``clk`` cycles after its reset). Route-13, the
layout of release 1.3.1, ended ``SIGNOFF PASS`` but missed two targets of
the own clock check: skew over every sink (88.6 ps against 80) and the
spread of the west and east fill port registers (29.8 ps against 20). This
record finds the cause, adds a clock balance to the ECO stage, and reruns
``dsc`` from that stage as route-14. ``dsc8`` keeps dsc8-4.

Cause
-----

The clock arrivals of route-13's final database were read at the slow
corner with extracted parasitics and no derates, as the own clock check
reads them (a script of the session, not committed).

- Fill port tree: the centre buffer's output reached the west edge buffer
  12.4 ps after the centre buffer's output switched and the east edge
  buffer 32.5 ps after it, with 49.5 and 104.2 ps of input slew, so the
  east edge buffer also took 6 ps longer. Both edge buffers stand at
  y = 73.7 um, 99 um either side of the centre. The routed net held
  197.7 um of M6 and 88.7 um of M5, which is vertical: its east branch
  climbed to y = 116.9 um, along the top of the east bank column, and came
  down again at x = 199 um. Every east fill port register came 24.5 to
  29.8 ps after every west one.
- Early sinks: the clock pins of banks 1, 2, 3, 4, 6 and 7 at 242.2 to
  256.2 ps, each behind its own delay buffer, against registers from 257.5 ps (the west fill port
  registers) to 330.8 ps (gather registers behind the line gates of pair 1,
  slot 1). 12,217 of the 12,405 sinks lay between 275 and 325 ps.

The ECO stage keeps each net's global route unless the net's pins change,
and its detailed route follows those guides, so the detour stayed through
both ECO rounds of route-13 (fill port spread 29.5 ps after detailed
routing, 30.0 after round 1).

Change
------

``flow/eco_clock_balance.tcl``, sourced by ``flow/eco.tcl`` at the start of
each round when ``ECO_CLOCK_BALANCE`` is 1 (``dsc``; ``dsc8`` sets 0 in
flow/dsc8/settings.mk). It reads the clock arrivals with the extracted
parasitics and only adds delay cells:

- the earlier fill port edge, when the edges' means differ by more than
  ``ECO_FILL_SPREAD_GOAL`` = 6 ps, gets cells between its edge buffer and
  its branch buffers, so that the net from the centre keeps its pins and
  its route;
- every other sink more than ``ECO_CLOCK_SKEW_GOAL`` = 68 ps before the
  latest gets cells on its leaf net, up to 5 ps inside that goal.

Each cell is a buffer from ``BUFx2`` to ``BUFx24`` in LVT, RVT or SLVT,
chosen by the arrival that the timer reads with the changed nets on
placement estimates (clock wires as M5) and every other net as extracted;
a size whose loads would see more than 54 ps of slew at the typical corner
is not taken. The arrivals are read with the constraints' 5% late derate.

Run
---

``make finish`` from route-13's build (commit a75dc81) reran the ECO stage,
the hold swap stage and finish at commit 3191cb2, 04:42 to 05:53 UTC, on
12 threads. The first try stopped at the balance step, because
``insert_buffer`` appends a number to the cell's name; the lookup was
mended before the run that is recorded here.

.. list-table::
   :header-rows: 1

   * - ECO round
     - clock balance (slow corner, derated)
     - after the reroute
   * - 1
     - sinks 253.4 to 342.8 ps; fill port means west 270.5, east 298.9 ps.
       West edge: one ``BUFx24`` (RVT), mean to 299.5 ps. The clock pins
       of banks 1 to 7 and of the weight table, below the goal: one cell
       each, to 278.4 to 280.3 ps against 279.8 ps
     - setup +19.9 ps at SS after threshold swaps, hold -6.0 ps at FF
       (10 endpoints), 1 clock net over the slew target
   * - 2
     - sinks 281.1 to 347.9 ps; fill port means west 305.5, east 299.9 ps;
       no group needed delay
     - setup +9.9 ps at SS, hold +5.9 ps at FF, no miss

The two rounds added 822 cells, 820 of them buffers. The own clock check
(``scripts/check_clock_tree.tcl``) on each database:

.. list-table::
   :header-rows: 1

   * - database
     - skew over every sink (ps)
     - register skew (ps)
     - fill port spread (ps)
     - SRAM clock pins (ps)
   * - route-13 6_final (release 1.3.1)
     - 88.6
     - 73.2
     - 29.8
     - 242.2 to 266.0
   * - route-14 5_4_eco_1
     - 63.6
     - 56.1
     - 8.1
     - 267.7 to 298.6
   * - route-14 6_final
     - 63.8
     - 55.3
     - 8.4
     - 266.0 to 272.6

Insertion is 329.9 ps on route-14 (330.8 on route-13).

DRC cover
---------

Seeds 1 to 40 of signoff's drc were drawn on route-14's GDS (window files
only, as for release 1.3.1) and read with ``scripts/drc_windows.py`` into
runs/drc-windows.csv. The greedy choice gave the same ten seeds as on
route-13, 1 2 3 9 10 17 26 27 33 37, which draw 228 of the 315 windows;
58 windows are drawn by no seed of 1 to 40, and window 9,5, where the
stand-in's case lies, by none. Each of the ten then ran the whole drc check
with ``-j 2``: all ten passed with 3 of 3 items, in 1,206 to
1,502 s. The DRC stand-in passed on the other 87
windows (16,547 stock markers, none outside the stock classes), and its M5
spacing case failed on M5.S.1 while the same window of the real GDS passed.
signoff is still version 1.6d, so the ``tool:`` row ``drc_windows`` stays
with the new counts.

Recorded and release runs
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
   * - recorded, ``dsc`` (``make -k -j3 signoff SIGNOFF_FLAGS=--record JOBS=7 DRC_JOBS=5``)
     - ea1203c, with the window and seed lists of 9cb7bbe
     - ``SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record``, every own check passing
   * - release, ``dsc`` (``signoff run signoff/dsc.toml -D variant=base -j 6 --release``)
     - 9cb7bbe
     - ``SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - release, ``dsc8`` (``signoff run signoff/dsc8.toml -D variant=dsc8 -j 12 --release``), on the views stamped again
     - d5ac9ff
     - ``SIGNOFF PASS dsc8: 30 passed; not applicable: frozen, antenna, levels, faults``

Every own check passed in the recorded run: clock tree, Vt mix (SLVT
1.90%), pass-through, floorplan, scan flush (nine chains), reset check,
two-instance comparison (within 2.54 ps on every boundary path at each
corner), DRC stand-in and its case. The seed runs ran beside it.

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - route-14
   * - power_mw (signoff power)
     - 64.51
     - 64.53
   * - worst setup slack, SS func (ps)
     - +15.9
     - +9.9
   * - worst hold slack, FF (ps)
     - +6.6
     - +5.9
   * - clock slew at TT (ps)
     - 51.12
     - 52.08
   * - static IR drop, worst rail
     - 1.17%
     - 1.17%
   * - SLVT share
     - 1.88%
     - 1.90%
   * - wire length (um)
     - 466,624
     - 466,557

Setup lost 6 ps: the worst path at SS after round 2's reroute read +9.9 ps,
against +19.9 ps after round 1. Route-14's views are committed, stamped for
commit 224b85d.

``dsc8``
--------

``dsc8`` keeps dsc8-4 (commit a75dc81), its views and its release 1.3.1
runs (run record "Release 1.3.1"). Commit 3191cb2 changed the inputs of its
ECO stage only by the clock balance step, which flow/dsc8/settings.mk
leaves off, so its ECO rounds run as they did for dsc8-4.

To show this, ``make finish LEVEL=dsc8`` reran the ECO stage, the hold swap
stage and finish at commit 7bbeee5 (07:07 to 08:02 UTC, 8 threads, beside
the release run of ``dsc``). The ECO round's report equals dsc8-4's but for
its step times (one round, no miss), and its SPEF equals dsc8-4's but for
the date line. ``make views LEVEL=dsc8`` then gave the same GDS and netlist
(manifest hashes equal), the same SPEF apart from its ``*DATE`` line, which
follows the views' commit, and every other view equal to the committed one
but for its header. The views of ``dsc8`` are therefore stamped again, for
commit 224b85d. Its release run on the restamped views, at d5ac9ff, ended ``SIGNOFF PASS dsc8: 30 passed; not applicable: frozen, antenna, levels, faults``.

Not done
--------

- The balance takes the candidate nearest its target even where it
  overshoots, so a group that needs less than half the smallest cell's
  delay could end further off than it was. No group did on route-14.
- ``dsc8`` meets its power goal of 77.1 mW by 0.6 mW.
- Seeds of signoff's drc beyond the ten above; the stand-in covers the
  windows that they alone would draw.
