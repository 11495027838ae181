Mutant survivors
================

The mutants check passed its bars on the frozen RTL with four survivors. We
ran ``signoff run signoff/dsc.toml --only lock,design,bench,mutants,coverage
-j 3`` and it named them:

.. code-block:: text

   note: survivor 7 (all): rtl/dsc_elevation.sv:186: u_banks.bank[0].u_sram.rst_n stuck at 1 in '!rst_n', in the logic of u_elevation.u_high_gate.enable
   note: survivor 93 (control): rtl/dsc_prefetch.sv:218: 'miss_index_q[m] == look_index' stuck at 1, in the logic of u_prefetch.index_match
   note: survivor 97 (control): rtl/dsc_prefetch.sv:237: 'look_hit && look_pending' stuck at 1 in 'look_hit && look_pending && index_match[m]', in the logic of u_prefetch.miss_wait_q
   note: survivor 100 (control): rtl/dsc_gather.sv:239: u_gather.current_line[1] inverted as the condition of 'line_busy[{current_slot, current_line}]', in the logic of u_gather.issue_load (Yosys's $bmux, pin S, bit 1 of 3)

The net name in the first line is the synchronized core reset under another
of its names. Mutant 7 takes ``!rst_n`` out of the enable of the clock gate
of the high half of the elevation sum. It does not hold the enable on, as the
plan said before.

Port traces
-----------

To see what each survivor changes at the ports, we built the bench against
the mutated RTL that the mutants check writes, in which a plusarg chooses the
mutant, and added a line to a copy of the bench that prints every output
port and ``vox_ready`` at each ``clk`` edge. That copy is not in the
repository. Each mutant ran the ten bench runs, and 7, 93 and 97 also seeds
21 to 26 of ``cold``, ``collide``, ``volume_change``, ``apex``, ``edges`` and
``core_reset``. Every trace was compared cycle by cycle with the unmutated
RTL's trace of the same run.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs
     - runs whose trace differs
     - what differs
   * - 7
     - 46
     - the seven ``core_reset`` runs
     - ``vox_data`` alone, in 16,632 to 17,806 cycles a run, ``vox_valid``
       low in every one
   * - 93
     - 46
     - none
     -
   * - 97
     - 46
     - none
     -
   * - 100
     - 10
     - all ten
     - every port, the workload run taking 78,019 cycles instead of 71,769

Mutant 100 checks the busy flag of footprint line ``l`` xor 2. Lines 0 and 1
of a voxel then wait for lines 2 and 3 of the voxel two earlier, and lines 2
and 3 wait until the range stage has read its own lines 0 and 1. The
resident figure rose from 16.000 to 18.000 cycles a voxel. The bench printed
the figure without checking it. The workload run now fails above 64/N cycles
a voxel, and on the mutant it reports:

.. code-block:: text

   FIGURE resident_cycles_per_voxel 18.000
   BENCH FAIL: workload: resident rate 18.000 cycles a voxel, more than 64/N = 16 (cycle 78019, 78018.7 ns)

Mutant 7 leaves the high half of the elevation sum unclocked during the
reset. Those registers have no reset and are overwritten by the first
product of every voxel, so the only change is in the values that the output
queue shifts in while the reset is low, and they reach ``vox_data`` only
while ``vox_valid`` is low. The interface now says that ``vox_data`` is
meaningful only while ``vox_valid`` is high. Mutants 93 and 97 add waiting
units to miss registers that the same or an older unit already waits on.
The gather takes units in order, and no voxel moves. The specification gives the full
reasons.

Before and after
----------------

Both runs are the command above on the same RTL. The bench time is the sum
of the ten runs on the RTL, against signoff's 40 s, and it moves with the
load of the machine. With the rate check the workload run catches mutant 100.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the rate check
   * - mutants over all modules
     - 29 of 30 (4 more proved equivalent)
     - 29 of 30 (4 more proved equivalent)
   * - mutants in control logic
     - 17 of 20
     - 18 of 20
   * - survivors
     - 7, 93, 97, 100
     - 7, 93, 97
   * - lines covered
     - 99.65% (1,690 of 1,696)
     - 99.65% (1,690 of 1,696)
   * - branches covered
     - 99.26% (673 of 678)
     - 99.26% (673 of 678)
   * - bench time
     - 34.3 s
     - 32.2 s

Not checked
-----------

The traces show equality only for the stimulus of the bench runs. The
sign-off command's own proof did not settle 7, 93 or 97, and we wrote no
formal proof of the reasons given for them.
