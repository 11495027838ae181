===============================
Sabzevar-DSC integration notes
===============================

The SoC places four copies of ``dsc`` in a row, abutted east edge to west edge,
and each renders a quarter of the display volume's bricks. The fill bus and
the configuration ring run through the row from west to east. The port and
register details are in the Sabzevar-DSC interface document.


Abutment
========

Every ``fill_out_*`` and ``ring_out_*`` pin on the east edge sits at the same
offset and on the same layer (M4 or M6) as its ``fill_in_*`` or ``ring_in_*``
twin on the west edge, so the copies connect by abutment with no routing
between them. The memory controller drives ``fill_in_*`` of the west-most
copy, and the ring master drives its ``ring_clk_in`` and ``ring_in_*``. The
``fill_out_*`` pins of the east-most copy are not used and may be left
unconnected. Its ``ring_clk_out`` and ``ring_out_*`` return to the ring master,
which receives read data there.

The fill bus takes three cycles through each copy, so a beat reaches the
fourth copy nine cycles after the first and leaves it twelve cycles after. The
latency is the same in all copies and does not depend on reset or traffic.
Each side of a boundary is timed with 350 ps of external delay. The clock
latency at the west and east port registers must agree within 20 ps in each
copy, so a boundary path between two copies leaves about 300 ps of the cycle
for the difference in clock arrival between neighbours.

The ring delays by one ring clock per copy, and ``ring_out_*`` is launched on
the falling edge, so hold across a boundary does not depend on the ring clock
insertion of either copy.


Memory controller
=================

The memory controller takes requests from the ``req_*`` port of each copy
and answers each accepted request with all eight beats of the block, sent on
the fill bus after the request was accepted. It may answer several requests
for one block with a single delivery only if all of them were accepted before
the first beat of that delivery was sent. Beats may come in any order and may
interleave with other blocks. A copy requests a block once for each miss and
never repeats or withdraws a request except when it is reset, so every
accepted request must be answered.


Clock, resets and power
=======================

The ``clk`` pin is at the southwest corner, where the SoC clock spine taps each
copy. ``rst_n`` and ``ring_rst_n`` sit beside it on the south edge. Both are
asynchronous and are synchronized inside the block, and each copy may be
reset alone without stopping the fill bus for the others.

The supply pins are the M9 straps of the block's M7 to M9 mesh. Signals use
M1 to M7. The block's static IR-drop limit of 2% per rail is measured from
its supply pins, so the drop of the SoC grid above it adds to this and
must be budgeted at the SoC level.


Scan
====

The 20 scan pins sit on the south edge beside the resets. Chains 0 to 7
shift on ``clk`` under ``scan_en``, which also opens the clock gates, and
chain 8 shifts on the ring clock under ``scan_en_ring``. Each enable is
timed with 450 ps of input delay against the clock of its own chains, so the
SoC drives ``scan_en`` against each copy's ``clk`` and ``scan_en_ring``
against its ``ring_clk_in``. Both must be low in functional operation. If the
SoC drives both from one test enable, its own shift constraints must time that
enable to both clocks.


Ring addressing
===============

The copies are addressed by position. A frame with hop count ``h`` is executed
by copy ``h``, counting the west-most copy as 0, and a frame with the
broadcast flag set is executed by all four. In normal use the SoC:

- writes each copy's BRICKS register separately, with its quarter of the
  bricks,
- writes the other configuration registers and the weight table by broadcast,
  128 table frames for a full table,
- starts a volume with one broadcast volume start frame,
- reads STATUS of each copy to see whether a command was dropped.


Volume start
============

All four copies must start together, with one broadcast volume start. The
SoC first waits until STATUS bit 0 is low in all four copies, and only then
until the memory controller reports no request outstanding. The order
matters: a copy stays busy while a request of its volume waits at
``req_valid``, even when another copy's delivery has already filled the
block, and the controller does not count a request that it has not accepted.
A start is dropped by a copy that is still busy or in reset, and STATUS bit 2
records it. A table write is dropped in the same way by a busy copy, so the
weight table must be loaded while all copies are idle.

Only ``slot[0]`` is carried in the fill tag, and it keeps a late beat of the
previous volume from matching a new miss. A start for a new slot must
therefore change ``slot[0]``, so consecutive volumes alternate between even
and odd slots, and no beat may arrive two volume starts late, which the wait
for the memory controller ensures. Where a new slot keeps ``slot[0]``, the
start must also wait until the fill bus is clean, three cycles per copy after
the last beat, so that no beat of the previous volume is left to match.

A start that renders the same slot again keeps the tag store, and the resident
workload uses it.


Hand-off views
==============

``make views`` writes the views below into ``build/views`` from the routed
database (``6_final.odb`` and ``6_final.gds`` of the flow). Each corner's
model and SPEF come from an OpenROAD session of their own, with only that
corner's libraries loaded and the parasitics extracted in that session.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - file
     - contents
     - state
   * - ``dsc.gds``
     - full layout of ``dsc``, the flow's final GDS
     - route-4
   * - ``dsc.lef``
     - abstract: outline, pins and obstructions
     - route-4
   * - ``dsc_ss.lib``, ``dsc_tt.lib``, ``dsc_ff.lib``
     - timing models of the ``func`` mode
     - route-4
   * - ``dsc_ss_early.lib`` and so on
     - the same models with early clock-to-output arcs, for hold
     - route-4
   * - ``dsc.pins``
     - edge, order, layer and offset of every signal pin
     - route-4
   * - ``dsc.v``
     - netlist, without taps, fillers and decaps
     - route-4
   * - ``dsc_ss.spef`` and so on
     - parasitics of each corner
     - route-4
   * - ``dsc_func.sdc``, ``dsc_shift.sdc``
     - constraints of both modes, written back by the timer at SS
     - route-4

A top reads a model and its early copy together, for example
``read_liberty -max dsc_ss.lib`` and ``read_liberty -min dsc_ss_early.lib``.
Every clock-to-output arc of the model carries the late arrival, and the early
copy carries the early one, so that hold across a boundary is not read
optimistically. Check arcs are the same in both.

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

The comparison has been run on the placed database, with placement
parasitics and ideal clocks, and every boundary path agreed within 1.0 ps
(run record "Two-instance model comparison on the placed database"). With a
trial clock tree on the same placement the fill bus still agreed within
1 ps, but the ring rows were about 70 ps apart, because the forwarded ring
clock crosses the boundary on about 34 fF of wire behind one BUFx2.

On the routed database of route-4, with the forwarded clock timed again and
the input capacitance ranges in the models, every boundary path agrees within
1.7 ps at each corner (run record "Two-instance comparison on the routed
database"). On route-6, with every clocked output timed again at its pin,
every boundary path agrees within 4.6 ps (run record "Two-instance
comparison: the port wire of fill_out_data[12]"). The ring rows still rest on
the forwarded clock's single BUFx2 behind about 2.6 kOhm of wire and read up
to 4.6 ps apart at SS, and a buffer at each of the two pins would make them
far less sensitive to the model.
