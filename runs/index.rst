Runs
====

Every run is the full-size ``dsc`` at ``RANGE_LANES`` = 4, slow corner (SS,
0.63 V, 100 C) with 5% derates, 30 ps setup uncertainty, scan flops in and
ideal clocks up to placement. Figures come from the ORFS report of the stage
named, or from the flow's own stage report from the clock tree on, with
propagated clocks and global-route parasitics. Hold at placement is listed
before any clock tree, so it is not repaired there. The routed row gives
signoff's figures on the final layout (worst over modes and corners), and
its DRC column the detailed router's own count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - base-1
     - 744efd4
     - detailed placement
     - -102.7
     - -6,679
     - -13.8
     -
     -
     -
     - "Trial placement at full size"
   * - base-3
     - c972bfa
     - detailed placement
     - -67.3
     - -1,943
     - -14.6
     -
     -
     - 9,608
     - "Trial placement at full size"
   * - lead
     - 10f210f
     - detailed placement
     - -90.0
     - -21,514
     - -13.0
     -
     -
     -
     - "Trial placement at full size"
   * - base-4
     - 4374e7f
     - detailed placement
     - +44.1
     - 0
     - -14.4
     -
     -
     - 9,677
     - "Trial placement at full size"
   * - base-5
     - 6d8c060
     - detailed placement
     - +52.8
     - 0
     - -13.9
     -
     -
     - 9,675
     - "Trial placement at full size"
   * - route-1
     - 53a2d5f
     - global route, repair stopped
     - -96.2
     - -1,919
     - -52.0
     - 0
     -
     -
     - "First clock tree and global route"
   * - route-2
     - 03502c0
     - global route, detailed route running
     - -108.2
     - -6,212
     - -54.2
     - 0
     -
     -
     - "First clock tree and global route"
   * - route-3
     - c2decd6
     - global route
     - -123.9
     - -11,000
     - -77.2
     - 0
     -
     -
     - "Clock trunk, SRAM taps and leaf balance"
   * - route-4
     - 87b16e6
     - global route
     - -156.7
     - -2,617
     - -93.4
     - 0
     -
     -
     - "Clock trunk, SRAM taps and leaf balance"
   * - route-4
     - 87b16e6, finish e2bf173
     - routed, GDS, whole signoff run
     - -196.0 (func), -716.2 (shift)
     -
     - -103.0
     - 0
     - 0
     - 11,021
     - "Routed design and the first whole sign-off run"
   * - route-4, ECO
     - 87b16e6, ECO c568a9d
     - ECO stage, GDS, whole signoff run
     - -140.8 (func), -670.2 (shift)
     - -1,494
     - -6.8
     - 0
     - 0
     -
     - "ECO stage on route-4"
   * - route-5
     - f37322c, from the tree c568a9d
     - global route, stopped with overflow
     -
     -
     -
     - 677
     -
     -
     - "Clean build route-5"
   * - grp
     - e99f23a
     - global route
     - -87.5
     - -4,746
     - -106.7
     - 0
     -
     -
     - "Clean build route-5"
   * - grp
     - e99f23a
     - detailed route, before the ECO stage (extracted)
     - -75.2
     - -2,138
     - -91.0
     - 0
     - 0
     -
     - "Clean build route-5"
   * - route-6
     - e7fc3a5, from the tree 8df3b9b
     - global route
     - -45.1
     - -2,016
     - -33.6
     - 0
     -
     -
     - "Clean build route-6"
   * - route-6
     - e7fc3a5, from the tree 8df3b9b
     - ECO stage, GDS, whole signoff run
     - -18.3 (func), passes (shift)
     - -41
     - -0.3
     - 0
     - 0
     - 10,677
     - "Clean build route-6"
   * - route-6, ECO margins
     - e7fc3a5, from the tree 8df3b9b, ECO 6ff0ad3
     - ECO stage up to the reroute (estimated)
     - +13.1
     - 0
     - +10.0
     - 0
     -
     -
     - "ECO stage margins and a reroute of the changed nets"
   * - oldtree
     - 0cb9be5
     - global route
     - -147.8
     - -2,792
     - -79.5
     - 0
     -
     -
     - "Clean build route-7"
   * - route-7
     - f31c631
     - detailed placement
     - +52.5
     - 0
     -
     -
     -
     - 9,683
     - "Clean build route-7"
   * - route-7
     - f31c631
     - global route
     - +6.3
     - 0
     - -9.5
     - 0
     -
     -
     - "Clean build route-7"
   * - route-7
     - f31c631, from the ECO stage 05d8841
     - ECO stage, GDS, whole signoff run
     - -4.4 (func), passes (shift)
     - -21
     - +5.0
     - 0
     - 0
     - 10,024
     - "Clean build route-7"
   * - route-8
     - 059fadb, hold swap 4be1902
     - ECO stage in three rounds, hold swap, GDS, whole signoff run
     - +7.6 (func), passes (shift)
     - 0
     - +0.9
     - 0
     - 0
     - 10,139
     - "Clean build route-8"
   * - mirror2
     - 43d0b13, on route-8's placement
     - global route
     - +9.8
     - 0
     - -2.1
     - 0
     -
     -
     - "Clock tree in SLVT with a fill port tree"
   * - mirror3
     - 373e75d, on route-8's placement
     - global route
     - +9.8
     - 0
     - -4.9
     - 0
     -
     -
     - "Clock tree in SLVT with a fill port tree"
   * - route-9, first try
     - 3fdfbbc
     - global route; detailed route stopped at iteration 20
     - +9.8
     - 0
     - -4.9
     - 0
     - 207
     -
     - "Clean build route-9"
   * - route-9, second try
     - 03b8275
     - ECO stage in one round, GDS, whole signoff run (drc fails)
     - +27.8 (func), passes (shift)
     - 0
     - +5.1
     - 0
     - 0
     - 10,051
     - "Clean build route-9"
   * - route-9
     - d289809
     - ECO stage in one round, hold swap, GDS, whole signoff run (SIGNOFF PASS)
     - +29.1 (func), passes (shift)
     - 0
     - +5.3
     - 0
     - 0
     - 10,051
     - "Clean build route-9"
   * - route-10
     - c6855d8
     - ECO stage in one round, hold swap, GDS, whole signoff run (SIGNOFF PASS), release run
     - +9.5 (func), passes (shift)
     - 0
     - +6.9
     - 0
     - 0
     - 10,083
     - "Clean build route-10"
   * - route-11
     - 4068054
     - rebuild of route-10 from an empty build folder, whole signoff run (SIGNOFF PASS), release run
     - +9.5 (func), passes (shift)
     - 0
     - +6.9
     - 0
     - 0
     - 10,083
     - "Clean build route-11"
   * - route-12
     - d3a6c93
     - clean build from an empty build folder with the macros' clock gates, whole signoff run (SIGNOFF PASS), release run
     - +13.4 (func), passes (shift)
     - 0
     - +5.6
     - 0
     - 0
     - 10,049
     - "Release 1.3"
   * - route-13
     - a75dc81
     - clean build from an empty build folder with the core's hold after reset, whole signoff run (SIGNOFF PASS; own clock check misses skew and fill port spread), release run
     - +15.9 (func), passes (shift)
     - 0
     - +6.6
     - 0
     - 0
     - 10,146
     - "Release 1.3.1"
   * - route-14
     - a75dc81
     - route-13 rerun from the ECO stage at 3191cb2 with the clock balance on the routed database, whole signoff run (SIGNOFF PASS, every own check passing), release run
     - +9.9 (func), passes (shift)
     - 0
     - +5.9
     - 0
     - 0
     - 10,142
     - "Release 1.3.2"

