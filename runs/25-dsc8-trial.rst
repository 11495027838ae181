Derivative dsc8: trial netlist and floorplan
============================================

Step 1 of the derivative ``dsc8``: synthesis at ``RANGE_LANES`` = 8, the
outline, the floorplan and placed timing, at commits 489187e to ab804a3.
Everything ran with ``make LEVEL=dsc8`` into build/dsc8/, variant dsc8.

Synthesis
---------

The design description ``designs/dsc8.json`` defines ``DSC_RANGE_LANES=8``,
and the flow passes the same define to Yosys (``flow/dsc8/settings.mk``).
``signoff run signoff/dsc8.toml --only lock,design,bench`` passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        14 of 14 items passed, 33 s
   figures: bench_range_lanes=8 bench_resident_cycles_per_voxel=8 bench_resident_start_ns=35838 bench_resident_end_ns=46590 bench_apex_cycles_per_voxel=21.37

The flow's synthesis of ``dsc8`` took 2 minutes and gave 69,554 cells,
9,574 um\ :sup:`2`, with 13,324 flops. ``dsc``'s synthesized netlist from the
same commit, with the package's new define unset, has the SHA-256 of
release 1.1's (533f8206802a8c01...).

``make unit-cells`` (cells by unit, hierarchy kept, SS LVT):

.. list-table::
   :header-rows: 1

   * - unit
     - N = 4
     - N = 8
     - N = 16
   * - u_azimuth
     - 2,163
     - 3,267
     - 5,103
   * - u_range
     - 4,894
     - 8,799
     - 14,935
   * - u_weights
     - 2,194
     - 2,194
     - 3,206
   * - total
     - 51,960
     - 56,998
     - 66,023

The issue text gave 5,155 to 9,504 range and 1,983 to 3,303 azimuth cells;
this run's counts differ, and the sums agree with its own total.

Outline
-------

``scripts/die_size.py build/dsc8/flow/reports/asap7/dsc/dsc8/synth_stat.txt``:

.. code-block:: text

   cells 9574 um2, scan swap of 13324 flops 971 um2, macros 5979 um2
   core wanted 30601 um2, die 212.058 x 151.470 um, core 30569 um2, utilization 54.1%

Floorplan trials
----------------

Two placements on that die, each ``make LEVEL=dsc8 place`` (4 threads, ORFS
reports at detailed placement, ideal clocks, scan flops in, SS with 5%
derates and 30 ps setup uncertainty):

.. list-table::
   :header-rows: 1

   * - run
     - plan
     - worst setup slack (ps)
     - TNS (ps)
     - HPWL (mm)
     - standard-cell area (um2)
   * - dsc8-t1
     - ``dsc``'s ``flow/macros.tcl`` on the larger die: channels 46.43 um
       each, weight table under the centre gap
     - -9.05
     - -17.09
     - 390.5
     - 10,567
   * - dsc8-1
     - ``flow/dsc8/macros.tcl``: channel A 43.59 um, channel B 49.27 um,
       weight table under channel B
     - +20.32
     - 0
     - 383.8
     - 10,562

On dsc8-t1 the worst path ran from ``u_range.g_pair[0].product_first``, a
control register that flat synthesis shares among the pairs, through three
buffers to 52 loads (208 ps to the first gate), into pair 2's lane adder.
The global placement of both trials, and of ``dsc``'s route-11, puts the
range flops of all four pairs in or beside channel B (x = 130 to 200 um on
dsc8-t1), next to the azimuth stage and the weight reads, while channel A
holds the walker, the mapper and pair 0's gather slice. dsc8-1 gives channel
B the growth and moves the weight table under it; its range flops then lie
at x = 131 to 182 um and the azimuth flops at x = 163 to 206 um, beside the
table at x = 142 to 159 um. Its worst path is inside the azimuth stage.

``make LEVEL=dsc8 check-floorplan`` on dsc8-1 passed: aspect 1.4000,
utilization 54.06% at the floorplan, 162 pin twins matched. check_place is
clean. The plan's section "Derivative dsc8" gives the width budget and the
clock insertion budget (339 ps), written before the clock tree stage.

.. image:: dsc8-placed.png
   :width: 600

Seen on ``dsc`` too
-------------------

The plan (section "Bank band") says that each channel holds the range lanes
of its two pairs. On route-11's global placement the range flops of pairs 0
and 1 lie at x = 130 to 162 um, in channel B, not in channel A. ``dsc`` meets
its targets with that placement, and its plan text is not what is placed.
