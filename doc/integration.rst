===============================
Sabzevar-DSC integration notes
===============================

The SoC places four copies of ``dsc`` in a row, abutted east edge to west edge,
and each renders a quarter of the display volume's bricks. The fill bus and
the configuration ring enter each copy on its west edge and leave it on its
east edge, so the row needs no routing between copies. Each copy has its own
fill request port on the north edge and its own voxel stream on the south
edge, and takes ``clk`` from the SoC clock spine at its southwest corner. The
ports and registers are specified in the Sabzevar-DSC interface document.
An SoC that needs 125 Mvoxel/s uses the derivative ``dsc8`` instead, whose
differences are given in the last section.

Figures below name the run that made them. Release 1.1 is the layout of
route-10, built from flow sources at commit c6855d8 on a die of
206.388 x 147.420 um (run record "Clean build route-10"). Route-11 is the same
layout rebuilt from an empty build folder at the later commit 4068054, with
the same result (run record "Clean build route-11"). Its GDS and netlist have
route-10's SHA-256, and its views, which are the ones committed in
``views/``, differ from route-10's only in the header that names the run and
the commit. Figures of route-11 therefore hold for release 1.1. Release 1.0
is the database of route-8, whose clock tree missed the insertion, skew and
fill port latency targets.


Abutment and pins
=================

Pin positions are set by ``flow/pins.tcl`` from the die outline, and the
placer snaps each pin to its track. The pin order file ``dsc.pins`` of each
run gives the edge, order, layer and offset of every signal pin, measured at
the pin's centre from the die's lower left corner.

- On the west edge, the ring pins start at y = 12 um and the fill bus is
  centred on the die height. Pins follow each other at 0.576 um and alternate
  between M4 and M6, starting on M4, so each layer keeps 1.152 um between its
  own pins.
- Every east pin is placed at the die width with the layer and offset of its
  west twin (``fill_out_*`` of ``fill_in_*``, ``ring_out_*`` of ``ring_in_*``
  and ``ring_clk_out`` of ``ring_clk_in``). The east edge of one copy therefore
  matches the west edge of the next pin for pin.
- The north and south groups lie on M5 at a pitch of 1.152 um. ``req_*`` and
  ``vox_*`` are centred on the die width. ``clk``, ``rst_n`` and
  ``ring_rst_n`` start at x = 3 um and the scan pins at x = 8 um, so these
  keep their place when the outline changes.

Within a group, pins follow the order of the ports in the script and then
ascending bit order. In route-11 the groups lie as below (``views/dsc.pins``).

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 20 20

   * - pins, in order
     - edge
     - layer
     - placed by
     - route-11 offset (um)
   * - ``ring_in_valid``, ``ring_in_data`` bits 0 to 7, ``ring_clk_in``
     - west
     - M4, M6 alternating
     - from y = 12 um
     - 12.012 to 17.168
   * - ``fill_in_valid``, ``fill_in_beat``, ``fill_in_tag``,
       ``fill_in_data``, each from bit 0
     - west
     - M4, M6 alternating
     - centred on die height
     - 29.916 to 116.880
   * - ``ring_out_*``, ``ring_clk_out``, ``fill_out_*``
     - east
     - as the west twin
     - west twin's offset
     - as the west twin
   * - ``req_valid``, ``req_ready``, ``req_addr`` from bit 0
     - north
     - M5
     - centred on die width
     - 88.236 to 117.036
   * - ``clk``, ``rst_n``, ``ring_rst_n``
     - south
     - M5
     - from x = 3 um
     - 2.988, 4.140, 5.292
   * - ``scan_en``, ``scan_en_ring``, ``scan_in`` and ``scan_out`` from bit 0
     - south
     - M5
     - from x = 8 um
     - 7.980 to 29.868
   * - ``vox_valid``, ``vox_ready``, ``vox_data`` from bit 0
     - south
     - M5
     - centred on die width
     - 65.196 to 140.076

