Clean build route-7
===================

Run route-7 is ``make -k signoff`` on an empty build folder, with the
outline, power grid and clock tree rebuilt, the tag store gate enables
changed in the RTL, the output chains moved with their port registers, and
the ECO stage repairing to wider margins. Synthesis, floorplan, placement,
the clock tree and global route ran at commit f31c631 (``make grt``), and
``make -k -j4 signoff`` then went on from global route at 05d8841, whose
changes after f31c631 lie in the ECO stage, the route thread count, the
views and the documents. The stage stamps of the earlier stages matched, so
their results were kept.

Changes
-------

- Outline. The die is 206.388 x 147.420 um (30,426 um2), sized by
  ``scripts/die_size.py`` on the frozen netlist, and reads 54.1% at the
  floorplan. Route-6's die, sized on the first synthesis, read 55.8%.
- Power grid. The M7, M8 and M9 straps are fitted to the core, so the outer
  straps of both nets lie equally far inside opposite edges, and M8 and M9
  are twice as dense (run record "Clean build route-6" found VSS at 2.41% at the east edge,
  where the last VSS straps lay 21 um inside the core).
- Clock gates. Each gate drives its registers directly from their centre, at
  the leaf level of the register tree, split to at most 20 registers and
  sized to them (run record "Clock gates at the leaf level").
- Tag store enables. The entry clock gates open without the tag compare, a
  change after the RTL freeze (row R18 of the design review). The bench and
  the lookup pipeline model pass on it.
- Port chains. The buffers and inverters between an output register and its
  pin move with the register (run record "Two-instance comparison: the port wire of fill_out_data[12]"), and the views time every
  clocked output again at its pin.
- ECO stage. Hold is repaired to 10 ps, and slew and capacitance to 10% under
  their limits (run record "ECO stage margins and a reroute of the changed nets").

Global route
------------

To judge the clock tree and the RTL change apart from the outline, the old
tree and RTL were first taken through global route on the new outline
(``oldtree``, at 0cb9be5). Stage reports at global route, SS unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - oldtree
     - route-7
   * - setup WNS and TNS
     - -45.1 ps, -2,016 ps
     - -147.8 ps, -2,792 ps
     - no miss (worst +6.3 ps)
   * - worst setup endpoint
     - tag store gate enable
     - tag store gate enable
     - ``u_walker.high_clip[1][16]``
   * - worst hold, both corners
     - -33.6 ps
     - -79.5 ps
     - -9.5 ps
   * - delay buffers and hold buffers of the tree stage
     - 261 and 2,887
     - 1,631 and 2,218
     - 50 and 3,173
   * - global route
     - 12 extra iterations, 617,439 um
     - 24 extra iterations, 662,494 um
     - 5 extra iterations, 578,010 um

No global route overflowed. On the new outline the old tree balanced its
gated branches with 1,560 delay buffers at early leaves, and setup at the
tag store gate enables fell to -147.8 ps. Route-7's tree put the latest
register at 405 ps (``u_banks.bank[0].u_sram.write_data_q[52]``, global
route estimate with the 5% derate).

Stages
------

.. code-block:: text

   stage              minutes  notes
   synthesis              5.5  62,600 cells, 12,888 flops
   floorplan              5.8  54.1% utilization
   placement             25.9  no setup miss (estimated, ideal clocks), worst +52.5 ps
   clock tree            16.4  507 gates; 41 + 9 delay buffers; 3,173 hold buffers
   global route          19.6  overflow 0 after 5 extra iterations
   detailed route        60.2  13.5 GB, 12 threads; 22,734 2,600 1,729 45 6 6 0 violations
   ECO stage             67    detailed route 56.1 min, 0 violations
   finish and GDS        about 12

Placement and the route stages shared the machine with other runs, which
slowed them. Detailed route left 460,377 um of wire and 712,128 vias, and
the ECO stage 460,621 um and 714,953 vias.

ECO stage
---------

From ``5_4_eco.rpt`` (OpenRCX parasitics at each corner, ps):

.. code-block:: text

   stage                        corner setup WNS  setup TNS  hold WNS
   routed, before ECO           slow       18.8        0.0     -19.0
   routed, before ECO           fast      198.6        0.0     -17.8
   routed, before ECO           all   0 setup and 31 hold endpoints failing
   after repair, estimated      slow       18.8        0.0      19.1
   after repair, estimated      fast      198.8        0.0      10.0
   after ECO                    slow       13.0        0.0      18.2
   after ECO                    fast      189.3        0.0       5.0
   after ECO                    all   0 setup and 0 hold endpoints failing

   margins: setup 5 ps, hold 10 ps, slew 10%, capacitance 10%
   cells: 578 new (578 buffers), 6 resized
   nets: 1132 changed, every net routed again from its guides
   detailed route violations: 0

