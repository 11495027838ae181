Clock tree in SLVT with a fill port tree
========================================

Route-7 missed two clock targets once routed: insertion 381.4 ps against
350 ps, and the fill port registers 23.0 ps apart against 20 ps. These
trials take the placement of the current main build through the clock tree
and global routing on three threads. That build's own clock tree and global
route, with route-7's scripts, gave route-7's figures again (3,173 hold
buffers, 578,010 um, 5 extra iterations), so its column below stands for
route-7 on the same placement.

Changes
-------

- Clock buffers, the trunk and the clock gates are SLVT. The SRAM clock
  buffers and the delay buffers stay LVT.
- The fill port registers have a tree of their own, built alike at the west
  and east edges (``flow/clock_balance.tcl``): a ``BUFx24`` midway between
  the edges, a ``BUFx24`` at each edge, two branch buffers and eight leaves
  of up to 20 registers on each edge, hung from the root through two delay
  buffers. It replaces 41 delay buffers at their former leaves.
- Every net above the leaves with more than 8 loads is split by place, from
  the lowest level up (39 nets, 97 more drivers). Before, only nets that
  drove a gate were split, to 16 loads.
- A ``BUFx24`` drives the ring clock from ``ring_clk_in``, and leaf nets
  whose registers span more than 60 um are split.
- Clock nets above the leaves, those that drive clock gates included, route
  on M5 to M7. ``MIN_CLK_ROUTING_LAYER`` is dropped from the route settings,
  since ORFS reads it only at the floorplan, so route-7's clock nets were
  held to M4 to M7.

Variant ``mirror1`` gave all 174 nets above the leaves double width and
spacing, and ``mirror2`` only the 25 whose pins span more than 60 um.

Results
-------

Latencies are late arrivals at the slow corner without derates, for the
registers of ``clk``, as the own clock check takes them. After the tree they
rest on placement estimates with M5 for clock wires, as the flow sets them,
and at global route on global-route parasitics. Slack comes from the stage
reports.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 scripts
     - mirror1
     - mirror2
   * - after the tree: insertion, register skew, fill port spread
     - 378.3, 66.6, 15.1 ps
     - 336.9, 56.6, 2.4 ps
     - 336.9, 56.6, 2.4 ps
   * - delay buffers, hold buffers of the tree stage
     - 50, 3,173
     - 2, 2,339
     - 2, 2,339
   * - global route: insertion
     - 410.2 ps
     - 329.6 ps
     - 312.8 ps
   * - global route: register skew
     - 81.0 ps
     - 60.3 ps
     - 60.2 ps
   * - global route: fill port spread
     - 21.1 ps
     - 2.9 ps
     - 4.2 ps
   * - global route: setup WNS and TNS at SS
     - no miss (worst +6.3 ps)
     - -179.8 ps, -1,307.5 ps
     - no miss (worst +9.8 ps)
   * - global route: hold WNS at SS and FF
     - -8.6, -9.5 ps
     - +1.5, -14.9 ps
     - +21.0, -2.1 ps
   * - global route: extra iterations, wire
     - 5, 578,010 um
     - 10, 593,776 um
     - 5, 581,329 um
   * - clock pins over 60 ps at TT, global route
     - 88, up to 116.6 ps
     - 52, up to 94.7 ps
     - 34, up to 84.6 ps
   * - SLVT cells
     - 17 (0.03%)
     - 1,007 (1.59%)
     - 1,007 (1.59%)

No global route overflowed. In ``mirror1`` the gather lines' long data nets
lost their M5 and M6 tracks to the wide clock nets and ran on M3 at about
twice their length (``net7463``: 73 um, mostly M6, with route-7's scripts,
162 um, mostly M3, in ``mirror1``), and the gather line flags missed setup
by up to 179.8 ps. The wide rule had bought little there, since the branches
below the root had 2 to 6 ps of wire delay each.

The own clock check on ``mirror2`` with global-route estimates
(``CHECK_PARASITICS=global_route``) read insertion 312.8 ps, register skew
60.2 ps and the fill port registers 4.2 ps apart (west 274.9 to 277.3 ps,
east 276.0 to 279.1 ps). It fails, as it must, because the parasitics are
estimated. The ring clock reads 206.4 ps and 39.6 ps of skew.

The latest register of ``mirror2`` at global route sits behind a gather line
gate, as on route-7:

.. code-block:: text

   stage                           route-7 scripts      mirror2
   clk (in)                          10.0                10.3
   clock_trunk_0    BUFx24           40.0                37.5
   clock_trunk_1    BUFx24           90.1                86.8
   clkbuf_0_clk     BUFx24 (root)   161.7               124.3
   clkbuf_1         BUFx12f         193.7               148.3
   clkbuf_2         BUFx12f         221.6               179.1
   clkbuf_3         BUFx12f         262.6  12 loads     213.6   7 loads
   clkbuf_5         BUFx12f         337.1  14 loads     249.0   7 loads
   line gate        ICGx5           403.3  16 loads     297.5  16 loads
   register                         410.2               312.8

Most of the gain lies below the root, where the split branches drive 7
loads instead of 12 to 14, and the rest in the SLVT stages and the root's
input slew (34 ps against 88 ps).

Power
-----

``report_power`` at TT on the global-routed databases, with the default
activity, gives the tree's 1,019 cells 40.9 uW of leakage against 3.8 uW for
route-7's 980 LVT cells. Standard-cell leakage grows from 76 to 113 uW, and
the whole block's from 1.24 to 1.27 mW, most of which is the macros'. The
clock group's total power grows from 9.9 to 11.2 mW.

Not done or not checked
-----------------------

- Detailed routing, extraction and the ECO stage, so the clock targets are
  judged on estimates only. From global route to the routed database,
  route-7's insertion fell from 410.2 to 381.4 ps and its fill port spread
  grew from 21.1 to 23.0 ps.
- signoff's clock slew check, which is judged on extracted parasitics. At
  global route 34 clock pins are still over 60 ps at TT, 25 of them behind
  tag store gates and 7 behind gather line gates, where an ``ICGx5`` drives
  16 registers.
- The clock tree stage took 9.8 minutes and global route 21.4 minutes, of
  which pin access took 17.5.
