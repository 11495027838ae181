Scan enable of chain 8
======================

The whole sign-off run on route-4 (run record "Routed design and the first whole sign-off run") failed setup in mode
``shift`` at every corner, -716.2 ps at SS, -375.5 ps at TT and -205.3 ps at
FF. All 496 failing endpoints at SS were SE pins of the ring clock flops of
chain 8, and every path started at ``scan_en``.

Cause
-----

We timed the routed database (``6_final.odb`` with its SPEF) in OpenSTA with
the ``shift`` constraints and the SS Liberty, and got the same -716.2 ps.
``scan_en`` is an input clocked by ``clk``, so its path to a ring flop is a
crossing under the 1 ns bound with ``-ignore_clock_latency``. The option
drops the ``ring_clk`` latency at the capture side. The launch keeps the
``clk`` latency of the input delay's reference register, because that latency
is part of the input delay and not a clock latency of the path.

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ring.u_link.ring_cfg[18]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by ring_clk)
                                 0.4001 ^ u_prefetch.u_tags.entry[51].tag_q[2]$_DFF_P_/CLK
                       0.4500    0.8501 ^ input external delay
                       1.0000    1.0000   max_delay
                      -0.0555    0.9445   library setup time
                                -0.7162   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - term
     - ps
     - arrival (ps)
   * - latency of the reference register (mean 370.8, late with the derate)
     - 400.1
     - 400.1
   * - input delay
     - 450.0
     - 850.1
   * - port, hold buffer and input buffer (``BUFx12``, 13 loads)
     - 73.9
     - 924.0
   * - six placement buffers in a chain, and the last wire
     - 736.7
     - 1660.7
   * - bound less setup (no latency or uncertainty on ``ring_clk``)
     -
     - 944.5

The tree from the port to the ring flops takes 810.6 ps. The flow bounded
these paths at 10 ns, so repair hung the ring flops at the end of a chain of
buffers. Even a tree built for the bound would have only 94.4 ps from the port
pin to 496 SE pins in the west strip, of which the port and input buffers
alone took 73.9 ps, and that budget moves with the ``clk`` insertion.

Fix
---

Chain 8 takes its own enable, ``scan_en_ring``, a new south-edge port timed
on ``ring_clk`` with the same 450 ps of input delay as ``scan_in[8]``. The
stitch moves the SE pins of the ring flops to it, so no enable path crosses
between the clocks and the ring flops have the 10 ns shift period (5 ns for
the nine falling-edge output flops). No timing exception is added, and the
flow's 10 ns bound on ``scan_en`` to ``ring_clk`` is removed. We did not
choose the other ways:

- A retiming flop or synchronizer on ``ring_clk`` delays chain 8's mode by one
  or two ring clock edges. The first edge of every unload would then capture
  again over the captured response, and chain 8 would need its own test
  procedure.
- Every ``set_max_delay`` must be at most 1 ns, and a false path on a crossing
  removes its bound, so no exception can take these paths out.

Trial on the routed database
----------------------------

On a copy of route-4 we added ``scan_en_ring`` at x = 29.9 um on the south
edge, moved the 496 SE pins of chain 8 to it, and let ``repair_design`` and
``repair_timing -hold`` work on that net alone. New nets have placement
estimates and all others the extracted parasitics, read over them.

.. list-table::
   :header-rows: 1

   * - shift, SS
     - route-4
     - new port, no buffers
     - after ``repair_design``
     - after hold repair
   * - ring SE setup, worst (ns)
     - -0.716
     - +1.726
     - +3.653
     - +3.493
   * - ring SE setup, failing
     - 496
     - 0
     - 0
     - 0
   * - ring SE hold, worst (ns)
     - cut
     - +0.883
     - -0.049 (5 failing)
     - +0.084
   * - ``scan_en`` paths into ``ring_clk``
     - 496
     - 0
     - 0
     - 0
   * - cells added
     -
     -
     - 42 buffers
     - 1 hold buffer

After the repair, mode ``shift`` at SS has a worst setup slack of +448.3 ps
(``ring_out_data[4]``) and a worst hold slack of -25.3 ps, at the walker flop
that already failed on route-4. At FF the ring SE pins read +4.00 ns setup
and +23.3 ps hold. In mode ``func`` at SS, ``scan_en_ring`` is held at 0,
no path starts at it, and setup (-196.0 ps) and hold (-25.3 ps) equal
route-4's.

``repair_design`` strung its buffers in a chain 15 deep. A balanced tree
would be faster, but the chain already meets the half period of the falling
edge flops by 3.5 ns. The new cells were not legalized or routed, and
``signoff``, the scan flush and the flow were not run on this database. The
next flow run must show the new port on the south edge, chain 8 enabled from
it in the floorplan check, the scan flush passing with both enables high, and
no ``shift`` setup miss on a SE pin at any corner.
