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
  are twice as dense (:doc:`14-route-6` found VSS at 2.41% at the east edge,
  where the last VSS straps lay 21 um inside the core).
- Clock gates. Each gate drives its registers directly from their centre, at
  the leaf level of the register tree, split to at most 20 registers and
  sized to them (:doc:`15-clock-gates`).
- Tag store enables. The entry clock gates open without the tag compare, a
  change after the RTL freeze (row R18 of the design review). The bench and
  the lookup pipeline model pass on it.
- Port chains. The buffers and inverters between an output register and its
  pin move with the register (:doc:`17-port-wire`), and the views time every
  clocked output again at its pin.
- ECO stage. Hold is repaired to 10 ps, and slew and capacitance to 10% under
  their limits (:doc:`19-eco-changed-nets`).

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