The floorplan check of route-11 matched all 162 west pins to their east
twins in layer and offset, with none unmatched. When the outline changes, the
fill bus, ``req_*`` and ``vox_*`` move with the die size, and the other groups
keep their offsets.


Fill bus
========

The memory controller drives ``fill_in_*`` of the west-most copy. Each copy
registers every beat at its west edge, near its centre and at its east edge,
with only the output buffers between the last register and the east pins, so
``fill_out_*`` in cycle ``c + 3`` equals ``fill_in_*`` in cycle ``c``. The
latency is three cycles of ``clk`` in every copy, whatever the traffic, and
the three registers have no reset. A beat that enters the row in cycle ``c``
reaches the fourth copy's west edge in cycle ``c + 9`` and leaves it in cycle
``c + 12``. In route-11 the pass-through check traced all 152 bits of the bus
through exactly three flops each. The ``fill_out_*`` pins of the east-most
copy are not used and may be left unconnected.

The pass-through registers power up unknown. ``fill_out_valid`` of the
east-most copy is known 12 cycles after ``fill_in_valid`` of the west-most copy
has been low.

Each side of a boundary is timed with 350 ps of external delay, counted from
the mean clock arrival at the copy's registers. A path between two copies is
the sum of one output side and one input side, at most 700 ps, which leaves
about 300 ps of the cycle for the difference in clock arrival between
neighbours. Because every copy is the same layout, that difference is the
skew between the SoC's taps of the two copies, plus the spread of latency
among the fill port registers inside one copy. The specification limits that
spread to 20 ps. In route-11 the fill port registers are clocked between
252.8 and 256.8 ps at SS, a spread of 4.0 ps (route-9 5.6 ps, route-8
25.5 ps, route-7 23.0 ps, route-6 26.5 ps).


Clock
=====

``clk`` enters on M5 at the west end of the south edge, where the SoC clock
spine taps each copy. A buffered trunk runs from the pin to the die centre and
the tree hangs from it, so the SoC sees one clock pin with a fixed insertion
delay behind it. ``clk`` runs at 1.0 GHz in ``func`` and 100 MHz in
``shift``.

