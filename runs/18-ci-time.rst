CI time
=======

CI runs ``.ci/run``, which is ``make test`` on a clean clone with an empty
HOME. Run ci-0, on the checkout of route-6 (commit 3f9fcd3), took 42 minutes,
every step one after the other: the function run with mutants and coverage,
synthesis, floorplan, placement, check_place twice (once at the end of
placement and once more as ``check-place``), the floorplan check and the early
sign-off. Runs ci-1 to ci-3 are ``.ci/run`` on clean clones of the changed
branch, ci-1 before the function run was given a low priority and ci-2 and
ci-3 with every change below. Other engineers' flows shared the 15 cores
throughout (load average 7 to 27), so the wall times below vary with that
load as much as with our changes.

Changes
-------

- ``make test`` runs its goals on a parallel make. The function run shares no
  file with the flow, so it runs beside synthesis and floorplan, and it runs
  at ``nice -n 10``. In ci-1, at normal priority, Yosys got 39% of a core
  beside it and took 10.2 minutes, and 4.6 minutes in ci-2.
- check_place leaves a stamp of its own (``place.checked``), so the floorplan
  check and the early sign-off start on the placed database beside it, and
  ``make test`` runs it once. A database that fails it is still renamed.
- ORFS gets ``-j 1``, because each stage target lists its steps as goals of
  one call, which a parallel make would start together.
- ``.ci/run`` sets ``SKIP_REPORT_METRICS=1``. The ORFS stage reports took
  about two thirds of the resize and detailed placement stages and more than
  half of the first floorplan step (by CPU time).

The databases do not change. In ci-1 to ci-3, ``1_synth.odb``,
``2_floorplan.odb``, ``3_3_place_gp.odb`` and ``3_place.odb`` have the same
SHA-1 as in route-6 and ci-0 (``3_place.odb`` d4bb500de5c4). ``make -n
signoff`` differs from before only in ``-j 1`` and the stamp.

Placement after global placement
--------------------------------

CI still runs resize and detailed placement, because the checks need them.
On route-6's ``3_3_place_gp.odb``, check_place gave 5,770 failures: 2,817
buffers from timing-driven global placement without supply connections (the
connection is made after detailed placement, in ``place_supplies.tcl``), 133
cells over macros, check_placement's DPL-0033 and both grids unconnected
(PSM-0069). check_floorplan gave 441 cells in macro keep-outs. Together the
two stages now take 3.2 to 3.6 minutes of the placement.

Times
-----

Wall minutes per step. From ci-1 on, the function run and model check run
beside synthesis and floorplan, and the three checks of the placed database
run together.

.. list-table::
   :header-rows: 1

   * - step
     - ci-0
     - ci-1
     - ci-2
     - ci-3
   * - function run (lock, design, bench, mutants, coverage)
     - 5.4
     - 11.0, beside
     - 7.8, beside
     - 9.2, beside
   * - synthesis
     - 4.7
     - 11.0
     - 5.6
     - 6.3
   * - floorplan
     - 3.7
     - 2.4
     - 2.6
     - 3.8
   * - global placement without IOs (3_1, with the scan stitch)
     - 4.3
     - 4.4
     - 4.3
     - 5.5
   * - IO placement (3_2)
     - 0.4
     - 0.4
     - 0.5
     - 0.5
   * - global placement (3_3)
     - 8.1
     - 7.2
     - 11.5
     - 7.3
   * - resize (3_4)
     - 3.9
     - 1.5
     - 1.7
     - 1.5
   * - detailed placement (3_5)
     - 3.9
     - 1.7
     - 1.9
     - 1.8
   * - check_place, floorplan check, early sign-off
     - 6.2
     - 3.3
     - 3.1
     - 2.7
   * - whole run
     - 42
     - 32.0
     - 31.4
     - 29.6
   * - CPU minutes of the ORFS stages
     - 36.7
     - 26.9
     - 29.2
     - 28.6
   * - CPU minutes of the whole run
     - not measured
     - 74.8
     - 77.0
     - 78.2

The path through the flow is now all of the run. Global placement alone ran
from 7.2 to 11.5 minutes at about the same CPU time, because its four threads
got little more than one core. With the stage times of route-6, when the
machine was less loaded, the same path adds up to about 19 minutes. That is
an estimate, not a measurement.

Not measured
------------

- A run on an unloaded machine, and CPU time of the whole ci-0 run.
- The apt step of ``.ci/run``, which installs git only where it is missing.
  Git was present in every run here.
- A failing check inside ``.ci/run``. The parallel make was fed the bad SDC
  ``sdc_unmatched_name`` of ``tests/cases/flow`` on the placed database of
  ci-2. check_place failed with "SDC names nothing", make stopped with an
  error after the floorplan check and the early run ended, and the database was
  renamed ``3_place-failed.odb``. A first try of this was stopped by a SIGTERM
  from outside the run, which left the database in place.

CI service
----------

The CI service ran ``.ci/run`` on a clean checkout of commit 3fdfbbc (release
1.0) and passed in 893 seconds, about 15 minutes. That checkout has the clock
tree stage of run record "Clock tree in SLVT with a fill port tree", which CI
does not run, and the same flow through placement as the runs above. The
service reports only the total time and the result, so the time by stage on
its machine is not known. This is the only CI service time on record for the
current flow; it meets the aim of 20 minutes, while runs on this shared
machine took 30 to 32.
