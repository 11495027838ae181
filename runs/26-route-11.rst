Clean build route-11
====================

Route-11 rebuilds ``dsc`` from an empty build folder at commit 4068054, the
commit that adds the level switch for ``dsc8`` (``LEVEL``, per-level build
folders and thread counts, and the package's ``DSC_RANGE_LANES`` define). It
shows that the switch leaves ``dsc`` as released in 1.1. It ran as
``make -k finish views`` (1 h 33 min), then ``make views-commit`` and a commit
of views/ alone, then ``make -k -j4 signoff SIGNOFF_FLAGS=--record JOBS=7``
(21 min), beside the ``dsc8`` runs on the same machine. The views were
committed between the two calls because the new commit changes the run and
commit that their headers name, and the rebuilt check compares headers.

Same layout as route-10
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - route-10
     - route-11
   * - synthesized netlist, SHA-256
     - 533f8206802a8c01...
     - 533f8206802a8c01...
   * - hold buffers at the clock tree stage
     - 2,686
     - 2,686
   * - global route: setup / hold
     - +3.5 / -4.3 ps
     - +3.5 / -4.3 ps
   * - detailed route
     - 16.8 min, 0 violations
     - 15.4 min, 0 violations
   * - ECO stage
     - 1 round, setup +10.0, hold +6.9 ps
     - 1 round, setup +10.0, hold +6.9 ps
   * - GDS and netlist (manifest)
     - 
     - same SHA-256 as route-10

Every committed view equals route-10's apart from its header lines, which
name route-11 and commit 4068054. The SPEF files differ only in ``*DATE``,
which is the commit's date.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

setup_slack_ns 0.009466, hold_slack_ns 0.006882, cell area 10,083 um\ :sup:`2`,
power 83.9 mW, static IR drop 1.70% on VDD and 1.51% on VSS, clock slew
49.04 ps at TT, all equal to route-10. runs/signoff.csv was written again by
``--record`` and is unchanged. The not-applicable checks give these notes:

- frozen: "the configuration freezes nothing".
- antenna: "the kit has no antenna rules".
- levels: "no macro is a hardened block with a gds and no netlist".
- faults: "no [[fault]] is listed for this run".
- record: "19 figures were written to runs/signoff.csv, not compared".

Own checks on route-11, all passing:

.. code-block:: text

   FIGURE clk_insertion_ps 288.4
   FIGURE clk_skew_ps 58.1
   FIGURE clk_register_skew_ps 58.1
   FIGURE clk_macro_latency_min_ps 243.3
   FIGURE clk_macro_latency_max_ps 263.2
   FIGURE fill_port_latency_spread_ps 4.0
   FIGURE slvt_pct 1.94
   scan_flush: PASS
   two_instance_compare: every boundary path within 5.0 ps

The largest two-instance difference is 1.25 ps (``u1/ring_in_valid``, setup
at SS). The reset check passed.

Not run here: the drc seeds of release 1.1 were not repeated, since the GDS
is the one that they covered (run record "Clean build route-10").

Release run
-----------

``signoff run signoff/dsc.toml -D variant=base -j 7 --release --out
build/signoff/release`` on route-11's database, after the recorded run, took
18 minutes and ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults
