Release 1.2
===========

Release 1.2 adds ``dsc8`` to ``dsc``. ``dsc`` stays as released in 1.1, and
route-11 showed that it still builds to the same layout and figures (run
record "Clean build route-11").

Clean rebuild dsc8-2
--------------------

A clean checkout of commit d131fe4 with an empty build folder ran
``make LEVEL=dsc8 -k finish views`` (run dsc8-2, 1 h 55 min beside other
runs). Its ECO stage ended as dsc8-1's did (setup +11.7 ps, hold +6.5 ps
estimated), and every view it built, with the size and SHA-256 of the GDS,
the netlist and the SPEF in its manifest, equals dsc8-1's byte for byte:

.. code-block:: text

   dsc.gds       103862962  1e2fbfaefaef14e6814eab17d920739ebd6d3b5b4baffba69109b34afb96bf7e
   dsc.v           9102501  e290db4e6d077244914e56ea4271bcb55729de72ec7e155c488174aa9d198863
   dsc_ss.spef   125367039  1d04ffc6cbb2f351e24f255aac88e73c2f51e6d76b8b257c09e81b3f0d7fb505

The recorded and release runs below ran on dsc8-1's database in the main
checkout, which is that layout.

Recorded run
------------

The views of dsc8-1, stamped with commit d131fe4, were committed in
views/dsc8/ with eleven ``[[rebuilt]]`` entries in signoff/dsc8.toml (commit
c6290ed). ``make LEVEL=dsc8 -k -j3 signoff SIGNOFF_FLAGS=--record JOBS=6``
then took 21 minutes:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1186 s
   SIGNOFF PASS dsc8: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the own clock, Vt, pass-through and floorplan checks, the scan flush,
the reset check and the two-instance comparison all passing, at the figures
of run record "Derivative dsc8: first full build dsc8-1". runs/signoff.csv
holds ``dsc8``'s 19 figures beside ``dsc``'s.

Release run
-----------

``signoff run signoff/dsc8.toml -j 6 --release --out
build/dsc8/signoff/release`` took 21 minutes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS dsc8: 30 passed; not applicable: frozen, antenna, levels, faults

DRC over the die
----------------

The drc check cuts ``dsc8``'s die into 352 windows (22 x 16) and runs its
deck on 71 of them. The window files of seeds 1 to 40 were read by
``scripts/drc_windows.py`` (runs/drc-windows-dsc8.csv); seeds 2 to 40 were
started only to read their draw, and stopped. Together the 40 seeds reach
290 windows. Seeds 15 and 27 show one window twice in that reading, so the
placement of one of their windows is uncertain.

A greedy cover of the 290 windows needs 27 seeds. Nineteen of
them ran with ``--only drc --seed N -j 2``, three at a time, on dsc8-1's
GDS, and every one passed, in 1,002 to 1,194 s: seeds 1, 2, 3, 4, 5, 6, 7,
9, 13, 17, 19, 26, 28, 29, 33, 34, 36, 38 and 39. They cover 282 of the 352
windows (80.1%). The other eight seeds of the cover (8, 18, 23, 25, 27, 30,
32 and 40), which would add 8 windows, were not run for lack of time, and
62 windows (17.6%, over the macros and at the corners, as on ``dsc``) are
drawn by none of the 40 seeds. So 70 windows of ``dsc8``'s die are not
checked.
