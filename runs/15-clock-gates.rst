Clock gates at the leaf level
=============================

These trials take route-6's placement (``3_place.odb`` and ``3_place.sdc``)
through the clock tree stage, and the best of them through global routing,
with ORFS on two to five threads. Latencies are slow-corner register
latencies from the stage reports, with the 5% late derate of the constraints.

Cause
-----

On route-6 the tree builder put the 330 clock gates on a tree of their own,
with clusters of up to four gates 84 um across, built a second tree for the
5,924 ungated registers and then delayed that one with three ``BUFx24`` delay
buffers to match the gates. Under each gate it built two more buffer levels,
even for five registers. The latest register, behind a tag store gate, was
clocked through 13 stages. The tag store gates were clocked about 150 ps
before the tag compare registers, which is why six gate enables missed setup
after the ECO stage.

Fix
---

``flow/clock_gates.tcl`` (before the tree) splits every gate with more than
20 registers into copies over compact parts of its registers, sizes each
gate to its registers, places it at their centre, and puts its registers on
the clock net itself. The tree builder then builds one tree over all 12,390
registers, with leaf clusters of up to 30 registers within 60 um. After the
tree, ``flow/clock_tree_finish.tcl`` hangs each gate on the net that drives
the leaf buffer of most of its registers, puts the registers back behind the
gate, removes leaf buffers left with no register, and splits each net above
the gates that has more than 16 loads, with a copy of its driver at the
centre of each part.

.. list-table:: Trials of the clock tree stage
   :header-rows: 1

   * - variant
     - change
     - result
   * - gate1
     - gated registers left out of the tree, each gate beside its nearest
       leaf buffer
     - 507 gates on 20 nets, skew 419.5 ps before balance, 2,158 delay
       buffers; stopped
   * - gate2
     - gated registers in the tree, each gate in place of the leaf buffer of
       most of its registers
     - max 452.9 ps, one branch driving 66 loads (164 fF, 123 ps slew) and
       its gates taking 110 ps
   * - gate3
     - gate2 with leaf clusters of 30 within 60 um
     - one branch level fewer, max 429.5 ps for the same reason
   * - gate4
     - gate3 with branches above the gates split to 16 loads
     - max 399.1 ps, skew 77.1 ps before balance and 13 delay buffers
   * - gate5
     - gate4 with each gate one more level up, in place of the lowest
       branch buffer too
     - branches above the gates overloaded again, input registers of the
       banks clocked at 354 to 388 ps against 341 to 349 ps; stopped

.. list-table:: After the clock tree stage (placement parasitics)
   :header-rows: 1

   * - figure
     - route-6
     - gate4
   * - register latency min, mean, max
     - 401.4, 424.6, 472.2 ps
     - 327.8, 357.0, 399.1 ps
   * - register skew
     - 70.8 ps
     - 71.3 ps
   * - fill port registers, spread
     - 21.1 ps
     - 21.0 ps
   * - delay buffers at fill port registers and early leaves
     - 30 and 231
     - 40 and 13
   * - hold buffers after the tree
     - 2,887
     - 3,013
   * - own clock check, placement estimate: insertion, skew, fill ports
     - 552.9, 126.2, 61.2 ps
     - 476.9, 111.5, 60.8 ps

The own clock check fails by design on estimated parasitics and reads the
platform's 51 ohm/um clock wires, so only its differences count here.

Global route
------------

Global routing of gate4 (settings as on route-6) needed 6 extra
iterations and ended with no overflow. Pin access took 24 minutes on three
threads and the whole stage 35.5 minutes. The clock tree stage of gate4 took
18 minutes on four threads.

.. list-table:: At global route (slow corner for latency, global-route parasitics)
   :header-rows: 1

   * - figure
     - route-6
     - gate4
   * - setup WNS and TNS at SS
     - -45.1 ps, -2,016 ps
     - -51.6 ps, -1,318 ps
   * - worst hold at FF
     - -33.6 ps, 81 endpoints
     - -9.4 ps (68 endpoints over both corners)
   * - SRAM clock pin arrival
     - 330 to 363 ps
     - 238 to 271 ps
   * - SRAM inputs that miss hold
     - none
     - none (worst +16.8 ps)
   * - register latency min, mean, max
     - 445.0, 476.1, 525.4 ps
     - 352.0, 389.5, 436.8 ps
   * - register spread
     - 80.4 ps
     - 84.8 ps
   * - fill port registers, spread
     - 21.8 ps
     - 34.9 ps
   * - wirelength, extra iterations, overflow
     - 617,439 um, 12, 0
     - 581,191 um, 6, 0

The worst setup path ends at a fill write data register
(``u_fill.fill_wr_data[1]``) and the worst hold at a gather line scan input.
The latest register sits behind a tag store gate:

.. code-block:: text

   clk (in)                                10.5
   clock_trunk_0      BUFx24               42.0
   clock_trunk_1      BUFx24               94.1
   clkbuf_0_clk       BUFx24  (root)      168.2
   clkbuf_1_0_0_clk   BUFx12f             212.0
   clkbuf_2_1_0_clk   BUFx12f             243.5
   clkbuf_3_3_0_clk   BUFx12f  11 loads   287.5
   clkbuf_5_14__f_clk_part_1  BUFx24      360.7
   entry[83].u_tag_gate.u_icg  ICGx4      426.7
   entry[83].tag_q[5]/CLK                 436.8

Insertion falls by 89 ps and the delay buffers of the balance step from 261
to 53, but the targets are still missed: insertion 436.8 ps against 350, and
the fill port registers 34.9 ps apart against 20. The SRAMs now tap the
trunk and lead their input registers by about 120 ps instead of the 80 ps
asked for, since the root is reached only 200 ps before them.

Not done or not checked
-----------------------

- Detailed routing and extraction of gate4, so the own clock check was run
  only on placement estimates, and the clock slew at TT was not measured.
- The fill port registers on mirrored branches, the branch levels under a
  rule of their own on M6 and M7, and clock nets held to M4 to M7 ahead of
  the signal nets. Clock nets still may use M2 and M3.
- The tag store gate enables still miss setup at global route: 6 of the
  507 gate enables, worst -27.7 ps at ``entry[90]``, because a gate's clock
  pin is one gate delay ahead of its registers and of the compare registers.
  These paths were counted but not traced.
- gate5 was stopped in the balance step, and gate1 in repair.