The Liberty models carry the insertion delay of each clock as minimum and
maximum clock tree path arcs on its pin. In the route-11 models in
``views/`` (rising edge, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20

   * - pin
     - corner
     - earliest sink
     - latest sink
   * - ``clk``
     - SS
     - 206.4
     - 273.5
   * - ``clk``
     - TT
     - 166.1
     - 221.0
   * - ``clk``
     - FF
     - 145.2
     - 194.2
   * - ``ring_clk_in``
     - SS
     - 159.8
     - 180.8
   * - ``ring_clk_in``
     - TT
     - 126.1
     - 144.8
   * - ``ring_clk_in``
     - FF
     - 109.5
     - 128.1

The bank and weight table clock pins have only a typical macro model, so
figures at SS and FF that rest on their load are estimates. In route-11 the
own clock check, at SS without derates, reads an insertion of 288.4 ps
against 350 ps and a skew of 58.1 ps over every sink against 80 ps. The
register skew is the same 58.1 ps, and the SRAM clock pins are reached at
243.3 to 263.2 ps. The ring clock reaches its registers within 187.8 ps, with
27.6 ps of skew. Route-9 read an insertion of 299.9 ps and a register skew of
55.8 ps, but its banks were clocked ahead of their registers, and its skew
over every sink was 126.4 ps. Release 1.0, from route-8, had a tree that
missed insertion and register skew (414.1 and 108.9 ps) and models with
later clocks (398.4 ps at SS for the latest sink). The models of the run that
is handed over are the ones to use.


Configuration ring
==================

The ring master drives ``ring_clk_in``, ``ring_in_valid`` and
``ring_in_data`` of the west-most copy and receives ``ring_clk_out``,
``ring_out_valid`` and ``ring_out_data`` of the east-most copy, where read
data comes back. ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``.

Each copy forwards its ring clock. ``ring_clk_out`` is ``ring_clk_in``
through buffers, with no gate and no reset, so it runs whenever
``ring_clk_in`` runs. The models carry it as a combinational arc from
``ring_clk_in``. In the route-11 SS model the rising edge takes 129.8 ps at
1.44 fF and 134.0 ps at 2.88 fF, which bracket a neighbour's ``ring_clk_in``
pin (2.03 to 2.60 fF in the same model). Input is captured on the rising
edge of ``ring_clk`` at the west edge, and ``ring_out_*`` is launched on the falling
edge at the east edge. The next copy therefore sees its data change half a
period away from its own capture edge, and hold across the boundary does not
depend on the ring clock insertion of either copy. Both sides are timed with
4 ns of external delay at the pins, and each copy delays the ring by one
ring clock, four in the row.

``ring_rst_n`` returns the registers of one copy to their defaults and holds
its ``ring_out_valid`` low. After release the copy forwards nothing until it
has seen ``ring_in_valid`` low, so while one copy is in ring reset the copies
east of it receive no frames, and a frame cut by the reset is dropped by
every copy after it.

The copies are addressed by position. A frame with hop count ``h`` is executed
by copy ``h``, counting the west-most copy as 0, and a frame with the
broadcast flag set is executed by all four. In normal use the SoC:

- writes each copy's BRICKS register separately, with its quarter of the
  bricks,
- writes the other configuration registers and the weight table by broadcast,
  128 table frames for a full table,
- starts a volume with one broadcast volume start frame,
- reads STATUS of each copy to see whether a command was dropped.


Resets
======

Both resets are active low and asynchronous at the pins, and each passes
through a two-flop synchronizer in its own domain. Each must be held low for
at least three cycles of its own clock, which is 3 ns for ``rst_n`` at
1.0 GHz and 30 ns for ``ring_rst_n``. The logic has no power-on reset, so both
must be applied after power-up. The fill pass-through needs neither.

- ``rst_n`` clears the core of one copy. The pass-through goes on forwarding,
  so the other copies keep their fills. ``req_valid`` and ``vox_valid`` drop
  even in mid-transfer, so a request or voxel beat that was waiting is
  withdrawn.
- ``ring_rst_n`` clears the ring side of one copy, as described under
  Configuration ring. A running volume continues on the configuration that the
  core took at its start.

Each copy may be reset alone. The cycle-level rules of both resets are in the
interface document, section Resets.


Volumes and the weight table
============================

All four copies must start together, with one broadcast volume start. Before
it, the SoC checks that the previous volume has finished in this order:

1. Every copy has sent its last voxel.
2. STATUS of every copy reads bit 0 (core busy) and bit 3 (core command in
   flight) low. Bit 3 covers the few ring clocks after a start in which bit 0
   has not yet risen.
3. The memory controller reports no request outstanding.
4. If the new slot differs from the last one but has the same ``slot[0]``,
   the fill bus has been clean for 12 cycles after the last beat that entered
   the row, three cycles for each copy.

The order matters. A copy stays busy while a request of its volume waits at
``req_valid``, even when another copy's delivery has already filled the
block, and the controller does not count a request that it has not accepted.
Checking the controller first could miss that request, whose delivery would
then arrive during the next volume.

Only ``slot[0]`` is carried in the fill tag, and it keeps a late beat of the
previous volume from matching a new miss. Consecutive volumes should
therefore alternate between even and odd slots. Step 3 ensures that no beat
arrives two volume starts late, and step 4 that no beat of the previous slot
is left on the bus when ``slot[0]`` does not change. A start that renders the
same slot again keeps the tag store.

A start that reaches a copy that is busy, in reset or still handling another
command is dropped by that copy and sets its STATUS bit 2. The SoC reads STATUS of every copy after a start and
clears bit 2 by writing STATUS with bit 2 set.

The weight table is loaded only while all four copies are idle (steps 1 and 2
above), by 128 broadcast table write frames. A copy that is busy drops a
table write whole and sets STATUS bit 2, so the table stays fixed for the
whole of a volume. A table write ends before the tenth byte of the next frame, as
the interface document, section Core commands, bounds it, so no table frame
is dropped because of the one before it. After a load, the SoC reads STATUS bit 2
of every copy.


Memory controller
=================

The memory controller takes requests from the ``req_*`` port of each copy
and answers each accepted request with all eight beats of the block, sent on
the fill bus after the request was accepted. It may answer several requests
for one block with a single delivery only if all of them were accepted before
the first beat of that delivery was sent. Beats may come in any order and may
interleave with other blocks. A copy requests a block once for each miss and
never repeats or withdraws a request except when it is reset, so every
accepted request must be answered. Each side of the ``req_*`` port is timed
with 500 ps of external delay, and each side of the ``vox_*`` port with
450 ps.


Scan
====

The 20 scan pins sit on the south edge beside the resets. Flops are swapped
for scan flops after the floorplan and stitched into nine chains after global
placement (``flow/scan_stitch.tcl``). Chains 0 to 7 take the ``clk`` flops in
eight slices of equal count from west to east, and chain 8 takes the ring
flops. The lengths are set by the flop count of the netlist, and the order
within each chain by placement, so each run writes its chains to
``scan_chains.txt`` beside its databases. In route-11:

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 14 20

   * - chain
     - clock
     - enable
     - length
     - ``scan_out``
   * - 0, 2, 4, 6
     - ``clk``
     - ``scan_en``
     - 1,548
     - true
   * - 1, 3, 5, 7
     - ``clk``
     - ``scan_en``
     - 1,549
     - inverted
   * - 8
     - ``ring_clk``
     - ``scan_en_ring``
     - 496
     - true

The scan flops have only an inverting output, so a chain of odd length
returns its input inverted. Chain 8 begins with the nine ring output flops,
which capture on the falling edge. The four reset synchronizer flops are in no
chain. In route-11 the scan flush simulation shifted through all nine chains
(12,884 flops) on the final netlist with no wrong bit.

All chains shift at 100 MHz in mode ``shift``. ``scan_en`` also opens the
clock gates. Each enable, scan input and scan output is timed with 450 ps of
external delay against the clock of its own chains, so the SoC drives
``scan_en`` against each copy's ``clk`` and ``scan_en_ring`` against its
``ring_clk_in``. Both must be low in functional operation. If the SoC drives
both from one test enable, its own shift constraints must time that enable to
both clocks.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's grid
(``flow/pdn.tcl``), which runs in a mesh of M7, M8 and M9 over M5 and M6
straps and M1 and M2 rails. The M9 straps run north to south across the core,
VDD and VSS in turn, and the SoC grid connects to them. The block has no
supply ring. Signals use M1 to M7. In route-11 each net has 19 M9 straps,
1.6 um wide at a pitch of 10.8 um and spanning the core height
(y = 2.151 to 145.269 um). VDD and VSS alternate 5.4 um apart, with ground
first at the west edge (x = 2.494 um) and power last at the east edge
(x = 202.294 um). ``views/dsc.lef`` gives every position.

The static IR-drop limit of 2% per rail (12.6 mV at 0.63 V) is measured from
the block's M9 supply pins. The sign-off analysis gives its percentage of its
0.70 V supply, so its 1.70% on VDD in route-11 is 11.9 mV, which is 1.89% of
0.63 V. The drops of the levels add, so this 2% is the
block's share of the SoC's budget, and the SoC grid's drop to the M9 pins must
fit in what remains. The analysis takes the specification's 4 mW for each
bank and 2 mW for the weight table, not figures from the macro models. In
route-11 the drop was 1.70% on VDD and 1.51% on VSS, both worst at the
weight table (route-9 1.70% and 1.50%, route-8 1.69% and 1.50%, route-7
1.69% and 1.63%, and route-6, on the earlier grid, 1.78% and 2.41%).


Hand-off views
==============

``make views`` writes the views below into ``build/views`` from the routed
database (``6_final.odb`` and ``6_final.gds`` of the flow), together with
``source.txt``, which names the database, its checksum, the run and the
commit of the sources. The views of route-11 come from the database of commit
4068054, with extracted parasitics and propagated clocks.

The views of the release are committed in ``views/``, each with a header that
names the run and the commit. Those now committed are route-11's, which equal
release 1.1's apart from that header. The GDS, the netlist and the SPEF are not
committed, and ``views/manifest.txt`` gives their size and SHA-256 instead, so
that a rebuild from that commit can be compared with the release.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - file
     - contents and how it is built
   * - ``dsc.gds``
     - full layout, the flow's final GDS written again by KLayout without
       time stamps
   * - ``dsc.lef``
     - abstract written by ``write_abstract_lef`` from the final database:
       outline, signal pins on their layers (M4 and M6 west and east, M5 north
       and south), ``VDD`` and ``VSS`` on their M9 straps, and obstructions
       on the signal layers M1 to M7. The writer also obstructs M8, M9 and the
       Vt implants, and ``scripts/views_block.tcl`` drops those, so that the
       M9 supply pins stay reachable. M8 holds the block's own straps and
       must carry no SoC wiring over the block
   * - ``dsc_ss.lib``, ``dsc_tt.lib``, ``dsc_ff.lib``
     - timing models of mode ``func``, each written by ``write_timing_model``
       in an OpenROAD session of its own, with only that corner's standard
       cell libraries and the macros' typical ones loaded, from the ``func``
       constraints without ``set_driving_cell`` and with that corner's
       extracted parasitics
   * - ``dsc_ss_early.lib`` and so on
     - the same models with early clock-to-output arcs, for hold
   * - ``dsc.pins``
     - edge, order, layer and offset of every signal pin
   * - ``dsc.v``
     - netlist of the final database, without taps, fillers and decaps
   * - ``dsc_ss.spef`` and so on
     - parasitics extracted in each corner's session
   * - ``dsc_func.sdc``, ``dsc_shift.sdc``
     - constraints of both modes, read on the final database at SS with its
       parasitics and propagated clocks, and written back by the timer

The netlist is that of the last routed database. Route-11's netlist has the
SHA-256 of route-10's, and the whole sign-off run and the release run of
both ended ``SIGNOFF PASS``.

A top reads a model and its early copy together, for example
``read_liberty -max dsc_ss.lib`` and ``read_liberty -min dsc_ss_early.lib``.
Every clock-to-output arc of the model carries the late arrival, and the early
copy carries the early one, so that hold across a boundary is not read
optimistically. Check arcs are the same in both. With several corners loaded
in one session, ``write_timing_model`` gives every model the slow
clock-to-output arcs, which is why each corner has a session of its own.

The models are written without driving cells, because a driving cell on the
clock port would be counted into every arc. Each west input that has an east
twin is instead given the transition found at its twin's pin when the twin
drives that input, as in a row of copies. ``ring_clk_out`` has a
combinational arc from ``ring_clk_in``, so the ring clock passes through a
model at the top as it does through the copy. The delays and transitions of
every clocked output, the forwarded clock among them, are timed again in each
corner session at every load that a neighbour can put on the port. The table
that ``write_timing_model`` writes holds the driving cell's own transition
and load slope, so it leaves out the wire between the cell and the pin (on
route-6, 29 ps of transition at ``fill_out_data[12]`` and 24 ps of delay on
the forwarded clock at 92 fF). Each input carries a rise and fall capacitance
range, from its wire and the smallest and largest capacitance of its pins, so
that early analysis at the top takes the smallest, as flat timing does.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics. The bank and weight table macros have typical-only Liberty, which
serves at every corner, so the SS and FF models rest on typical data for the
macros, and figures that involve them are estimates.


Model acceptance
================

The Liberty models are accepted when a case of two abutted copies, timed once
with the models, agrees with the flattened, extracted two-instance netlist
within 5 ps on every boundary path at each of the three corners.
``make two-instance`` builds the case from the views. Copy 0's east outputs
drive copy 1's west inputs, including ``ring_clk_out`` into ``ring_clk_in``,
and both copies share ``clk`` and the resets. Each corner is timed in sta
twice, once with the models and once flat with both copies' netlists and
SPEF, and the worst setup and hold slack through every input of copy 1 that
copy 0 drives is compared. A difference above 5 ps, or a pin that either case
finds no path through, fails.

Both cases are timed without derates. A model arc is one delay and takes one
derate at the top, while flat timing derates every cell inside it, so with
derates the two would differ by the derate and not by the model. The nets
between the copies are top nets, which ``read_spef -path`` leaves without
parasitics, so the flat case gets them from both copies' port nets, joined
where the pins meet, in the units of the block's SPEF.

The comparison has been run on the placed database, with placement parasitics
and ideal clocks, and every boundary path agreed within 1.0 ps (run record
"Two-instance model comparison on the placed database"). With a trial clock
tree on the same placement the fill bus still agreed within 1 ps, but the ring
rows were about 70 ps apart, because the forwarded ring clock crosses the
boundary on about 34 fF of wire behind one BUFx2.

On the routed database of route-4, with the forwarded clock timed again and
the input capacitance ranges in the models, every boundary path agrees within
1.7 ps at each corner (run record "Two-instance comparison on the routed
database"). On route-6, with every clocked output timed again at its pin,
every boundary path agrees within 4.6 ps (run record "Two-instance comparison:
the port wire of fill_out_data[12]"). The ring rows still rest on the
forwarded clock's single BUFx2 behind about 2.6 kOhm of wire and read up to
4.6 ps apart at SS, and a buffer at each of the two pins would make them far
less sensitive to the model. On route-7, whose output chains move with their
port registers, every boundary path agrees within 2.6 ps at SS, TT and FF, and
the fill bus within 0.6 ps (run record "Clean build route-7"). On route-8
every boundary path agrees within 2.55 ps, and the fill bus within 0.53 ps
(run record "Clean build route-8"). On route-9 every boundary path agrees
within 0.85 ps, and the fill bus within 0.72 ps (run record "Clean build
route-9"). On route-11 every boundary path agrees within 1.25 ps at each
corner, and the fill bus within 0.72 ps (run record "Clean build route-11").
The largest difference is on the ring rows, at ``ring_in_valid`` for setup at
SS.


Derivative dsc8
===============

``dsc8`` is the same RTL hardened at eight range lanes, for an SoC that needs
125 Mvoxel/s. With its blocks resident it converts one voxel every 8 cycles of
``clk``, against 16 for ``dsc`` (run record "Derivative dsc8: trial netlist
and floorplan"). Its top module is also ``dsc``, with the same ports, clocks,
modes, budgets, ring protocol and volume rules, so the sections above apply
to it except where this section says otherwise. ``make LEVEL=dsc8 views``
writes its views into ``build/dsc8/views``, and ``make LEVEL=dsc8
views-commit`` copies them into ``views/dsc8/``. The figures below are from
its first full build, run dsc8-1, at commit ab804a3.

Outline and pins
----------------

The die is 212.058 x 151.470 um, with a core of 207.738 x 147.150 um, so
``dsc8`` is 5.670 um wider and 4.050 um taller than ``dsc``. The bank band,
the strips and the grid follow ``dsc``'s plan, with the wider channel and the
weight table placed for the eight lanes (Sabzevar-DSC plan, section
"Derivative dsc8").

``flow/pins.tcl`` places the pins as for ``dsc``, in the same order and on
the same layers. The groups that are centred on the die move with it, and
the others keep ``dsc``'s offsets (``build/dsc8/views/dsc.pins``):

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 18 18

   * - pins
     - edge
     - dsc8-1 offset (um)
     - route-11 offset (um)
     - change
   * - ``ring_in_*``, ``ring_clk_in`` and their east twins
     - west, east
     - 12.012 to 17.168
     - 12.012 to 17.168
     - none
   * - ``fill_in_*`` and their east twins
     - west, east
     - 31.980 to 118.928
     - 29.916 to 116.880
     - 2.048 to 2.064 um north
   * - ``req_*``
     - north
     - 91.068 to 119.868
     - 88.236 to 117.036
     - 2.832 um east
   * - ``clk``, ``rst_n``, ``ring_rst_n``
     - south
     - 2.988, 4.140, 5.292
     - 2.988, 4.140, 5.292
     - none
   * - ``scan_*``
     - south
     - 7.980 to 29.868
     - 7.980 to 29.868
     - none
   * - ``vox_*``
     - south
     - 68.028 to 142.908
     - 65.196 to 140.076
     - 2.832 um east

The floorplan check of dsc8-1 matched all 162 west pins to their east twins
in layer and offset, so four ``dsc8`` copies abut in a row exactly as four
``dsc`` copies do. A row must not mix the two levels. The ring pins would
meet, but every fill pin of ``dsc8`` sits about 2.05 um north of its place on
``dsc``, and the two outlines differ in height.

Both levels name the LEF macro and the Liberty cell ``dsc``, and their
libraries ``dsc_ss``, ``dsc_tt`` and so on. An SoC that used both levels
would have to rename one of them in every view.

The M9 supply straps keep ``dsc``'s width and pitch, 19 a net, 1.6 um wide at
10.8 um, but lie at other positions. Ground comes first at x = 5.329 um and
power last at x = 205.129 um (``build/dsc8/views/dsc.lef``).

Fill bus and clock
------------------

The pass-through is unchanged. The pass-through check of dsc8-1 traced all
152 bits of the bus through exactly three flops each, so ``fill_out_*``
follows ``fill_in_*`` by three cycles, as in ``dsc``, and a row of four
delays a beat by 12 cycles. The fill port registers are clocked between
267.6 and 273.7 ps at SS, a spread of 6.1 ps against 20 ps.

The own clock check of dsc8-1, at SS without derates, reads an insertion of
294.0 ps and a skew of 64.0 ps over every sink, with the SRAM clock pins at
245.8 to 282.7 ps. The ring clock reaches its registers within 196.6 ps, with
29.7 ps of skew. The clock tree path arcs of its models (rising edge, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20

   * - pin
     - corner
     - earliest sink
     - latest sink
   * - ``clk``
     - SS
     - 205.4
     - 279.1
   * - ``clk``
     - TT
     - 164.2
     - 225.7
   * - ``clk``
     - FF
     - 143.0
     - 198.7
   * - ``ring_clk_in``
     - SS
     - 159.8
     - 183.8
   * - ``ring_clk_in``
     - TT
     - 126.5
     - 148.8
   * - ``ring_clk_in``
     - FF
     - 109.8
     - 132.0

The latest ``clk`` sink is 5.6 ps later than on ``dsc`` at SS, so an SoC
that balances its spine taps against the models must use ``dsc8``'s. In the
SS model the forwarded ring clock takes 127.8 ps at 1.44 fF and 132.0 ps at
2.88 fF on its rising edge, and a neighbour's ``ring_clk_in`` pin is 2.03 to
2.60 fF.

The two-instance comparison of dsc8-1 agrees within 0.58 ps on every
boundary path at SS, TT and FF, and the fill bus within 0.44 ps.

Scan
----

``dsc8`` has 13,320 scan flops, 436 more than ``dsc``, in the same nine chains
on the same pins. Chains 0 to 7 hold 1,603 ``clk`` flops each, so every one
returns its input inverted. Chain 8 holds 496 ring flops, as on ``dsc``, and
returns its input true (``scan_chains.txt`` of dsc8-1). Test patterns for
``dsc`` therefore do not serve ``dsc8``.
