Clean build route-8
===================

Run route-8 is ``make -k finish`` on an empty build folder at commit
059fadb, on a new machine, followed by the hold swap stage of 4be1902 and
``make -k -j4 signoff SIGNOFF_FLAGS=--record``. The hold swap stage was
added after the first whole signoff run on this database, which missed hold
by 0.2 ps at one endpoint. The stage stamps of synthesis through the ECO
stage matched, so their results were kept, and the ECO stage's result was
copied by hand to the output name that the stage's recipe now writes.
Synthesis, floorplan, placement, the clock tree and global and detailed
routing have the same inputs as route-7, and the placed database has the
same hash as a CI run at d7e05ad. The changes lie in the ECO stage.

Changes
-------

- Port budgets. The ECO stage reads the flow SDC again after each
  extraction, with the clock tree marked as built, so that input and output
  budgets count from the same reference register as signoff. On route-7's
  final database this gave signoff's -4.4 ps at ``vox_ready`` exactly, where
  the stage had read +13.0 ps.
- Rounds. The stage runs in rounds. Each round repairs on the extracted
  parasitics of the round before, reroutes and extracts, and writes its
  misses. Another round follows while a setup, hold or slew miss is left,
  up to three.
- Clock slew. The stage times the typical corner as well, at which the clock
  slew limit of 60 ps holds. In the first round a clock net whose worst pin
  reads over 54 ps is split between copies of its driver. Later rounds only
  size drivers up, since a new driver is timed on estimated wires until the
  next extraction.
- Data slew. A data net over 288 ps as extracted gets a buffer that takes
  its farthest loads.
- Threshold swaps. After the reroute, a cell on a path within 3 ps of a setup
  miss, and a driver of a pin over the slew limit, becomes its SLVT twin,
  which needs no new routing.

ECO stage
---------

The first round's database has the same hash as a first round run on
route-7's database before the session ended, so the stages before it
repeat exactly at the pinned thread counts. From ``5_4_eco_1.rpt``
(OpenRCX parasitics at each corner, ps):

.. code-block:: text

   stage                        corner setup WNS  setup TNS  hold WNS
   routed, before ECO           slow        4.9        0.0      -7.0
   routed, before ECO           fast      188.1        0.0     -10.4
   routed, before ECO           typical   125.8        0.0      -7.5
   after repair, estimated      slow       17.3        0.0      18.8
   after repair, estimated      fast      197.6        0.0      10.0
   after ECO                    slow       21.8        0.0       7.2
   after ECO                    fast      199.3        0.0     -10.2
   after ECO                    typical   139.3        0.0      -2.4
   after ECO                    all   0 setup and 34 hold endpoints failing

   cells: 1192 new (1130 buffers), 10 resized
   clock nets over 54.0 ps at typical: 73, 77 driver copies
   data nets split: 1 buffers for 30 nets over 288.0 ps at slow
   threshold swaps after the reroute: 0 for setup, 4 for slew
   left over the limits: 8 clock nets over 60 ps at typical, 2 data nets over 320 ps at slow
   detailed route violations: 0

Reading the SDC again moved setup at SS from +18.8 ps (route-7, SDC of
the clock tree stage) to +4.9 ps before the ECO, the figure that signoff
gives. The 34 hold misses after the first round are scan shift paths inside
tag store entries, where a gate copy (``eco_clock_split_66_0``) clocks its
registers 48.8 ps after the original gate's 26.1 ps, so that the shift
input of the next register sees an early launch. The eight clock nets left
over 60 ps are level-5 ``BUFx12f`` nets whose loads grew with the gate
copies.

The second and third rounds each started from the round before:

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS at SS
     - hold WNS at FF
     - hold endpoints failing
     - clock nets over 60 ps at TT
     - data nets over 320 ps at SS
     - new buffers
   * - detailed route
     - +4.9 ps
     - -10.4 ps
     - 15
     -
     -
     -
   * - round 1
     - +21.8 ps
     - -10.2 ps
     - 34
     - 8
     - 2
     - 1,130
   * - round 2
     - +22.4 ps
     - -7.8 ps
     - 15
     - 6
     - 0
     - 420
   * - round 3
     - +8.7 ps
     - -0.2 ps
     - 1
     - 5
     - 0
     - 214
   * - hold swap
     - +8.7 ps
     - +0.9 ps
     - 0
     - 5
     - 0
     - 0

Each round repaired hold to +10.0 ps at FF on estimated wires for the nets
that it changed, and every reroute took 10 to 18 ps of it back on short
scan shift paths between tag store entries. The third round left one, from
``u_prefetch.u_tags.entry[84].tag_q[2]`` to the scan input of
``entry[51].tag_q[3]``, whose gates are clocked 55 ps apart (224.1 and
279.3 ps at FF) in different branches of the tree:

.. code-block:: text

   0.2196 ^ u_prefetch.u_tags.entry[84].u_tag_gate.u_icg/GCLK (ICGx4)
   0.2547 v u_prefetch.u_tags.entry[84].tag_q[2]$_DFF_P_/QN (SDFHx1)
   0.2689 v hold12533/Y (BUFx2_ASAP7_75t_R)
   0.2805 v hold8749/Y (BUFx2_ASAP7_75t_R)
   0.2806 v u_prefetch.u_tags.entry[51].tag_q[3]$_DFF_P_/SI
   -0.0002   slack (VIOLATED)

A fourth round would have cost another hour and met the same reroute. The
new hold swap stage (``flow/hold_swap.tcl``) extracts the last round's
database, and changes a cell on each failing hold path to its slower
threshold twin, which has the same layout, wherever every path through it
keeps 15 ps of setup. It needs no routing:

.. code-block:: text

   before: setup 8.7 ps, hold -0.2 ps, 1 hold endpoints failing
   after: setup 8.7 ps, hold 0.9 ps, 0 hold endpoints failing
   cells swapped: 1
     u_prefetch.u_tags.entry[84].tag_q[2]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R

The ECO stage counts a clock net as over the limit when any clock pin on
it is, the clock inputs of clock gates included. signoff's clocks check
counts the 12,888 register and macro clock pins and found none over 60 ps
(59.89 ps at worst, ``u_prefetch.u_tags.entry[94].tag_q[4]``). The five
nets were not listed, so it is not known which of their pins are over the
limit. Since signoff finds no register or macro pin over it, they are
presumably clock gate inputs.

Stages
------

.. code-block:: text

   stage              minutes  notes
   synthesis              6
   floorplan              5
   placement             28
   clock tree            15
   global route          14    overflow 0 after 5 extra iterations
   detailed route        42    12 threads, 0 violations
   ECO round 1           58    detailed route 46.5 min
   ECO round 2           46    detailed route 34.0 min
   ECO round 3           54    detailed route 37.9 min
   hold swap              5
   finish and GDS         8

The machine was shared with trials of the clock tree stage on three
threads from the clock tree stage on.

Whole sign-off run
------------------

The first ``make -k -j4 signoff SIGNOFF_FLAGS=--record`` on the ECO stage's
database ended ``SIGNOFF FAIL``: 26 checks passed, slack was open on the
hold row, and clocks failed only because nothing failed under the pending
row for clock slew, which signoff wants removed. The hold swap stage of
4881978 then took hold to +0.9 ps, but it wrote the database with the wires
as OpenRCX had reordered them, and the GDS written from it lacked 14 M2
wires that the database held (signoff lvs, ``gds/wires``). Its run was
stopped there. The stage of 4be1902 puts the wires back from copies, as the
ECO stage does, and the final run is on its database.

.. code-block:: text

   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - route-7
     - route-8
   * - setup, mode func, SS
     - -4.4 ps, 7 endpoints (from ``vox_ready``)
     - +7.6 ps (from ``vox_ready``)
   * - hold
     - passes, worst +5.0 ps
     - passes, worst +0.9 ps at FF (a tag store scan input)
   * - slew over 320 ps at SS
     - 9 pins, up to 343.0 ps
     - none, worst 287.8 ps
   * - clock slew over 60 ps at TT
     - 114 pins, up to 85.9 ps
     - none, worst 59.89 ps
   * - port skew of ``clk`` at SS
     - passes
     - 22.7 ps (limit 50)
   * - static IR drop
     - VDD 1.69%, VSS 1.63%
     - VDD 1.69%, VSS 1.50%
   * - DRC, LVS
     - pass
     - pass
   * - power on the workload
     - 82.0 mW
     - 82.3 mW
   * - standard-cell area
     - 10,024 um2
     - 10,139 um2
   * - wire
     - 460,620 um
     - 463,574 um

Setup and slew now pass because the ECO stage times the port budgets
against signoff's reference register and repairs slew on extracted wires.
The clock slew passes at 59.89 ps, with 0.11 ps to spare, and hold at FF
with 0.9 ps, so both rest on the last picosecond.

signoff refuses ``--release`` in the same run as ``--record``, since a
release compares its figures with the record. ``signoff run
signoff/dsc.toml -D variant=base -j 12 --release --out
build/signoff/release`` then ran on the same database and ended:

.. code-block:: text

   SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and the rest of make signoff
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - Vt mix
     - pass
     - SLVT 25 of 65,937 cells (0.04%)
   * - pass-through latency
     - pass
     - 152 fill bits, each through exactly three flops
   * - floorplan
     - pass
     - aspect ratio 1.40, utilization 54.10% at the floorplan, 162 pin twins
       matched
   * - clock tree
     - fail
     - insertion 414.1 ps (350), register skew 108.9 ps (80), fill port
       registers 25.5 ps apart (20); ring clock insertion 250.1 ps, skew
       22.2 ps
   * - scan flush
     - pass
     - 12,884 scan flops in nine chains on the final netlist, no wrong state
       or scan-out bit
   * - reset check
     - pass
     - no control output unknown after reset
   * - two-instance comparison
     - pass
     - every boundary path within 2.55 ps at SS, TT and FF (fill bus within
       0.53 ps, ring setup 2.55 ps at SS)

The clock tree got worse than route-7's on the same tree. Its latest
register, ``u_prefetch.u_tags.entry[43].tag_q[11]`` at 414.1 ps, is clocked
by ``eco_clock_split_38_0``, an ``ICGx4`` copy of a tag store gate that the
first ECO round added to split a clock net over the slew limit. The copies
are timed on estimated wires until the next extraction, and each round only
sizes drivers after that, so nothing in the stage holds insertion or skew.
The same copies pushed the fill port registers apart. The clock tree of
run record "Clock tree in SLVT with a fill port tree" leaves no clock pin over 50 ps at TT at global
route on this placement, so the ECO stage should have no clock net to split
on it.

Open after route-8
------------------

- The clock tree targets, above. The next clean build takes the tree of
  run record "Clock tree in SLVT with a fill port tree" through routing and the ECO stage.
- The ECO stage times hold on estimated wires and loses 10 to 18 ps of it in
  every reroute. The hold swap stage mends the last picosecond or so without
  routing, but only where a slower twin keeps the setup margin.
