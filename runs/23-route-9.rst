Clean build route-9
===================

Run route-9 is ``make -k finish`` at commit d289809, followed by
``make -k -j4 signoff SIGNOFF_FLAGS=--record``. It started on an empty build
folder and took three tries, each of which ran the clock tree stage and all
after it again. It is the first full run with the clock tree stage of run record "Clock tree in
SLVT with a fill port tree" (variant ``mirror3`` there). Synthesis, floorplan
and placement have the same inputs as route-8, and the placed database has
route-8's hash, so the changes lie in the clock tree stage alone.

First try: double-width M5
--------------------------

The first try, at 3fdfbbc, gave the clock nets above the leaves whose pins
span more than 60 um the rule ``clock_wide``, double width and spacing on M5
to M7. Global route gave the trial's figures again. The detailed router then
stalled:

.. code-block:: text

   iteration   0      3    6    9   12   15   17   19
   violations  24672  657  426  330  282  222  370  207

Route-8 reached no violation at the sixth iteration. Every violation in the
router's report after the fifteenth iteration was ``Rect Only`` on M5, on
22 nets, and all of them were clock nets under the rule
(``fill_clock_centre_net``, ``clock_trunk_0_net``, ``clknet_2_3_0_clk`` and
so on). ASAP7's M5 takes only rectangles, and a 48 nm wire joined to the
24 nm shapes of its vias is not one. The run was stopped after the twentieth
iteration. Route-8's rule, double width on M6 and M7 alone, had routed
clean, so the rule now keeps M5 at its own width with double spacing, and
doubles width on M6 and M7 only (03b8275). The clock tree stage and
everything after it ran again.

Second try: double-width M6
---------------------------

The second try, at 03b8275, gave M6 and M7 double width and M5 to M7 double
spacing.

The own clock check on the global-route database (``CHECK_PARASITICS=global_route``,
which reads estimates and so fails by design) against the trial on the same
placement:

.. list-table::
   :header-rows: 1

   * - figure
     - trial ``mirror3``
     - second try
   * - insertion
     - 305.5 ps
     - 316.1 ps
   * - register skew
     - 52.7 ps
     - 52.4 ps
   * - fill port spread
     - 4.2 ps
     - 4.2 ps
   * - setup at SS
     - +9.8 ps
     - +11.4 ps
   * - hold at FF
     - -4.9 ps
     - -5.1 ps

Insertion grew by 10.6 ps, since clock wire on M5 is now half as wide. The
stage added 2,453 hold buffers, and 26 of 202 clock nets above the leaves
carry the rule. Detailed route then reached no violation at the sixth
iteration, in 40 minutes on 12 threads.

The ECO stage needed one round. From ``5_4_eco_1.rpt`` (OpenRCX parasitics, ps):

.. code-block:: text

   stage                        corner setup WNS  setup TNS  hold WNS
   routed, before ECO           slow        8.7        0.0      16.0
   routed, before ECO           fast      190.2        0.0      -2.3
   routed, before ECO           typical   129.3        0.0       5.5
   routed, before ECO           all   0 setup and 1 hold endpoints failing
   after ECO                    slow       27.8        0.0      16.6
   after ECO                    fast      199.1        0.0       5.1
   after ECO                    typical   141.4        0.0      14.8
   after ECO                    all   0 setup and 0 hold endpoints failing

   cells: 312 new (312 buffers), 10 resized
   clock nets over 54.0 ps at typical: 0, 0 driver copies, 0 drivers sized up
   data nets split: 1 buffers for 45 nets over 288.0 ps at slow
   left over the limits: 0 clock nets over 60 ps at typical, 0 data nets over 320 ps at slow
   nets: 598 changed, every net routed again from its guides
   detailed route violations: 0

On route-8 the routed database read -10.4 ps of hold at FF with 15 failing
endpoints and 73 clock nets over 54 ps at TT, whose 77 gate and buffer
copies took three rounds to settle. Here no clock net was over, so the ECO
stage copied no gate, and the reroute gave back 4.9 ps of hold against 10
to 18 ps a round on route-8. The hold swap stage found nothing to swap
(setup 27.7 ps, hold 5.1 ps).

