ECO stage on route-4
====================

The ECO stage (``flow/eco.tcl``) was run to the end on route-4's routed
database (run record "Routed design and the first whole sign-off run"), as variant ``r4``, followed by finish and a whole
``signoff run``. The stage and finish ran with the flow scripts of commit
c568a9d. The sign-off ran from a checkout of e86c968, whose constraints still match
route-4's ports: the later ``scan_en_ring`` port (run record "Scan enable of chain 8") is
named by the constraints from f37322c on and is missing in route-4, and a
first attempt with those constraints failed to read them.

Net names
---------

The clock trunk and balance steps of route-4 gave a buffer and its output net
one name. A SPEF node of such a net (``name:index``) reads back as a pin of
the instance, so 288 clock nets lost their parasitics when the ECO stage read
its own extraction (1,001 STA-1652 warnings in the first attempt). The stage
now renames them first, and the clock steps name their nets apart
(commit 9024c77).

Detailed route
--------------

Routing the changed nets among the kept wires stopped three times in a row
with DRT-1231 (a pin without an access point), each time about 30 minutes
in, on pins of untouched flops. The pins were SE and D pins of tag store and
bank flops, and only one of the three had a new buffer beside it, so the
cause is not the new cells alone. The stage now routes every net afresh from
its guides, which took 95.6 minutes on eight threads and ended with no
violation (34,973 after the first pass, then 6,902, 5,816, 942, 214, 68, 44,
44, 3, 0).

Repair and result
-----------------

.. code-block:: text

   stage                          corner  setup WNS  setup TNS  hold WNS
   routed, before ECO             slow       -196.0    -2454.8     -25.3
   routed, before ECO             fast        168.4        0.0    -103.0
   after repair, estimated        slow          6.7        0.0      16.4
   after repair, estimated        fast        229.8        0.0       5.0
   after ECO                      slow       -140.8    -1494.2      15.4
   after ECO                      fast        208.3        0.0      -6.8

   cells: 2554 new (2554 buffers), 14 resized
   detailed route violations: 0

Hold came within 7 ps, with 4 endpoints left. Setup did not hold: the
repaired nets were timed on placement estimates, and the full reroute moved
every other wire as well. The worst path is the same as before the stage,
from the core reset synchronizer's output register to a tag store clock gate
enable. That register is clocked at 408 ps and the gate at 262 ps, and the
reset fans out through six buffers to all 128 tag gates, so the path needs
the register clocked earlier or a reset tree of its own, not more repair.

Whole sign-off run
------------------

``signoff run signoff/dsc.toml -D variant=r4 -j 8 --record`` took 37
minutes and ended ``SIGNOFF OPEN``: 22 checks pass, and rtl, drc, slack,
clocks and electrical are open, each with its row in signoff/pending.
runs/signoff.csv holds its figures.

.. list-table::
   :header-rows: 1

   * - check
     - route-4
     - route-4 after the ECO stage
   * - setup, mode func, SS
     - -196.0 ps, 70 endpoints
     - -140.8 ps, 50 endpoints
   * - hold, FF
     - -103.0 ps, 924 endpoints
     - -6.8 ps, 5 endpoints
   * - setup, mode shift, SS
     - -716.2 ps, 496 endpoints
     - -670.2 ps, 496 endpoints
   * - slew over 320 ps at SS
     - 696 pins
     - 152 pins, up to 531 ps
   * - capacitance
     - one output over
     - passes
   * - port register skew
     - 73 of 550 over 50 ps
     - 73 of 550 over 50 ps, up to 99.9 ps
   * - clock slew over 60 ps at TT
     - 129 pins
     - 129 pins, up to 174 ps
   * - DRC
     - 110 M6.W.2
     - 110 M6.W.2 (route-4's supply grid)
   * - rtl
     - 820 next states differ
     - 820 next states differ (route-4's synthesis)
   * - crossings
     - fail (names)
     - passes
   * - power on the workload
     - 86.3 mW
     - 86.3 mW
   * - static IR drop
     - passes
     - 1.81% (12.7 mV)

The drc and rtl misses belong to route-4's supply grid and synthesis, which
have been changed since (M7 straps, register arrays mapped to flip-flops);
neither change is on a routed database yet.

Own checks
----------

``make -o finish own-checks`` on the database after the ECO stage:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - Vt mix
     - pass
     - SLVT 425 of 74,489 cells (0.57%)
   * - pass-through latency
     - pass
     - every fill bit crosses exactly three flops
   * - clock tree
     - fail
     - insertion 487.2 ps (350), register skew 139.8 ps (80), fill port
       registers 81.4 ps apart (20)
   * - floorplan
     - fail
     - the check now wants chain 8 on ``scan_en_ring``, which route-4 lacks

Scan flush, the reset check, views and the two-instance comparison were not
run on this database.
