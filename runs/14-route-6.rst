Clean build route-6
===================

Run route-6 is ``make -k signoff`` on a clean checkout, with an empty HOME and
an empty build folder, run on eight threads from the clock tree on. It takes
in one change after the ``grp`` trial of run record "Clean build route-5": each SRAM clock
pin has a branch buffer of its own (commit 8df3b9b).

Synthesis, floorplan and placement ran at e7fc3a5. The make was then stopped
in global route, the checkout moved to 8df3b9b, whose change is only in the
clock tree stage and the plan, and ``make -k signoff`` run again. The stage
stamps of synthesis, floorplan and placement matched, so those results were
kept, and every later stage ran at 8df3b9b. Synthesis gave the same netlist
as route-5 (62,357 cells by signoff's count).

SRAM clock branches
-------------------

On ``grp``, one driver at the centre of the nine SRAM clock pins fed the nine
pin buffers over one Steiner tree of 74 fF, mostly on M2 and M3. Timed with
global-route parasitics, its far ends saw 437 ps of slew and 143 ps of wire
delay, so banks 0, 1, 4 and 5 were clocked at about 570 ps at SS, later than
the registers that write them, and 506 SRAM inputs missed hold at FF. Each
SRAM now has a branch buffer beside the driver, which drives one wire to the
SRAM's pin buffer. The tap goes up the tree to the first net that leads the
input registers by the lead of 80 ps plus 130 ps for the three buffers.

We tried it first on ``grp``'s placement (variant ``sck``, clock tree and
global route on six threads); route-6 then gave the same reports at both
stages on eight threads:

.. list-table::
   :header-rows: 1

   * - figure at global route (SS unless named)
     - grp
     - route-6
   * - SRAM clock pin arrival
     - 466 to 577 ps
     - 330 to 363 ps
   * - SRAM inputs that miss hold at FF
     - 506, worst -106.7 ps
     - none
   * - other endpoints that miss hold at FF
     - 132, worst -49.3 ps
     - 81, worst -33.6 ps
   * - setup WNS and TNS
     - -87.5 ps, -4,746 ps
     - -45.1 ps, -2,016 ps
   * - hold buffers after the tree
     - 1,804 (2,199 endpoints)
     - 2,887 (2,066 endpoints)
   * - global route
     - 13 extra iterations, no overflow, 619,738 um
     - 12 extra iterations, no overflow, 617,439 um

The tree step adds more hold buffers than on ``grp``. It times the SRAMs on
placement estimates, where the new branches clock them later than the old
single driver did. The buffers did not crowd global routing.

Stages
------

.. code-block:: text

   stage              minutes  notes
   synthesis              3.6
   floorplan              2.7
   placement             18.9  no setup miss (estimated, ideal clocks)
   clock tree            12.8  30 + 231 delay buffers; skew 96.0 -> 69.9 ps
   global route          17.1  overflow 0
   detailed route        59.6  13.0 GB; 26,054 4,260 3,158 344 74 1 1 0 violations
   ECO stage             77.8  detailed route 68.3 min, 0 violations
   finish and GDS        11.9
   signoff run           27.6

Detailed route left 492,167 um of wire and 752,918 vias.

ECO stage
---------

From ``5_4_eco.rpt`` (OpenRCX parasitics at each corner, ps):

.. code-block:: text

   stage                        corner setup WNS  setup TNS  hold WNS
   routed, before ECO           slow      -69.7     -949.1     -13.5
   routed, before ECO           fast      240.5        0.0     -30.2
   routed, before ECO           all   53 setup and 103 hold endpoints failing
   after repair, estimated      slow       13.0        0.0       6.5
   after repair, estimated      fast      238.5        0.0       5.1
   after ECO                    slow      -18.3      -41.3       7.6
   after ECO                    fast      236.1        0.0      -0.3
   after ECO                    all   6 setup and 1 hold endpoints failing

   cells: 328 new (328 buffers), 19 resized, 0 moved, 0 removed
   detailed route violations: 0

On route-4 the same stage added 2,554 buffers and ended at -140.8 ps setup
and -6.8 ps hold (run record "ECO stage on route-4").

Whole sign-off run
------------------

Within ``make -k signoff``, ``signoff run`` ended ``SIGNOFF FAIL``: besides
the misses below, four pending rows matched nothing any more (rtl, the M6.W.2
DRC markers, shift setup and port skew), and its figures no longer matched
runs/signoff.csv, which held route-4's. signoff/pending was then rewritten to
this run's misses, and ``signoff run signoff/dsc.toml -D variant=base -j 8
--record`` on the same database wrote runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - route-4 after the ECO stage
     - route-6
   * - setup, mode func, SS
     - -140.8 ps, 50 endpoints
     - -18.3 ps, 6 endpoints
   * - hold, FF
     - -6.8 ps, 5 endpoints
     - -0.3 ps, 1 endpoint
   * - setup, mode shift, SS
     - -670.2 ps, 496 endpoints
     - passes
   * - slew over 320 ps at SS
     - 152 pins, up to 531 ps
     - 3 pins, up to 329.2 ps
   * - port register skew
     - 73 of 550 over 50 ps
     - passes
   * - clock slew over 60 ps at TT
     - 129 pins, up to 174 ps
     - 13 pins, up to 69.8 ps
   * - DRC
     - 110 M6.W.2
     - passes
   * - rtl
     - 820 next states differ
     - passes
   * - static IR drop
     - 1.81%
     - VDD 1.78%, VSS 2.41% (over 2%)
   * - power on the workload
     - 86.3 mW
     - 85.5 mW
   * - standard-cell area
     - 11,222 um2
     - 10,677 um2

