ECO stage margins and a reroute of the changed nets
===================================================

The ECO stage of route-6 (run record "Clean build route-6") repaired to 5 ps of hold and
to the slew limit itself on placement estimates, and then routed every net
again, which took 68 of its 78 minutes and left hold at -0.3 ps (FF) and
three pins over 320 ps at SS. We tried to route only the changed nets, and
gave the repair margins that cover what the reroute took back. Both trials
ran on copies of route-6's ``5_3_fillcell.odb``, as variants in a separate
build, on four threads.

Reroute of the changed nets
---------------------------

Variant ``inc`` ran ``flow/eco.tcl`` with the routed wires of every net whose
pins neither changed nor moved put back before ``detailed_route``, so that
the router sees them as existing routing. Repair added 767 buffers and
resized 22 cells, so 1,526 nets were to be routed and 65,840 wires kept.
Pin access took 20 minutes and track assignment one, and the first pass
stopped 1.7 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_prefetch.u_tags.entry\[3\].tag_q\[7\]$_DFF_P_/D does not have access point
   eco.tcl: DRT-1231 on u_prefetch.u_tags.entry\[3\].tag_q\[7\]$_DFF_P_/D, wires of net7315 destroyed (attempt 1)

``net7315`` is a net that hold repair had made, so it had no wire to
destroy, and a second attempt would have stopped in the same place. The run
was stopped there. The router raises DRT-1231 when a routing window holds a
pin of a net that it routes but none of that pin's access points. We looked
for two causes that the kept wires could bring:

- Changed access points. Every access point was read from route-6's and
  route-4's databases before the ECO stage (the flow's own pin access) and
  after it (the stage's pin access on the full reroute), as the set of
  positions for each pin of each cell type. No pin of a cell type that was
  there before gained or lost a position; only new cell types and flavours
  added some.
- Wires that reach a pin away from its access points. Of 205,318 vias from
  M2 onto a pin in route-6's routed database, 18 are not at an access point
  (22 of 215,268 in route-4's), and none is on the pins where route-4
  stopped (run record "ECO stage on route-4").

Neither explains the stop on route-6, whose pin is on a new net, nor the
three on route-4, which came in the third pass on kept nets. The kept wires
are needed for it, though: variant ``full`` ran the stage as committed, which
drops every wire after the same repair, and its first pass reached 90% (37
minutes, 13,735 violations so far) with no DRT-1231 before it was stopped.
The cause inside the router's incremental mode was not found, so the stage
still routes every net from its guides. Note that a reroute of the changed
nets would not have been short on this block either: ``detailed_route`` computes pin access for every cell (20
minutes on four threads here, 9.5 on eight in route-6) and visits every
window in its first pass even when most nets are kept (11 minutes on eight
threads on route-4).

Margins
-------

Slew and capacitance are now repaired 10% below their limits, and hold to
10 ps: 5 ps for timing inside the top as before, and 5 ps for the 5.4 ps
that the reroute took from the worst hold endpoint of route-6 at FF. Variant
``pre`` ran the stage up to the reroute, with the stage's own report rows
(ps):

.. code-block:: text

   stage                          corner  setup WNS  setup TNS  hold WNS
   routed, before ECO             slow        -69.7     -949.1     -13.5
   routed, before ECO             fast        240.5        0.0     -30.2
   after repair, estimated        slow         13.1        0.0      12.3
   after repair, estimated        fast        230.0        0.0      10.0
   cells: 767 new (767 buffers), 22 resized, 0 moved, 0 removed

Repair design found 51 slew misses against the tighter limit and put 71
buffers on them, and the larger hold margin brought the new buffers to 767,
against 328 on route-6. ``report_check_types`` found no slew, capacitance or
fanout miss at either corner afterwards, on estimates. Both variants gave the
same cells and counts, as they should at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 stage
     - stage with margins
   * - hold WNS at FF, estimated after repair
     - 5.1 ps
     - 10.0 ps
   * - hold WNS at SS, estimated after repair
     - 6.5 ps
     - 12.3 ps
   * - setup WNS at SS, estimated after repair
     - 13.0 ps
     - 13.1 ps
   * - new buffers, resized cells
     - 328, 19
     - 767, 22
   * - SLVT share after repair
     - 0.6%
     - 0.6% (434 of 67,642 cells)
   * - after the reroute (extracted)
     - setup -18.3 ps, hold -0.3 ps, 3 slew misses, 0 DRC
     - not run

On route-6 the stage's own extraction after the reroute gave the same setup
and hold figures as ``signoff run`` (-18.3 ps and -0.3 ps), so its last
report rows are a fair forecast of sign-off's timing.

Threshold swaps
---------------

On route-6's ECO result (``5_route.odb`` with its SPEF), swapping the
launching flop of the hold miss from LVT to RVT took it from -0.31 to
+3.69 ps, and two of the three slew misses went by swapping their drivers to
SLVT, with no change to the routing. After the swaps to SLVT, however,
``report_worst_slack`` read -1,545.6 ps while ``report_checks`` found no
path below -1,000 ps, so the swaps were left out of the stage.

Not run
-------

The whole stage with the margins, its reroute, extraction and DRC count, and
a sign-off run on it: variant ``full`` was stopped in the first pass of the
reroute, which on four threads takes about two hours. The figures after the
reroute come with the next run of the stage. The threshold swaps were tried
in a session of their own on route-6's result and are not in any file.
