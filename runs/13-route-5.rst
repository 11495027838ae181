Clean build route-5
===================

Run route-5 is ``make -k signoff`` on a clean checkout, with every stage built
from the committed files in an empty build folder. It takes in the changes
made after route-4:

- the supply grid with M7 straps in place of the stacked vias from M5 to M8
  (commit 9024c77), for the 110 M6.W.2 markers of the first whole sign-off
  run;
- register arrays mapped to flip-flops before synthesis and no FSM
  recoding (3222a33), so that the rtl check pairs every register;
- a scan enable of its own for chain 8, ``scan_en_ring``, timed on
  ``ring_clk`` (0a0ad26, run record "Scan enable of chain 8");
- one buffer beside each SRAM clock pin, fed from one driver at its tap
  (f8724a6), in place of one buffer shared by four banks;
- the ECO stage routing every net afresh from its guides (c568a9d).

The first attempt, at 9024c77, stopped in the clock tree stage
(ODB-0440), because the balance step looked up a chained net by the name it
had before the nets were named apart from their buffers. The fix is in
e86c968, and the second attempt ran synthesis and placement at f37322c and the
later stages at c568a9d.

Synthesis and placement
-----------------------

Synthesis gave 62,366 cells and 14,572 um2, about the same as before the
array mapping. Placement ended with no setup miss (worst slack +39.6 ps,
estimated parasitics, ideal clocks) at 56% utilization of the core.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - mean register arrival at the SRAM input registers
     - 395 ps
     - 460 ps
   * - delay buffers at fill port registers and early leaves
     - 8 and 207
     - 19 and 746
   * - register skew before and after the balance step
     - 91.3 and 70.0 ps
     - 119.9 and 72.9 ps
   * - fill port registers, spread after balance
     - 17.4 ps
     - 21.5 ps
   * - hold buffers inserted after the tree
     - 8,586
     - 2,092

The separate SRAM clock buffers cut the hold buffers after the tree by three
quarters. Insertion grew by about 65 ps with the new netlist, and the balance
step had more early leaves to delay.

Global route
------------

Global routing did not converge. After 30 extra iterations (58 minutes) it
stopped with 677 overflowing edges and wrote ``5_1_grt-failed.odb``:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        581017   243570     41.92%        93
   M3        812071   352737     43.44%        40
   M4        624061   201323     32.26%       198
   M5        663291   166521     25.11%        61
   M6        481592   136877     28.42%       256
   M7        514510    40652      7.90%        29
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 494 congested edges in the report, 410 are horizontal. 343 lie in the
north of the core between x = 60 and 105 um and y = 115 and 145 um, over the
tag store, and 112 in a band beside the weight table in the south (x = 78 to
102 um, y below 60 um), which holds no more cells than on route-4 and was not
looked into further. We counted the cells in the northern window on both
databases:

.. list-table::
   :header-rows: 1

   * - cells in x 60 to 105 um, y 115 to 145 um
     - route-4
     - route-5
   * - logic
     - 3,198
     - 1,586
   * - flip-flops
     - 872
     - 1,518
   * - clock gates
     - 68
     - 127
   * - clock buffers
     - 389
     - 574
   * - hold buffers
     - 470
     - 1,797
   * - cell area
     - 61%
     - 80%

The tag store moved west into this window, and 1,797 of the 2,092 hold
buffers went with it. Tracing their loads, 1,054 of them lie on shift paths
from one tag flop's QN to the next flop's SI. The chains are stitched by
location, so that neighbouring flops of different tag entries follow each
other, and each entry has its own clock gate and subtree. Nearly every stage
of the chain there crosses between gated branches, which the balance step has
moved apart, and hold repair buffers each crossing.

Chains kept together by clock gate
----------------------------------

``flow/scan_stitch.tcl`` now keeps the flops behind one clock gate together
in the chain, at the place of the first of them, so that a chain crosses
between gated branches once for each gate instead of at almost every stage.
We ran placement, the clock tree and global route with it as variant ``grp``,
from route-5's synthesis and floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - route-5
     - grp
   * - worst setup slack after placement
     - +39.6 ps
     - +25.7 ps
   * - register skew before and after the balance step
     - 119.9 and 72.9 ps
     - 99.9 and 70.2 ps
   * - delay buffers at fill port registers and early leaves
     - 19 and 746
     - 29 and 215
   * - fill port registers, spread after balance
     - 21.5 ps
     - 19.3 ps
   * - hold endpoints and buffers after the tree
     - 5,588 and 2,092
     - 2,199 and 1,804
   * - global route
     - 30 extra iterations, 677 overflows
     - 13 extra iterations, no overflow
   * - global route wirelength
     - 821,273 um (unfinished)
     - 619,738 um
   * - setup WNS and TNS at global route (SS)
     -
     - -87.5 ps, -4,746 ps
   * - hold WNS at global route
     -
     - -55.8 ps at SS, -106.7 ps at FF

The floorplan check passes on the ``grp`` placement, with all 12,884 scan
flops in the nine chains. The global route took 21.5 minutes.

The worst hold at global route is an SRAM write data input. One driver at
the centre of all nine SRAM clock pins feeds the nine pin buffers, so each
pin buffer sits at the end of a long wire, and bank 0 is clocked at 426 ps
at FF against 291 ps at its write data registers. The SRAM buffers need a
tree of their own, or a driver for each column of banks. The worst setup
path ends at a fill write data register (``u_fill.fill_wr_data``).

Detailed routing of ``grp`` (``make route``) took 62 minutes on eight
threads (13.0 GB peak) and ended with no violation, with 495,079 um of wire
against 561,825 um on route-4:

.. code-block:: text

   iteration     0      1      2    3   4  5  6  7
   violations 26,714  3,631  2,868  216  13  1  1  0

Timed with OpenRCX parasitics at both corners, as the ECO stage does before
its repair, the routed ``grp`` database reads:

.. code-block:: text

   stage                  corner  setup WNS  setup TNS  hold WNS
   routed, before ECO     slow        -75.2    -2137.7     -44.7
   routed, before ECO     fast        244.1        0.0     -91.0
   routed, before ECO     all   94 setup and 584 hold endpoints failing

Route-4 read -196.0 ps setup and -103.0 ps hold, with 70 setup and 923 hold
endpoints failing, at the same point.

The scan flush (``make scan-flush`` on ``5_3_fillcell.odb``) passes on the
routed ``grp`` database: 12,884 scan flops in nine chains, chain 8 shifting
on ``scan_en_ring``, 3,106 shifts with no wrong state or scan-out bit. Not run
on ``grp``: the ECO stage, finish, sign-off and the other own checks.
