First clock tree and global route
=================================

Runs route-1 and route-2 take the placement of run base-5 (commit 6d8c060)
through the clock tree, global routing and detailed routing with the flow
stages added for this pass. Both are slow-corner figures with 5% derates and
30 ps setup uncertainty, from the flow's own stage reports.

Clock tree
----------

The tree is the stock tree builder's, with ``BUFx12f`` buffers, a
``BUFx24`` root, clock wires estimated on M5, and the SRAM clock pins taken
off before the tree and hung back on it ahead of their input registers. The
trunk from the ``clk`` pin to the first branch gets double width and spacing
on M6 and M7. The plan's trunk to the die centre and its tree by region were
not built in this pass.

After the tree the SDC was read again and timing repaired at both corners.
The repair added 2 setup buffers and 8,218 hold buffers, and left setup met
at both corners and a worst hold slack of +6.4 ps.

The register latencies at the slow corner, with placement parasitics, were::

    clk           12415 registers  min  369.0  mean  420.5  max  481.0  spread 112.0 ps
    ring_clk        498 registers  min  279.8  mean  300.0  max  325.0  spread  45.2 ps
    fill in + out   304 registers  min  414.2  mean  452.8  max  479.1  spread  64.9 ps

Every figure misses its target (350 ps of insertion, 80 ps of skew, 20 ps
between the west and east fill registers). The clock gates add to this: a
gate sits about 225 ps up the tree from the registers that drive its enable,
so the tag store gates' enables were the worst setup paths at global
routing::

    Clock clk
      449.7 source latency u_banks.read_pipe_q[2]$_SDFF_PN0_/CLK ^
     -224.2 target latency u_gather.g_pair[3].u_capture_gate.u_icg/CLK ^
    --------------
      242.7 setup skew

Global route
------------

Run route-1 (commit 53a2d5f) routed globally with no overflow (M2 at 42.5%,
25.9% in all) in 10 minutes after 9 minutes of pin access. With global-route
parasitics, setup was -96.2 ps on 125 endpoints (worst at a tag store clock
gate enable) and hold was -52 ps against the 10 ps margin on 2,171 endpoints,
nearly all scan inputs across branches of the tree. Repair brought setup to
+0.2 ps with 62 buffers, and hold to -12.0 ps against the margin after 34
minutes. The incremental reroute that follows the repair was stopped after
8 minutes, because the same step of the trial on the base-4 placement
(run record "Flow trial on the base-4 placement (flow-1)") had not ended after 45.

Run route-2 (commit 03502c0) skips the repair after global routing, so the
routed design carries those setup and hold misses into the ECO that repairs
it. Its global route is the same as route-1's, with no overflow and no
antenna violation. Its stage report, with global-route parasitics at both
corners, gives::

    wns max -108.2
    tns max -6212.3
    worst slack min -54.2

The worst setup path runs from a west tag register of the fill unit through
the tag compare into ``fill_wr_data``. The launching ``SDFHx1`` drives ten
loads with a 281 ps slew, and the tree puts two delay buffers on the trunk
(``delaybuf_27_clk`` and ``delaybuf_28_clk``, about 50 ps) ahead of every
register::

     10   21.5  281.2  164.0  615.2 ^ u_fill.west_tag[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
                            -108.2   slack (VIOLATED)

With the routed estimate, the register latencies have spread further::

    clk           12415 registers  min  379.3  mean  441.4  max  573.4  spread 194.1 ps
    fill in + out   304 registers  min  428.3  mean  487.7  max  528.6  spread 100.2 ps

.. list-table:: Slow-corner timing by stage (ps)
   :header-rows: 1

   * - run
     - stage
     - WNS
     - TNS
     - worst hold
   * - base-5
     - detailed placement, ideal clocks
     - +52.8
     - 0
     - -13.9
   * - route-1
     - clock tree, after repair
     - 0
     - 0
     - +6.4
   * - route-1
     - global route, before repair
     - -96.2
     - -1,919
     - -52.0 (against a 10 ps margin)
   * - route-1
     - global route, after repair
     - +0.2
     - 0
     - -12.0 (against a 10 ps margin)
   * - route-2
     - global route, no repair
     - -108.2
     - -6,212
     - -54.2

Detailed routing
----------------

Detailed routing of route-2 started at 07:38 on eight threads. Its first
pass took 22 minutes and ended with 31,812 violations, which is usual
before the repair passes. Its second pass was stopped at 60% with about
18,000 violations, because the SDC changed under it: the 10 ns bound on
``scan_en`` to the ring chain broke the specification's 1 ns limit on every
``set_max_delay`` in mode ``shift``, and the bound now applies in the flow
alone. That change moves the placement, so route-2 is not a result of the
committed files, and there is no routed figure, GDS or sign-off run yet.

Next
----

- Build the plan's tree: a trunk to the die centre and a tree by region,
  with the clock gates placed low in the tree, so that insertion falls under
  350 ps and the gated registers stop costing 225 ps of setup.
- Size the scan flops that drive the tag compares before the tree.
- Repair setup and hold by a scripted ECO on the routed database, as the
  closing notes of the sign-off command describe, in place of the repair
  after global routing.
