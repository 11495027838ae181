Clean build route-10
====================

Route-10 is ``make finish`` from an empty build folder at commit c6855d8,
then ``make -j3 views`` and ``make views-commit`` at 5a3c81d, and
``make -k -j4 signoff SIGNOFF_FLAGS=--record``. Synthesis, floorplan and
placement have route-9's inputs, and the placed database has route-9's hash
(cf85fa6c).

SRAM clock pins
---------------

Route-9 clocked the banks 80 ps ahead of their input registers, so that their
50 ps input hold was met by skew. Its skew over every sink was 126.4 ps
against the 80 ps limit. The banks now hang from the tree at a target 30 ps
before the latest register, with delay buffers beside each clock pin, and the
hold repair after the tree meets their input hold. At the clock tree stage
this took 2,686 hold buffers against route-9's 2,453.

The own clock check now judges skew over every sink. Route-9's tree, rebuilt
from commit d5ee418 through global route, fails it
(``clk skew 132.6 ps is over 80 ps, from u_banks.bank[2].u_sram.u_macro/clk
(196.0 ps)``), and so does the new case ``sram_clock_early``.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - route-9 tree, global route
     - route-10, global route
     - route-10, routed
   * - insertion
     - 328.7
     - 311.6
     - 288.4
   * - skew over every sink
     - 132.6
     - 52.3
     - 58.1
   * - register skew
     - 51.5
     - 52.3
     - 58.1
   * - SRAM clock pins
     - 196.0 to 214.2
     - 268.3 to 287.7
     - 243.3 to 263.2
   * - fill port spread
     - 4.2
     - 3.3
     - 4.0
   * - setup at SS / hold at FF
     - +8.2 / -2.2
     - +3.5 / -4.3
     - +9.5 / +6.9 (signoff)

Flow and sign-off
-----------------

Detailed route reached no violation in 16.8 minutes. One ECO round added
486 buffers and left no miss, and the hold swap stage swapped nothing. The
whole run ended:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +9.5 ps at SS, against route-9's +29.1 ps. The ECO round's reroute
took setup from +31.7 ps (estimated) to +10.0 ps. Hold is +6.9 ps at FF, IR
drop 1.70%, clock slew 49.0 ps at TT, power 83.9 mW. Every own check, the
scan flush, the reset check and the two-instance comparison pass.

DRC over the die
----------------

The drc check draws 63 of the die's 315 windows. Its window files of seeds 1
to 39 were read by ``scripts/drc_windows.py``. Together they reach only 230
windows, and the windows over the bank macros and at the die corners are
drawn seldom or never. Twenty seeds (1, 3, 5, 6, 7, 8, 9, 11, 15, 16, 17, 18,
22, 24, 26, 30, 31, 33, 37, 39) reach all 230, and each ran the whole check
(``--only drc --seed N``, two threads each, five at a time). Every one
passed, in 941 to 1098 s. runs/drc-windows.csv lists each seed's windows.
The other seeds were started only to read their draw, and stopped.

The 85 windows that no seed drew, 27% of the die, are not checked. The
windows over the macros are read by the centre of their shapes, and five
seeds show one window twice, so that placement is uncertain there.

Release run
-----------

``signoff run signoff/dsc.toml -D variant=base -j 14 --release`` on route-10's
database, after the recorded run, ended:

.. code-block:: text

   SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults

The reasons below are the notes of the same checks in route-11's report
(run record "Clean build route-11"), whose configuration and layout are the
same. Route-10's own report was not kept.

- frozen: "the configuration freezes nothing".
- antenna: "the kit has no antenna rules".
- levels: "no macro is a hardened block with a gds and no netlist".
- faults: "no [[fault]] is listed for this run".

Open
----

- 85 windows were never drawn by the drc check.
- Setup margin fell to +9.5 ps after the ECO reroute.
