Derivative dsc8: first full build dsc8-1
========================================

Step 2 of ``dsc8``: the whole flow and sign-off on the floorplan of run
dsc8-1 (run record "Derivative dsc8: trial netlist and floorplan"), from
commit ab804a3. Placement, then ``make LEVEL=dsc8 grt``, then
``make LEVEL=dsc8 -k -j3 signoff JOBS=6``, with eight threads from the clock
tree on, beside route-11 on the same machine.

Clock tree and global route
---------------------------

The clock tree stage added 3,287 hold buffers (``dsc``: 2,686) and left 31
setup endpoints to the repair after it. Global route ended with no overflow.
The own clock check on the global-route database (estimated parasitics)
read insertion 319.7 ps, skew over every sink 61.5 ps, SRAM clock pins 274.5
to 316.3 ps and a fill port spread of 4.2 ps. Setup read -0.7 ps (TNS
-1.1 ps) and hold -6.3 ps, close enough to route.

Routing and ECO
---------------

Detailed route reached no violation in 22.1 minutes. Before the ECO stage,
setup read -3.1 ps at SS and hold -5.9 ps at FF. One ECO round added 162
buffers for slew and 312 hold buffers and ended with no miss (estimated
setup +11.7 ps, hold +6.5 ps), and the hold swap stage found nothing to do.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dsc8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure is ``runs/signoff.csv has no row for dsc8: run once with
--record, and commit it``, since this run did not record. Every other check
passed, and rebuilt had no view listed yet.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsc8``, dsc8-1
     - ``dsc``, route-11
   * - setup slack at SS
     - +11.9 ps
     - +9.5 ps
   * - hold slack at FF
     - +6.5 ps
     - +6.9 ps
   * - cells after synthesis
     - 69,545
     - 62,591
   * - standard-cell area
     - 11,008 um\ :sup:`2`
     - 10,083 um\ :sup:`2`
   * - wire
     - 506,230 um
     - 467,780 um
   * - power (resident workload, estimate)
     - 90.7 mW
     - 83.9 mW
   * - static IR drop, VDD / VSS
     - 1.64% / 1.41%
     - 1.70% / 1.51%
   * - clock slew at TT
     - 42.96 ps
     - 49.04 ps
   * - signoff clock skew / port skew
     - 61.1 / 38.0 ps
     - 56.2 / 34.0 ps
   * - bench cycles per voxel
     - 8
     - 16

Own checks on the final database all passed:

.. code-block:: text

   FIGURE clk_insertion_ps 294.0
   FIGURE clk_skew_ps 64.0
   FIGURE clk_register_skew_ps 64.0
   FIGURE clk_macro_latency_min_ps 245.8
   FIGURE clk_macro_latency_max_ps 282.7
   FIGURE clk_sram_lead_ps -15.8
   FIGURE fill_port_latency_spread_ps 6.1
   FIGURE slvt_pct 1.75
   FIGURE pass_through_flops_max 3
   FIGURE floorplan_utilization_pct 54.06
   FIGURE pin_twins_unmatched 0
   scan_flush: PASS
   reset_check: PASS
   two_instance_compare: every boundary path within 5.0 ps

The largest two-instance difference is 0.58 ps. Insertion is 294.0 ps
against the plan's budget of 339 ps with derates (section "Derivative
dsc8", "Clock budget"); the launch path with the late derate was not
measured.

.. image:: dsc8-routed.png
   :width: 600

Open after this run: the recorded run, the views in the repository with
their rebuilt entries, the drc coverage of the whole die and the release
run, which follow on a clean rebuild.