The routed database met setup before the ECO stage, so the stage only
repaired hold and slew. The hold margin of 10 ps left 5.0 ps at FF after the
reroute, against -0.3 ps on route-6 with a margin of 5 ps.

Whole sign-off run
------------------

Within ``make -k signoff``, ``signoff run`` ended ``SIGNOFF FAIL``. Its
pending list had been written before the run from the ECO stage's figures,
without rows for slack and electrical, and runs/signoff.csv still held
route-6's figures. signoff/pending was then given those two rows, and
``signoff run signoff/dsc.toml -D variant=base -j 8 --record`` on the same
database wrote runs/signoff.csv. That run ended ``SIGNOFF OPEN``, with 25
checks passing and slack, clocks and electrical open.

.. list-table::
   :header-rows: 1

   * - check
     - route-6
     - route-7
   * - setup, mode func, SS
     - -18.3 ps, 6 endpoints (tag store gate enables)
     - -4.4 ps, 7 endpoints (from ``vox_ready``)
   * - hold
     - -0.3 ps at FF, 1 endpoint
     - passes, worst +5.0 ps
   * - slew over 320 ps at SS
     - 3 pins, up to 329.2 ps
     - 9 pins, up to 343.0 ps
   * - clock slew over 60 ps at TT
     - 13 pins, up to 69.8 ps
     - 114 pins, up to 85.9 ps
   * - static IR drop
     - VDD 1.78%, VSS 2.41%
     - VDD 1.69%, VSS 1.63%
   * - DRC, LVS
     - pass
     - pass
   * - power on the workload
     - 85.5 mW
     - 82.0 mW
   * - standard-cell area
     - 10,677 um2
     - 10,024 um2
   * - wire
     - 491,930 um
     - 460,620 um

The seven setup misses start at ``vox_ready``, whose input delay of 450 ps
counts from the register at the mean clock arrival. signoff extracts the
layout again and finds that register again (``u_prefetch.u_tags.entry[57]``
at 354.7 ps), while the ECO stage timed the port against the register that
the clock tree stage had chosen and read +13.0 ps. The path then fans out
from a BUFx10 to 79 loads of the output FIFO:

.. code-block:: text

   0.3547            input external delay reference (entry[57].count_q[0]/CLK)
   0.8435 v vox_ready (in)
   1.0321 v _065506_/Y        OAI21x1
   1.0813 v place5725/Y       BUFx10    fanout 79
   1.2472 ^ u_output.g_entry[2].stored[53]/D
   1.2964 ^ .../CLK behind u_output.g_entry[2].u_gate.u_icg_part_3
   -0.0044 slack (VIOLATED)

The nine slew misses lie on nets that the ECO stage repaired to 288 ps on
estimated wires and that came out longer after its reroute. The clock slew
misses are in the ring registers (worst ``u_ring.u_link.ring_cfg[20]``,
85.9 ps at TT) and behind tag store gates, where an ICGx5 drives up to 20
registers; the ring clock enters on ``ring_clk_in`` with no buffer at the
pin, whose net read 197 ps of slew at SS at global route.

Own checks and the rest of make signoff
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - Vt mix
     - pass
     - SLVT 18 of 64,689 cells (0.03%)
   * - pass-through latency
     - pass
     - 152 fill bits, each through exactly three flops
   * - floorplan
     - pass
     - aspect ratio 1.40, utilization 54.10% at the floorplan, 162 pin twins
       matched, 12,884 scan flops in nine chains
   * - clock tree
     - fail
     - insertion 381.4 ps (350), fill port registers 23.0 ps apart (20);
       register skew 76.8 ps passes; ring clock insertion 250.6 ps, skew
       23.4 ps
   * - scan flush
     - pass
     - 12,884 scan flops in nine chains on the final netlist, no wrong state
       or scan-out bit
   * - reset check
     - pass
     - no control output unknown after reset
   * - two-instance comparison
     - pass
     - every boundary path within 2.6 ps at SS, TT and FF (fill bus within
       0.6 ps, ring setup 2.55 ps at SS)

Open after route-7
------------------

- The port budget at ``vox_ready``: the ECO stage should read the SDC again
  after its own extraction, so that it times ports against the same
  reference register as signoff.
- Slew after the ECO reroute: a second repair on extracted parasitics, by
  sizing in place, would take the nine pins under the limit without another
  reroute.
- Clock slew and insertion: a buffer at ``ring_clk_in``, smaller gate
  groups behind the tag store and a stronger root stage. Each was found from
  this run's reports and none has been tried.
- The fill port spread of 23.0 ps: the mirrored branches for the west and
  east port registers that the plan describes are not built yet.