All six failing setup endpoints are tag store clock gate enables. The worst
path (``timing/func/SS/setup.rpt``) starts at a tag compare register clocked
at 446 ps and ends at a gate clocked at 293 ps:

.. code-block:: text

   0.4456 ^ u_prefetch.u_tags.look_tag[8]$_SDFFE_PN0P_/CLK
   0.5420 v .../QN            SDFHx1
   0.7292 v _074559_/Y        OR3x1     (compare reduction)
   0.8846 ^ _085166_/Y        OR2x2     fanout 9
   0.9701 ^ place5876/Y       BUFx6f    fanout 46
   1.0865 ^ place5873/Y       BUFx10    fanout 57
   1.2299 v .../entry[80].u_tag_gate.u_icg/ENA
   1.2935 ^ .../entry[80].u_tag_gate.u_icg/CLK   (capture, next cycle)
   -0.0183 slack (VIOLATED)

The VSS drop rises towards the east edge: its worst point, 16.9 mV, is at
x = 200 um, and 10 um bins of the voltage map read 12.8 mV at x = 170 um and
16.9 mV at the edge. VDD, on the same pattern of straps, reads 1.78%. The
cause has not been traced.

Own checks and the rest of make signoff
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - Vt mix
     - pass
     - SLVT 435 of 67,213 cells (0.65%)
   * - pass-through latency
     - pass
     - 152 fill bits, each through exactly three flops
   * - floorplan
     - pass
     - aspect ratio 1.40, utilization 55.76% at the floorplan, 162 pin twins
       matched, chain 8 on ``scan_en_ring``
   * - clock tree
     - fail
     - insertion 486.7 ps (350), register skew 91.8 ps (80), fill port
       registers 26.5 ps apart (20); ring clock insertion 276.7 ps, skew
       33.0 ps
   * - scan flush
     - pass
     - 12,884 scan flops in nine chains on the final netlist, no wrong
       state or scan-out bit
   * - reset check
     - pass
     - no control output unknown after reset (2,976 core and 294 ring samples)
   * - views
     - built
     - GDS, LEF, Liberty at SS, TT and FF (one corner a session), pin
       order, netlist, SPEF and SDC of both modes
   * - two-instance comparison
     - fail
     - one pin over 5 ps (below)

The two-instance comparison (``make two-instance``) times the Liberty models
of two abutted copies against the flat pair with both copies' extracted
parasitics. Every pin agrees within 5 ps except one, and the worst fill
paths agree within 0.4 ps:

.. code-block:: text

   corner port  check paths  worst model  worst flat  largest diff  pin
   ss     fill  setup   152       256.49      256.61          8.46  u1/fill_in_data[12]
   ss     ring  setup     9      4325.64     4325.04          0.67  u1/ring_in_data[2]
   ss     fill  hold    152       225.55      225.18          5.80  u1/fill_in_data[12]
   ss     ring  hold      9      5486.10     5486.40          0.35  u1/ring_in_data[0]
   tt     fill  setup   152       475.22      475.30          8.81  u1/fill_in_data[12]
   tt     fill  hold    152       161.32      161.11          6.89  u1/fill_in_data[12]
   ff     fill  setup   152       598.06      598.09          7.18  u1/fill_in_data[12]
   ff     ring  setup     9      4634.85     4636.61          1.78  u1/ring_in_data[3]
   ff     fill  hold    152       115.32      115.33          7.29  u1/fill_in_data[12]
   two_instance_compare: 6 failures against 5.0 ps

On route-4 every row agreed within 1.64 ps (run record "Two-instance comparison on the routed database").
Why this one pin differs has not been traced.

Since ``make -k signoff`` stops nothing on a miss, it ran every step and
ended with the failing targets signoff-run, own-checks and two-instance.
With signoff/pending rewritten, the recording run ended:

.. code-block:: text

   SIGNOFF OPEN dsc (not signed off): 23 passed; open: ir, slack, clocks,
   electrical; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults, record

Lock is not applicable because the checkout had no locked copy beside it;
record is not applicable in a recording run.

Next work
---------

- The tag store gate enables: a later clock for the gates, an earlier clock
  for the compare registers, or an enable register in the RTL, with the
  report above as its reason.
- The last hold and slew misses by one more round of the ECO stage, once
  its reroute can be limited to the changed nets.
- The VSS drop at the east edge, and the two-instance pin, both untraced.
- The clock tree targets.
