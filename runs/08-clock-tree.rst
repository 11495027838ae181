Clock trunk, SRAM taps and leaf balance
=======================================

Runs route-3 and route-4 take the base-5 placement (it was rebuilt from a
clean checkout and matched base-5 to the cell: +52.8 ps, 64,945 cells)
through the clock tree and global routing with our own steps after the tree
builder. All figures are slow-corner register latencies from the flow's
stage reports, with placement parasitics after the tree and global-route
parasitics after global routing.

Cause
-----

Tracing the earliest and the latest register of a tree-only trial (the
stock tree builder, no repair) showed where the time went:

.. code-block:: text

   wire8151   BUFx6f_ASAP7_75t_SL   out  79.3   at ( 39.5, 26.2) um
   wire8150   BUFx12f_ASAP7_75t_SL  out 112.7   at ( 75.7, 56.7) um
   clkbuf_0_clk BUFx24_ASAP7_75t_L  out 159.7   at (128.8, 71.3) um

- The port's ``BUFx2`` driver reached the first buffer, 50 um from the pin,
  48 ps after the edge. Wire is cheap on the trunk; each cell stage costs
  20 to 35 ps.
- Four SRAM clock buffers hung on one level-2 net slowed its whole subtree
  by about 25 ps (insertion 455 ps before, 481 ps after).
- Regions of the tree differed by up to 100 ps, with the earliest leaves
  behind clock gates and the fill port registers spread over 52 ps along the
  two edges.

Fix
---

- ``flow/clock_trunk.tcl`` replaces the single-load buffers between the pin
  and the first branch with a ``BUFx24`` at the pin and one more every
  130 um. The trunk rule (double width and spacing on M6 and M7) follows it.
- SRAMs that share a tap net share one ``BUFx24`` at the centre of their
  clock pins, so that each tap takes one load.
- ``flow/clock_balance.tcl`` moves the sinks of each early leaf behind a
  ``BUFx6f`` of their own, and again while still early: the fill port
  registers to their latest leaf, and every other leaf to within 60 ps of
  the latest register. Nothing is made faster, so insertion does not grow.

.. list-table:: After the tree and its repair (slow corner, placement parasitics)
   :header-rows: 1

   * - run
     - commit
     - clk insertion (ps)
     - register skew (ps)
     - fill port registers (ps)
     - hold buffers
   * - route-1
     - 53a2d5f
     - 481.0
     - 112.0
     - 64.9
     - 8,218
   * - route-3
     - c2decd6
     - 452.4
     - 99.8
     - 21.0
     - 8,589
   * - route-4
     - 87b16e6
     - 452.4
     - 70.3
     - 21.0
     - 8,586

Insertion stays over the 350 ps target. The tree builder treats the 330
clock gates as a sink group of their own and balances the register tree to
them, and each gate's subtree adds two buffer levels under the gate.

Global route
------------

Both runs routed globally with no overflow, after 23 (route-3) and 20
(route-4) of FastRoute's extra iterations, each about a minute, to clear
horizontal overflow over the tag store and the gather lines at x = 94 to
148 um, y = 90 to 138 um. Pin access took 9 minutes and the whole stage 31
to 34.

With global-route parasitics the tree reads much slower than placed. A
stage-by-stage comparison of the same nets under both estimates gives the
cause: short nets in the crowded region take long detours, and the shared
SRAM clock nets run about twice their half-perimeter:

.. code-block:: text

   net                                          pins  wire delay placed -> routed (ps)
   sram_clock_1                                    5    75.2 -> 151.9
   clknet_5_30_0_clk_regs                         12    34.1 ->  96.1
   clknet_3_0_0_u_gather...g_line[3].line_clock    7    10.0 ->  63.3
   clknet_0_u_prefetch.u_tags.entry[50].tag_clk    3     2.5 ->  39.5

Held to M4 and above as the platform sets them (route-3), the clock nets
detoured further, so route-4 lets them use M2 and M3 too.

.. list-table:: Global route (slow corner for latency, both corners for slack)
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - clk insertion (ps)
     - register skew (ps)
     - fill port registers (ps)
   * - route-2
     - -108.2
     - -6,212
     - -54.2
     - 573.4
     - 194.1
     - 100.2
   * - route-3
     - -123.9
     - -11,000
     - -77.2
     - 548.6
     - 183.1
     - 73.8
   * - route-4
     - -156.7
     - -2,617
     - -93.4
     - 532.5
     - 141.5
     - 76.9

The balance that the tree reaches does not survive routing. Timing after
global routing is not repaired (the repair's incremental reroute stalled in
route-1), so these misses go to the ECO on the routed database.
