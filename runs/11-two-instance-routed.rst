Two-instance comparison on the routed database
==============================================

The hand-off models of ``dsc`` are accepted when two abutted copies, timed
with the models, agree with flat timing of the extracted two-copy netlist
within 5 ps on every boundary path at SS, TT and FF. On the routed database of
route-4 (``6_final.odb``, SHA-256 beginning ``9607957431eac8d0``) the first
comparison failed on all 966 rows (run record "Routed design and the first whole sign-off run"). Fill setup rows were
164 to 365 ps apart and fill hold rows 31 to 186 ps, and the ring rows
5 to 10.6 ns apart with setup and hold slack swapping sign. We traced it to
one fault of the comparison and two of the models, and reran views and
comparison with this commit's scripts in a folder of their own::

    make -j3 -o finish two-instance VIEWS_ODB=.../6_final.odb \
        VIEWS_DIR=.../views2 TWO_DIR=.../two_instance2

Every session ran on one thread, three at a time. Views and comparison took
14 minutes in all.

Causes
------

We timed ``fill_in_data[0]`` and ``ring_in_data[0]`` by hand at SS with
``report_checks -format full_clock_expanded`` in both cases. The model case
matched the block. The flat case did not:

.. code-block:: text

   flat, first run                            delay    time
     u0/clock_trunk_0/A  (top net clk)        176.00  176.00   slew 558
     u1/hold14659/A      (link_fill_in_data)  153.52  890.07   slew 487
     u1/clkbuf_regs_1_ring_clk/A  (link)     5877.25           slew 18,627
   flat, top nets in the block's units
     u0/clock_trunk_0/A                         0.18    0.18
     u1/hold14659/A                             0.41  499.30
     u1/clkbuf_regs_1_ring_clk/A               51.08

- **Units of the top nets.** The nets between the copies, and the pair's own
  ports, come from ``scripts/two_instance_spef.py``, which copies the values of
  the block's port nets. It declared ps, fF and kOhm, while OpenRCX writes ns,
  pF and Ohm, so every resistance was read a thousand times too large. The
  forwarded ring clock took 5.9 ns (max) to 7.8 ns (min) to cross into copy
  1, so the capture edge of the ring rows moved by more than half a period
  and setup and hold swapped sign. The fill data links and the top ``clk``
  net added 110 to 180 ps. The placed-database run had passed with the same script because
  ``estimate_parasitics -spef_file`` writes ps, fF and kOhm, the units it
  declared. The script now
  writes the block SPEF's own units and stops if one is missing.
- **Coupling capacitance.** A coupling capacitance listed from the other net's
  side was grounded on the other net's node, under the copy's name. sta warned
  2,682 times at SS and left it out. It is now grounded on the node of its
  own net, and the script stops on a capacitance that has no node of the net.
- **Forwarded clock arc.** With the top nets right, the fill rows agreed
  within 0.94 ps and the ring rows were still up to 8.75 ps apart (FF hold).
  Copy 0's ``ring_clk_out`` arc, read at copy 1's ``ring_clk_in``
  (12.9 fF of own wire plus 22.7 fF), gave 215.6 ps at SS, while the same copy
  timed alone with 22.7 fF on that pin gives 220.8 ps. The port is a BUFx2
  behind 1.1 kOhm of wire, and write_timing_model's table falls behind the
  block as the load grows (3 ps at 23 fF, 10 ps at 46 fF and 24 ps at
  92 fF). The corner session now times that arc again at each reachable load,
  with the SPEF read after each, and ``views_liberty.py`` puts the timed
  delays into the model.
- **Input capacitance range.** Each model input had one capacitance, its wire
  and the largest pin capacitance. Flat early analysis takes the smallest, and
  copy 1's ``ring_clk_in`` has two BUFx24 (1.18 fF of range behind 1.5 kOhm),
  so ring setup, whose capture clock is early, then read 4.96 ps apart at SS.
  The session now writes each input's pin capacitance range, and
  ``views_capacitance.py`` gives every input a rise and fall capacitance range.

Clock latency in write_timing_model, the generated clock on ``ring_clk_out``,
driving cells and corner mixing were ruled out: with the top nets right the
fill rows, which carry the full insertion delay of both copies, agreed within
1 ps. The pair's constraints create no generated clock, so both cases
propagate ``ring_clk`` through copy 0. The model constraints hold no driving
cell, and each corner's views come from a session of their own (the rebuilt
raw models were byte for byte those of the first build). Reading each copy's
SPEF with ``read_spef -path`` was right: once the top nets were too, the fill
rows agreed.

Result
------