The lane count was chosen before these runs, in run record "Lane count from the first synthesis". The
two-instance comparison on the placed database is in run record "Two-instance model comparison on the placed database",
and on the routed database in run record "Two-instance comparison on the routed database". The RTL freeze
is in run record "RTL freeze". The first trial of the clock tree and global route
stages, on the base-4 placement, is in run record "Flow trial on the base-4 placement (flow-1)". The separate scan
enable of chain 8 was tried on a copy of route-4, in run record "Scan enable of chain 8".
The ECO stage and a second whole sign-off run on route-4 are in
run record "ECO stage on route-4", and the clean build route-5 and the scan chain
grouping trial ``grp`` in run record "Clean build route-5". The clean build route-6, from
a clean checkout through ``make -k signoff``, is in run record "Clean build route-6", and
the trace of its one two-instance miss, with views rebuilt from its database,
in run record "Two-instance comparison: the port wire of fill_out_data[12]". The clock gates moved to the leaf level, tried on
route-6's placement through the clock tree and global route stages, are in
run record "Clock gates at the leaf level". The mutants that survive the bench are worked in
run record "Mutant survivors". The time of CI before and after running its steps side by
side is in run record "CI time". The ECO stage's margins and a trial reroute of
its changed nets on a copy of route-6 are in run record "ECO stage margins and a reroute of the changed nets", and
the clean build route-7, with the new outline, grid and clock tree, in
run record "Clean build route-7". The clock tree with SLVT cells, split branches and a
mirrored fill port tree, tried on route-8's placement through global route,
is in run record "Clock tree in SLVT with a fill port tree", and the clean build route-8, with the ECO
stage in rounds and the hold swap stage, in run record "Clean build route-8". The clean build route-9, the
first with that clock tree through routing, in three tries, is in run record
"Clean build route-9". The clean build route-10, with the SRAM clock pins in the
register window and the hand-off views committed, is in run record "Clean build route-10", and its rebuild at the commit that adds ``dsc8``
in run record "Clean build route-11". runs/signoff.csv holds the figures of the last whole sign-off run, as
``signoff run --record`` writes them.

