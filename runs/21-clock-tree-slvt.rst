Clock tree in SLVT with a fill port tree
========================================

Route-7 missed two clock targets once routed: insertion 381.4 ps against
350 ps, and the fill port registers 23.0 ps apart against 20 ps. These
trials take route-8's placement through the clock tree and global routing
on three threads. Route-8's own clock tree and global route, with route-7's
scripts, gave route-7's figures again (3,173 hold buffers, 578,010 um, 5
extra iterations), so its column below stands for route-7 on the same
placement.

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

Variant ``mirror3`` takes ``mirror2`` and works on the clock slew behind the
clock gates:

- A gate with more than 8 registers that spread over more than 25 um is split
  into copies at the centres of compact parts, as a gate with more than 20
  registers already was. 330 gates become 722, against 507.
- Gates are sized ``ICGx3`` up to 2 registers, ``ICGx4`` up to 6 and
  ``ICGx5`` above, in place of ``ICGx2`` to ``ICGx5`` by steps of 4 to 6
  registers. The four sizes have the same clock pin capacitance.
- A leaf net over 60 um is split into parts of at most 40 um on either side,
  where it was cut by count along its longer side only.

Variant ``gate4`` split every part over 25 um, down to single registers, and
gave 835 gates.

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
     - gate4
     - mirror3
   * - after the tree: insertion, register skew, fill port spread
     - 378.3, 66.6, 15.1 ps
     - 336.9, 56.6, 2.4 ps
     - 336.9, 56.6, 2.4 ps
     - 340.0, 47.4, 2.4 ps
     - 331.2, 48.0, 2.4 ps
   * - delay buffers, hold buffers of the tree stage
     - 50, 3,173
     - 2, 2,339
     - 2, 2,339
     - 2, 2,455
     - 2, 2,453
   * - global route: insertion
     - 410.2 ps
     - 329.6 ps
     - 312.8 ps
     - 343.5 ps
     - 305.5 ps
   * - global route: register skew
     - 81.0 ps
     - 60.3 ps
     - 60.2 ps
     - 85.8 ps
     - 52.7 ps
   * - global route: fill port spread
     - 21.1 ps
     - 2.9 ps
     - 4.2 ps
     - 4.2 ps
     - 4.2 ps
   * - global route: setup WNS and TNS at SS
     - no miss (worst +6.3 ps)
     - -179.8 ps, -1,307.5 ps
     - no miss (worst +9.8 ps)
     - -67.0 ps, -4,931.9 ps
     - no miss (worst +9.8 ps)
   * - global route: hold WNS at SS and FF
     - -8.6, -9.5 ps
     - +1.5, -14.9 ps
     - +21.0, -2.1 ps
     - -6.7, -34.2 ps
     - +14.8, -4.9 ps
   * - global route: extra iterations, wire
     - 5, 578,010 um
     - 10, 593,776 um
     - 5, 581,329 um
     - 10, 594,641 um
     - 4, 584,827 um
   * - clock pins over 60 ps at TT, global route
     - 88, up to 116.6 ps
     - 52, up to 94.7 ps
     - 34, up to 84.6 ps
     - none
     - none
   * - clock pins over 50 ps at TT, global route
     - not read
     - not read
     - 224
     - 1, at 51.6 ps
     - none (worst 48.7 ps)
   * - SLVT cells
     - 17 (0.03%)
     - 1,007 (1.59%)
     - 1,007 (1.59%)
     - 1,383 (2.17%)
     - 1,249 (1.96%)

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

Clock slew behind the gates
---------------------------

Slew is read at TT on global-route parasitics, at the clock pins of the
12,897 registers and macros of both clocks. The clock pins of the gates
themselves are not counted. In ``mirror2`` 224 pins read over 50 ps, all
but one group behind clock gates, and the worst nets were these:

.. code-block:: text

   net                                                  driver   slew out  worst pin  loads  cap      pins span
   u_prefetch.u_tags.entry[101].tag_clk                 ICGx4    54.7      84.6       13     27.7 fF  54.6 x 14.8 um
   u_gather.g_pair[1].g_slot[0].g_line[1].line_clock    ICGx5    45.9      83.3       16     27.2 fF  38.6 x 29.4 um
   u_prefetch.u_tags.entry[76].tag_clk                  ICGx4    47.4      69.8       13     23.5 fF  49.9 x 11.3 um
   clknet_leaf_12_ring_clk_in_regs_part_2               BUFx12f  22.9      63.8        8     29.9 fF  117.8 x 14.5 um

No gate drove too many registers. Their registers lay in two or three groups
up to 50 um apart, and the gate at their centre drove wire to both. Five
registers of ``entry[101]`` lie near x = 78 um and seven near x = 118 to
132 um, with the gate at x = 103 um. Of its 27.7 fF about 21 fF is wire, so
the gate's own output is slow, and the far registers add the wire's
resistance. The ring clock net is a part of a leaf net that was cut by
count along one side only.

In ``mirror3`` each of these gates becomes two, and the worst pins
sit behind gather line parts of 8 registers (48.7 ps) and on two leaf nets of
30 registers (47.5 and 46.7 ps):

.. code-block:: text

   net                                                  driver   slew out  worst pin  loads  cap      pins span
   u_gather.g_pair[0].g_slot[1].g_line[0].line_clock_part_3  ICGx5  30.6   48.7        8     16.3 fF  24.7 x 12.2 um
   u_gather.g_pair[1].g_slot[1].g_line[0].line_clock_part_3  ICGx5  32.7   47.7        8     18.2 fF  26.1 x 16.7 um
   clknet_leaf_103_clk                                  BUFx12f  24.2      47.5       30     28.8 fF  40.7 x 21.9 um

The latest register is still behind a gather line gate, now one of 8
registers, where the gate and its wire take 38.8 ps at SS against 53.2 ps in
``mirror2`` (34.1 and 4.7 ps, against 37.9 and 15.3 ps). Insertion fell by
7.3 ps and register skew by 7.5 ps.

Splitting down to single registers (``gate4``) gave 835 gates, and the
branches above the gather lines had to be split up to the third level. The
copies there, placed at the centres of their parts, drove long wires: on the
path to the latest register the inputs of ``clkbuf_3_1_0_clk_part_2`` and
``clkbuf_5_7_0_clk`` saw 79.6 and 100.3 ps of slew at SS and 21 and 30 ps of
wire delay. Insertion rose to 343.5 ps and register skew to 85.8 ps. Global
routing took 10 extra iterations, and paths from the gather's footprint and
line flags missed setup by up to 67 ps, through launch clocks up to 85 ps
later than their capture clocks and through slow data nets (up to 322 ps of
slew). ``mirror3`` therefore splits only gates of more than 8 registers
by span.

The SRAM clock pins lead the mean arrival at their input registers by 88 to
99 ps in ``mirror2`` and 90 to 102 ps in ``mirror3`` at global route,
against ``DSC_SRAM_CLOCK_LEAD`` of 80 ps. All nine are tapped from the first
trunk net. The tap is chosen on placement estimates, counts 130 ps for the
three buffers, which take about 116 ps at global route, and does not see the
25 ps of wire from the tap to the SRAM driver. The next tap down the tree is
one trunk stage, about 50 ps, later, so no simple choice of tap comes closer.
We left it as it is.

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
  global route no clock pin of ``mirror3`` is over 50 ps at TT, which leaves
  10 ps for routing. On route-7 the pins over 60 ps went from 88 at global
  route to 114 once routed. The clock pins of the gates were not counted.
- Power of ``mirror3``, which was not measured.
- The clock tree stage took 9.8 minutes and global route 21.4 minutes, of
  which pin access took 17.5. For ``mirror3`` they took 8.1 and 19.0
  minutes.