The whole signoff run on this database ended:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1321 s
           fail rule/M6.W.3: 3 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (41.84, 118.61) in dsc, (42.14, 118.61) in dsc, (88.40, 31.89) in dsc; stock blocks have none
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   SIGNOFF FAIL dsc (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

At the first marker the GDS holds a wrong-way M6 jog 0.304 um long and
0.064 um wide on a clock net under the rule. The LEF's width table allows
M6 and M7 only 1, 5, 9 and more times their minimum width of 32 nm. A count
of the merged M6 and M7 shapes of the whole GDS whose width is an even
multiple of 32 nm, a probe written for this diagnosis and not kept as a
check, found 109 such M6 jogs and 5 M7 shapes on this try, and none on
route-8, whose trunk rule also doubled M6 and M7 width. Why route-8's two
trunk nets took no such shape was not looked into. The rule now doubles
spacing on M5 to M7 and keeps the layers' width (d289809).

Every other check passed, and so did every own check. These figures are in
the comparison below.

Third try: double spacing alone
-------------------------------

The third try, at d289809, is route-9. Its clock tree stage gave the same
2,453 hold buffers, and global route converged with no overflow after one
extra iteration. The own clock check at global route read insertion
328.7 ps, register skew 51.5 ps and a fill port spread of 4.2 ps; setup was
+8.2 ps at SS and hold -2.2 ps at FF. Insertion is 12.6 ps above the second
try's, as the wide nets now have single-width wire on M6 and M7 too.
Detailed route reached no violation at the sixth iteration in 39 minutes.

The ECO stage again needed one round:

.. code-block:: text

   stage                        corner setup WNS  setup TNS  hold WNS
   routed, before ECO           slow        9.3        0.0      16.4
   routed, before ECO           fast      190.8        0.0      -2.6
   routed, before ECO           typical   129.7        0.0       5.1
   routed, before ECO           all   0 setup and 1 hold endpoints failing
   after ECO                    slow       29.1        0.0      17.2
   after ECO                    fast      206.3        0.0       5.3
   after ECO                    typical   151.0        0.0      15.2
   after ECO                    all   0 setup and 0 hold endpoints failing

   cells: 313 new (313 buffers), 10 resized
   clock nets over 54.0 ps at typical: 0, 0 driver copies, 0 drivers sized up
   left over the limits: 0 clock nets over 60 ps at typical, 0 data nets over 320 ps at slow
   nets: 600 changed, every net routed again from its guides
   detailed route violations: 0

Its detailed route took 38.9 minutes.

Stages
------

The third try's stages, from the stage logs (synthesis to placement ran
once, for the first try):

.. code-block:: text

   stage              minutes  notes
   synthesis              2
   floorplan              2
   placement             14    4 threads
   clock tree             9
   global route           9    1 extra iteration, no overflow
   detailed route        39    12 threads, 0 violations
   ECO round 1           53    detailed route 38.9 min
   hold swap              4
   finish and GDS        11

Little else ran on the machine, only the own clock check at global route
beside detailed routing. The first try took about the same times up to
global route, and 50 minutes of detailed route before it was stopped. The
second try's ECO round took 48 minutes.

Whole sign-off run
------------------

``make -k -j4 signoff SIGNOFF_FLAGS=--record`` on the third try's database
ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1403 s
           note: the deck ran on 63 of the die's 315 windows; --seed draws others
   SIGNOFF PASS dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck draws a sample of windows, so its pass covers those 63. The probe
of the second try found no M6 or M7 shape at an even multiple of the
minimum width anywhere in this GDS.

.. list-table::
   :header-rows: 1

   * - check
     - route-8
     - route-9, second try
     - route-9
   * - setup, mode func, SS
     - +7.6 ps
     - +27.8 ps
     - +29.1 ps
   * - hold, worst at FF
     - +0.9 ps
     - +5.1 ps
     - +5.3 ps
   * - slew over 320 ps at SS
     - none, worst 287.8 ps
     - none, worst 299.8 ps
     - none, worst 299.8 ps
   * - clock slew at TT
     - 59.89 ps
     - 52.71 ps
     - 50.21 ps
   * - port skew of ``clk`` at SS
     - 22.7 ps
     - 10.8 ps
     - 10.8 ps
   * - static IR drop, VDD and VSS
     - 1.69%, 1.50%
     - 1.70%, 1.50%
     - 1.70%, 1.50%
   * - DRC
     - pass
     - fail, 3 M6.W.3 markers
     - pass
   * - power on the workload
     - 82.3 mW
     - 83.8 mW
     - 83.8 mW
   * - standard-cell area
     - 10,139 um2
     - 10,051 um2
     - 10,051 um2
   * - wire
     - 463,574 um
     - 467,632 um
     - 467,739 um

Own checks and the rest of make signoff
---------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - route-8
     - route-9
   * - clock tree
     - fail: insertion 414.1 ps, register skew 108.9 ps, fill port spread
       25.5 ps
     - pass: insertion 299.9 ps (350), register skew 55.8 ps (80), fill
       port registers between 266.8 and 272.3 ps, 5.6 ps apart (20); ring
       clock insertion 187.0 ps, skew 27.2 ps
   * - Vt mix
     - pass, SLVT 0.04%
     - pass, SLVT 1,251 of 63,975 cells (1.96%)
   * - pass-through latency
     - pass
     - pass, 152 fill bits, each through exactly three flops
   * - floorplan
     - pass
     - pass, aspect ratio 1.40, 54.10% at the floorplan, 162 pin twins
   * - scan flush
     - pass
     - pass, 12,884 scan flops in nine chains
   * - reset check
     - pass
     - pass
   * - two-instance comparison
     - within 2.55 ps
     - within 0.85 ps at SS, TT and FF (fill bus within 0.72 ps)

The latest register is ``u_prefetch.u_tags.entry[113].tag_q[4]``, behind a
copy of its entry's gate. The clock path to it by stage is the measured
column of the insertion budget in the plan.

Open after route-9
------------------

- The release run. signoff takes ``--release`` only in a run after the
  recorded one, and it has not been run on route-9.
- Hold at FF passes by 5.3 ps. The ECO stage repaired it to 10.0 ps on
  estimated wires, and the reroute gave back 4.7 ps.
- The drc check covers a sample of windows. The second try's markers were
  seen by it; a marker outside the drawn windows would not be.
