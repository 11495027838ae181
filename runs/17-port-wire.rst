Two-instance comparison: the port wire of fill_out_data[12]
===========================================================

On route-6 the two-instance comparison agreed within 1.8 ps on every boundary
pin but ``u1/fill_in_data[12]``, which missed by 5.8 to 8.8 ps at every
corner (run record "Clean build route-6"). We traced that bit through both copies on
route-6's database and found a layout fault that exposed a fault of the
models. The views and the comparison were rebuilt from route-6's
``6_final.odb`` with this commit's scripts, in a folder of their own::

    make -j2 -o finish two-instance two-instance-case \
        VIEWS_ODB=.../run6/.../6_final.odb VIEWS_DIR=.../views TWO_DIR=.../two_instance

Cause
-----

Each fill bit leaves the block through the east pass-through register, an
inverter on its QN and the output buffer. For bit 12 only the register sits at
the east edge. The inverter and the buffer were left about 40 um inside,
beside bank 3, so the bit runs 40 um west and then 43 um back east to its pin:

.. code-block:: text

   u_fill.fill_out_data[12]$_DFF_P_  SDFHx1    (198.4, 49.4)
   _074141_                          INVx1     (160.1, 51.8)
   output221                         BUFx2     (160.4, 51.8)
   pin fill_out_data[12]             M4        (203.3, 49.6)
   port net output221/Y to the pin   14.1 fF, 2.68 kOhm

``flow/port_fences.tcl`` moves each port register beside its pin after global
placement and leaves the buffers and inverters between them where global
placement put them. On route-6's placement 94 of 249 output chains have such
a cell more than 10 um from the pin. A wire before the output buffer lies
inside the clock-to-output arc and is timed exactly. Only the wire after it
troubles the model, and seven fill bits have one of 7 to 14 fF (bits 1, 2, 3,
10, 12, 15 and 23).

The flat case shows what that wire does to the edge that reaches copy 1
(SS, setup):

.. code-block:: text

    Cap    Slew   Delay    Time   Description
   15.15   78.29   47.30  623.94 v u0/output221/Y (BUFx2_ASAP7_75t_L)
           96.17   19.74  643.68 v u1/hold11924/A (BUFx2_ASAP7_75t_R)
    0.60   14.77   51.07  694.75 v u1/hold11924/Y (BUFx2_ASAP7_75t_R)

``write_timing_model`` builds each clock-to-output table from the arrival at
the pin with no load plus the driving cell's own delay and transition at each
load, as if the buffer drove the pin directly. The model therefore gave
``fill_out_data[12]`` a falling edge of 66.7 ps, and the views took that
transition from the table for copy 1's ``fill_in_data[12]``. Copy 1's input
arcs were written for a 67 ps edge where flat timing has 96 ps, and its first
hold buffer (``hold11924``) was about 8 ps faster in the model, which made
the model optimistic for setup and pessimistic for hold. The arrival at the
pin was nearly right, because the load beyond the pin is small. No net name,
SPEF name map, stitched top net, antenna diode or pin layer was at fault.

Fix
---

- Views. The corner session now times each east twin with its west input's
  capacitance as the load, and sets the transition found at the twin's pin on
  the west input (``views_input_slew.py`` pairs them). Every clocked output is
  then timed again at each table load, late and without derates, and
  ``views_liberty.py`` writes the arrivals and transitions at the pin into
  the model, as was done for the forwarded ring clock alone
  (``views_loads.py`` replaces ``views_forward.py``). At SS this moved the
  delays of 1,044 output tables by up to 87.5 ps and their transitions by up
  to 456 ps, both on ``scan_out[6]``, whose buffer sits 97 um from its pin.
  For ``fill_in_data[12]`` the slews file now reads 96.02 ps falling and
  117.14 ps rising (before 66.71 and 91.62).
- Layout. ``flow/port_fences.tcl`` now moves the buffers and inverters
  between an output register and its pin along with the register, one beside
  the other, just inside it. This needs a new placement and was not run
  through the flow. On a copy of route-6's ``3_3_place_gp.odb`` we ran the
  changed script and a plain ``detailed_placement`` (without the resize step
  that the flow runs in between):

.. list-table:: Output chains with a buffer or inverter over 10 um from the pin
   :header-rows: 1

   * - placement
     - chains over 10 um
     - largest
     - mean of each chain's farthest cell
   * - route-6, ``3_place.odb``
     - 94 of 249
     - 138.9 um (``fill_out_tag[18]``)
     - 24.2 um
   * - changed script, then ``detailed_placement``
     - 13 of 249, all ``vox_data``
     - 16.8 um (``vox_data[32]``)
     - 5.4 um