.. list-table:: Largest difference between models and flat timing (ps), 9 ring and 152 fill rows a check
   :header-rows: 1

   * - corner
     - step
     - fill setup
     - fill hold
     - ring setup
     - ring hold
     - rows over 5 ps
   * - SS
     - first run
     - 365.17
     - 167.26
     - 5,201.41
     - 10,628.57
     - 322
   * - SS
     - top nets in the block's units
     - 0.29
     - 0.94
     - 1.94
     - 6.00
     - 9
   * - SS
     - forwarded clock timed again
     - 0.29
     - 0.94
     - 4.96
     - 0.88
     - 0
   * - SS
     - input capacitance range
     - 0.29
     - 0.45
     - 1.64
     - 1.31
     - 0
   * - TT
     - first run
     - 364.64
     - 171.27
     - 5,186.51
     - 10,203.73
     - 322
   * - TT
     - top nets in the block's units
     - 0.31
     - 0.60
     - 4.05
     - 6.67
     - 9
   * - TT
     - forwarded clock timed again
     - 0.31
     - 0.60
     - 2.27
     - 0.48
     - 0
   * - TT
     - input capacitance range
     - 0.31
     - 0.30
     - 0.07
     - 0.20
     - 0
   * - FF
     - first run
     - 362.09
     - 185.70
     - 5,684.84
     - 10,509.85
     - 322
   * - FF
     - top nets in the block's units
     - 0.30
     - 0.38
     - 6.89
     - 8.75
     - 18
   * - FF
     - forwarded clock timed again
     - 0.30
     - 0.38
     - 0.54
     - 1.43
     - 0
   * - FF
     - input capacitance range
     - 0.30
     - 0.17
     - 1.28
     - 1.22
     - 0

The final comparison, as ``make two-instance`` prints it:

.. code-block:: text

   corner port  check paths  worst model  worst flat  largest diff  pin
   ss     clock u1/ring_clk_in: carried by the data rows that it clocks
   ss     fill  setup   152       273.91      273.93          0.29  u1/fill_in_data[95]
   ss     ring  setup     9      4233.23     4231.68          1.64  u1/ring_in_valid
   ss     fill  hold    152       196.41      196.03          0.45  u1/fill_in_tag[16]
   ss     ring  hold      9      5486.59     5487.85          1.31  u1/ring_in_valid
   tt     clock u1/ring_clk_in: carried by the data rows that it clocks
   tt     fill  setup   152       495.50      495.51          0.31  u1/fill_in_data[95]
   tt     ring  setup     9      4475.55     4475.59          0.07  u1/ring_in_data[3]
   tt     fill  hold    152       111.53      111.30          0.30  u1/fill_in_tag[16]
   tt     ring  hold      9      5350.22     5350.02          0.20  u1/ring_in_data[7]
   ff     clock u1/ring_clk_in: carried by the data rows that it clocks
   ff     fill  setup   152       611.75      611.71          0.30  u1/fill_in_data[95]
   ff     ring  setup     9      4608.39     4609.65          1.28  u1/ring_in_data[3]
   ff     fill  hold    152        57.23       57.12          0.17  u1/fill_in_data[95]
   ff     ring  hold      9      5251.09     5249.88          1.22  u1/ring_in_data[3]
   two_instance_compare: every boundary path within 5.0 ps

The worst flat ring hold at FF is 5,250 ps, half a ring period, so the
falling-edge launch of design review case R8 holds on the routed layout.

The comparison still fails as it should on the bad views in
``tests/cases/two_instance``, and the new bad block SPEF files in
``tests/cases/two_instance_spef`` stop the stitching:

.. code-block:: text

   pass: foreign_capacitance: stops: two_instance_spef: a capacitance of fill_in_x in foreign_capacitance.spef has no node of that net
   pass: good: writes the block's units
   pass: no_resistance_unit: stops: two_instance_spef: no_resistance_unit.spef lacks *R_UNIT
   pass: late_fill_arc: fails as it should on u1/fill_in_data[77]
         FAIL: tt u1/fill_in_data[77] setup: model 774.74 ps, flat 782.70 ps, 7.96 ps apart
   pass: missing_ring_check: fails as it should on u1/ring_in_data[5]
         FAIL: ff u1/ring_in_data[5] setup: no path (model none, flat 4637.50)
         FAIL: ff u1/ring_in_data[5] hold: no path (model none, flat 5280.14)

Before the fix the stitching passed both bad SPEF files and wrote the good one
in ps, fF and kOhm.

Not checked
-----------

- The ring rows depend on a weak driver. The forwarded ring clock leaves copy
  0 through a BUFx2 and about 1.1 kOhm and 13 fF of wire, and enters copy 1
  through 1.5 kOhm and 18 fF before its first buffers. The timed arc is
  interpolated between table points 23 and 46 fF, which alone put it about
  1.6 ps late at SS. A strong buffer at each of the two pins would make the
  ring rows far less sensitive to the model, and needs a layout change.
- The database of the ECO stage (variant ``eco``) is unfinished and was not
  compared. The views and the comparison must be rerun on it.
- Only the forwarded clock is timed again. The other outputs drive less than
  2 fF through short port wires, where the table agreed with flat timing
  within 1 ps, but a top that loads them more heavily is not covered.
- Derates and the ``shift`` mode are outside the comparison, as before.