Release 1.0 is route-8's layout, built from commit 4be1902. ``signoff run
signoff/dsc.toml --release`` on it ended ``SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``. The own clock tree
check misses on it, so the release is not signed off as a whole.

Release 1.1 is route-10's layout, built from commit c6855d8, and rebuilt
exactly as route-11 at 4068054. ``signoff run signoff/dsc.toml --release``
ended ``SIGNOFF PASS dsc: 30 passed`` on both, and every own check passes,
so it is signed off as a whole.

Release 1.2 adds ``dsc8``, the layout of dsc8-1 (commit ab804a3), rebuilt
exactly as dsc8-2 at d131fe4. Its release run ended ``SIGNOFF PASS dsc8: 30
passed`` (run record "Release 1.2").

Release 1.2.1 keeps both layouts and adds the DRC stand-in on the windows
that the drc check's passed seeds never drew, 72 of ``dsc``'s and 55 of
``dsc8``'s. Its figures come from commit eedae32 (``dsc``'s recorded run
at 48e8459, which differs in documents only). Both levels ended
``SIGNOFF PASS`` in their recorded and release runs (run record
"Release 1.2.1").

Release 1.3 is route-12's layout for ``dsc`` and dsc8-3's for ``dsc8``,
built from commit d3a6c93 with a clock gate in front of each SRAM macro.
Power on the resident workload falls from 83.9 to 64.2 mW on ``dsc`` and
from 90.7 to 76.3 mW on ``dsc8`` (run record "Release 1.3").

Release 1.3.1 is route-13's layout for ``dsc`` and dsc8-4's for ``dsc8``,
built from commit a75dc81, where the core takes no command for 64 ``clk``
cycles after its reset. ``dsc8`` is signed off as a whole; ``dsc`` ends
``SIGNOFF PASS`` but its own clock check misses skew and the fill port
spread (run record "Release 1.3.1").

Release 1.3.2 is route-14's layout for ``dsc``, route-13 rerun from the ECO
stage at commit 3191cb2, whose first step now delays early clock sinks on
the extracted parasitics, and dsc8-4's for ``dsc8``. Both are signed off as
a whole (run record "Release 1.3.2").

Derivative dsc8
---------------

Runs of ``dsc8``, the same RTL at ``RANGE_LANES`` = 8 on its own outline
(``make LEVEL=dsc8``), under the same conditions and with the same columns as
the table above.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - standard-cell area (um2)
     - record
   * - dsc8-t1
     - 4068054
     - detailed placement, ``dsc``'s plan on the larger die
     - -9.1
     - -17.1
     - -13.7
     -
     -
     - 10,567
     - "Derivative dsc8: trial netlist and floorplan"
   * - dsc8-1
     - ab804a3
     - detailed placement
     - +20.3
     - 0
     - -14.4
     -
     -
     - 10,562
     - "Derivative dsc8: trial netlist and floorplan"
   * - dsc8-1
     - ab804a3
     - global route
     - -0.7
     - -1.1
     - -6.3
     - 0
     -
     -
     - "Derivative dsc8: first full build dsc8-1"
   * - dsc8-1
     - ab804a3
     - ECO stage in one round, hold swap, GDS, whole signoff run (fails only record)
     - +11.9 (func), passes (shift)
     - 0
     - +6.5
     - 0
     - 0
     - 11,008
     - "Derivative dsc8: first full build dsc8-1"
   * - dsc8-2
     - d131fe4
     - clean checkout through GDS and views, equal to dsc8-1; recorded and release runs (SIGNOFF PASS)
     - +11.9 (func), passes (shift)
     - 0
     - +6.5
     - 0
     - 0
     - 11,008
     - "Release 1.2"
   * - dsc8-3
     - d3a6c93
     - clean build from an empty build folder with the macros' clock gates, whole signoff run (SIGNOFF PASS), release run
     - +16.3 (func), passes (shift)
     - 0
     - +7.1
     - 0
     - 0
     - 10,983
     - "Release 1.3"
   * - dsc8-4
     - a75dc81
     - clean build from an empty build folder with the core's hold after reset, whole signoff run (SIGNOFF PASS), release run
     - +24.4 (func), passes (shift)
     - 0
     - +7.2
     - 0
     - 0
     - 11,046
     - "Release 1.3.1"