The script moved 349 cells at the east edge, 48 at the north and 129 at the
south. Detailed placement displaced cells by at most 12.6 um and reported no
failure. Every east chain came within 10 um of its pin.

Result
------

.. list-table:: Largest difference between models and flat timing (ps), 152 fill and 9 ring rows a check
   :header-rows: 1

   * - corner
     - views
     - fill setup
     - fill hold
     - ring setup
     - ring hold
     - rows over 5 ps
   * - SS
     - route-6
     - 8.46
     - 5.80
     - 0.67
     - 0.35
     - 2
   * - SS
     - this commit
     - 1.70
     - 1.78
     - 4.60
     - 4.35
     - 0
   * - TT
     - route-6
     - 8.81
     - 6.89
     - 0.70
     - 0.83
     - 2
   * - TT
     - this commit
     - 2.09
     - 2.11
     - 1.96
     - 1.85
     - 0
   * - FF
     - route-6
     - 7.18
     - 7.29
     - 1.78
     - 1.74
     - 2
   * - FF
     - this commit
     - 2.43
     - 2.64
     - 0.31
     - 0.26
     - 0

.. code-block:: text

   corner port  check paths  worst model  worst flat  largest diff  pin
   ss     fill  setup   152       256.52      256.61          1.70  u1/fill_in_data[12]
   ss     ring  setup     9      4326.90     4322.32          4.60  u1/ring_in_data[0]
   ss     fill  hold    152       225.53      225.18          1.78  u1/fill_in_data[12]
   ss     ring  hold      9      5484.86     5489.11          4.35  u1/ring_in_data[0]
   two_instance_compare: every boundary path within 5.0 ps

The seven bits with long port wires now agree within 2.64 ps at every
corner (before up to 8.81 ps). At SS the setup arc of ``fill_in_data[12]``
for a falling edge moved from -138.35 to -131.29 ps and its hold arc from
187.70 to 180.65 ps. The rebuilt views gave the same comparison twice. The
comparison and its case runner were not changed, and the bad views in
``tests/cases/two_instance`` still fail on their own pins alone:

.. code-block:: text

   pass: late_fill_arc: fails as it should on u1/fill_in_data[77]
         FAIL: tt u1/fill_in_data[77] setup: model 702.35 ps, flat 710.40 ps, 8.05 ps apart
   pass: missing_ring_check: fails as it should on u1/ring_in_data[5]
         FAIL: ff u1/ring_in_data[5] setup: no path (model none, flat 4632.25)
         FAIL: ff u1/ring_in_data[5] hold: no path (model none, flat 5285.41)

Each corner session took 15 to 16 minutes on one thread here, against about
7 minutes in route-6's build, most of it in the timing rounds of the outputs.

Not checked
-----------

- The ring rows at SS moved from 0.7 to 4.6 ps. Copy 1's ring capture clock
  now comes about 4.5 ps late in the model. The forwarded clock reaches
  ``u1/ring_clk_in`` with a 264 ps rising edge, timed with the neighbour's
  21 fF on the pin,
  and copy 1's input arcs take that edge as an ideal ramp at the pin before
  1.5 kOhm of wire. Copy 0, driven so at its own pin, reads 309 ps at a first
  ring clock buffer, while flat timing, which takes the whole wire from the
  driver, gives copy 1's first buffer 280 ps. The earlier table transition
  (219 ps) agreed by chance. On SS we also hung the west port net beyond the
  pin in place of the lumped load, which gave 265 ps at the pin, and did not
  keep it. A buffer at each ring clock pin, as noted in
  run record "Two-instance comparison on the routed database", would remove both long wires.
- The ``port_fences.tcl`` change was tried on the stored global placement
  only. The next run must confirm that the port nets of the fill bits fall
  below 1 fF in the SPEF, that the port register checks and the clock tree
  targets hold, and that the comparison passes with the ring rows.
- ``ring_clk_out`` has no register behind it, so its buffer (81 um from the
  pin on route-6) is not moved.
- The SDC views of both modes and the GDS were not rebuilt for this run.
- The placed-database mode (ideal clocks, placement parasitics) wrote its SS
  views from route-6's ``3_place.odb`` with these scripts, 1,040 output tables
  timed again, but its comparison was not run.
