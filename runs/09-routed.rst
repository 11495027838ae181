Routed design and the first whole sign-off run
===============================================

Run route-4 (commit 87b16e6, clock tree and global route in
run record "Clock trunk, SRAM taps and leaf balance") is the first full-size ``dsc`` routed to GDS. The
finish stage ran with commit e2bf173, which renames the nets that share a
name with an instance before the netlist is written. Setup and hold were not
repaired after global routing, so this database carries those misses. The
ECO stage that repairs them on the routed database is described at the end.

Detailed route
--------------

Detailed routing took 73.5 minutes on eight threads (13.8 GB peak) and
ended with no violation:

.. code-block:: text

   iteration     0       1      2    3   4   5  6  7
   violations 31,856  5,543  4,814  561  72  18  3  0

The routed wirelength is 561,825 um. After filler cells the core is 61%
utilized (17,142 um2 of cells and macros), with 76,780 standard cells
before fill.

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - scan flush (``make scan-flush``)
     - pass
     - nine chains, 12,909 flops, 3,112 shifts, no wrong state or scan-out bit
   * - reset check (``make reset-check``)
     - pass
     - no control output unknown after reset
   * - Vt mix
     - pass
     - SLVT 416 of 71,935 cells (0.58%)
   * - pass-through latency
     - pass
     - all 152 fill bits cross exactly three flops
   * - floorplan and pin twins
     - pass
     - aspect 1.400, 55.7% at the floorplan, 162 twins matched
   * - clock tree
     - fail
     - insertion 457.8 ps (350), register skew 141.3 ps (80), fill port
       registers 83.5 ps apart (20)

The latest clock pin is an SRAM's. The shared buffer of the four banks on
one tap drives a net of about 130 um half-perimeter, which routed at twice
that, so the banks are clocked after their input registers instead of
80 ps before. The fill port registers behind the latest delay buffers read
455.7 ps, against 372 to 396 ps for the rest.

Whole sign-off run
------------------

``signoff run signoff/dsc.toml -j 8 --record`` on route-4 took 41 minutes
and ended ``SIGNOFF FAIL``: 22 checks pass, six fail, and frozen, antenna,
rebuilt, levels, faults and record do not apply. runs/signoff.csv holds its
figures.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - what failed
   * - slack
     - fail
     - setup -196 ps in mode func at SS, from the reset synchronizer to a tag
       store clock gate enable (70 endpoints); hold -103 ps at FF at SRAM
       bank 7's write data (924 endpoints); in mode shift, ``scan_en`` to the
       ring flops' SE pins, -716 ps against the 1 ns bound (496 endpoints)
   * - clocks
     - fail
     - 73 of 550 port registers over 50 ps from the mean arrival; 129 clock
       pins over 60 ps slew at TT
   * - electrical
     - fail
     - 696 pins over the 320 ps slew limit at SS, behind one ``INVx8`` with
       63 loads; one output 0.7 fF over its capacitance limit
   * - drc
     - fail
     - 110 markers of M6.W.2 (M6 wider than 640 nm) at the stacked supply
       vias from M5 to M8, whose M6 pads are 1.57 um tall
   * - rtl
     - fail
     - 793 RTL registers without a partner in the final netlist, 820 next
       states and 408 SRAM inputs that differ
   * - crossings
     - fail
     - the status levels of the ring core are registers named ``armed`` and
       ``busy_held``, and the list named the port ``core_status``. With the
       names corrected (commit 0e4eac0), ``--only crossings`` passes.

The power is 86.3 mW on the resident workload, and the static drop passes
the 2% limit. LVS, routing, placement, grid and the netlist proofs against
the synthesized netlist pass, and the bench passes on both netlists.

The rtl failure needs study. The final netlist is proved equal to the
synthesized one and both run the bench clean, so the pairing of registers
between the RTL and the netlist is the first suspect, not the logic.

Hand-off views and two-instance comparison
------------------------------------------

``make views`` built the GDS, abstract LEF, netlist, pin order, SDC and the
Liberty and SPEF views at SS, TT and FF from the routed database. The
two-instance comparison (``make two-instance``) then failed on 966 rows:

.. code-block:: text

   corner check paths  worst model  worst flat  largest diff  pin
   ss     setup   161       273.91      -49.14       5201.41  u1/ring_in_data[7]
   ss     hold    161       196.83    -5134.76      10628.57  u1/ring_in_data[7]

Fill port setup rows differ by 230 to 290 ps, and the ring rows by 5 to
10 ns. On the placed database with ideal clocks the same comparison agreed
within 1.0 ps (run record "Two-instance model comparison on the placed database"), so the difference comes with the
propagated clock: the ring rows look like a clock edge taken the other way
on one side, and the fill rows like the insertion delay counted once in the
model and once more, or not at all, in the flat run. Both were traced later
to the comparison's own top nets and to two faults of the models
(run record "Two-instance comparison on the routed database").

ECO stage on the routed database
--------------------------------

``make eco`` (``flow/eco.tcl``, between detailed routing and finish) was run
on route-4's routed database, as variant ``eco`` of the same commit. With
OpenRCX parasitics at both corners it first found the misses that signoff
reports (setup -195.9 ps, hold -103.0 ps), then repaired design rules,
setup and hold, timing the changed nets on placement estimates:

.. code-block:: text

   repair design   107 buffers in 122 nets, 7 cells resized
   repair setup    52 endpoints, 3 buffers, 8 cells resized   worst setup +14.9 ps (5 ps margin)
   repair hold     1,240 endpoints, one pass                   worst hold   +5.0 ps (5 ps margin)
   in all          2,552 new buffers, 15 resized cells, 4,541 nets to reroute, 69,673 wires kept

Its detailed route reached 1,521 violations after two passes, then stopped
on two scan-enable pins without an access point (DRT-1231). The stage
destroyed those two nets' wires and started the detailed route again from
its first pass, as written. That second route was stopped unfinished when
this record was committed. The ECO stage was run to the end on route-4
later, in run record "ECO stage on route-4".
