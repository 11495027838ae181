==========================
Sabzevar-DSC design review
==========================

Before design work the plan was reviewed apart from its writing, from the
requirements and the plan alone. Concrete cases were worked through it and
its budgets recomputed, and only faults that could be shown with a failing
case were reported. Each finding below gives its failing case, and the plan
was fixed for all of them. Later changes to the architecture get the same
review and add rows here. Every test named in the last column exists in
the project. The ten bench runs pass on the integrated RTL, and neither
Murphi model finds a counterexample.

These cases were worked and held:

- the 18-bit filter range with Catmull-Rom weights,
- four words a bank for any footprint, including those on block edges,
- a single voxel fitting the tag store,
- eviction while a foreign delivery passes,
- utilization at 1.4:1 and the pin count of each edge,
- fill boundary hold at FF,
- SRAM read timing with a 10% derate,
- the tag lookup loop, at about 760 ps at SS with LVT against 850 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A core reset in one copy cleared its pass-through, so the beats of a
       block that another copy had requested were lost and that copy's miss
       register never completed.
     - serious
     - The pass-through has no reset and forwards while ``rst_n`` is
       asserted.
     - bench run ``core_reset``, with ``fill_out_*`` checked beat for beat
       against ``fill_in_*`` in every run
   * - R2
     - A clock-gated register with synchronous reset was not cleared when its
       gate enable came from logic that was itself in reset. A tag entry kept
       valid and pins, and the next lookup on it waited forever.
     - serious
     - The synchronized reset is ORed into every clock gate enable.
     - bench runs ``core_reset`` and ``ring_reset``, each reset in
       mid-traffic followed by lookups on the same indices. With the reset
       term taken out of the tag entry gate enables, ``core_reset`` hangs on
       its first volume after the reset. The four-state reset check
       (``make reset-check``) passes on the RTL but does not see that fault,
       because the tag entries reach no output while the copy is idle.
   * - R3
     - The fill tag had no slot and a volume start did not invalidate. A late
       or foreign delivery for the previous slot completed a new miss, and a
       small second volume hit all the blocks of the first.
     - serious
     - The fill tag carries ``slot[0]``. A start invalidates unless the same
       slot is rendered again. All copies start together after the memory
       controller reports nothing outstanding.
     - Murphi model ``fill_messages`` (C2 and C4), bench run
       ``volume_change``, and the same-slot re-render in bench run
       ``workload``
   * - R4
     - A split brick was pinned per brick. Sub-brick 1 missed on an index that
       sub-brick 0 of the same brick had pinned and waited for the brick to
       retire, and a block shared by 8 sub-bricks or 64 voxels wrapped the
       3-bit count.
     - serious
     - The unit of work (brick, sub-brick or voxel) pins, retires and unpins
       on its own, with at most four units in flight.
     - bench run ``apex``, and Murphi model ``lookup_pipeline``
   * - R5
     - The unpin walk needed the lookup port, which a stalled pin walk held,
       so the unit that would release the entry never retired.
     - serious
     - Unpinning is a separate decrement walk by index. A pin and an unpin of
       one entry in the same cycle cancel.
     - Murphi model ``lookup_pipeline``, and bench runs ``cold`` and
       ``collide`` (case ``conflict``), with units of different tags on one
       index
   * - R6
     - A miss register completed at capture of its last beat, but the bank
       write to the far column landed two cycles later, so the waiting unit
       read the evicted block.
     - serious
     - Completion waits until the last bank write has been performed.
     - Murphi model ``lookup_pipeline`` with a write pipeline two cycles deep,
       and bench runs ``workload`` and ``edges``, whose misses end with a beat
       for the far bank pair
   * - R7
     - The widths across the bank band added up to 167 um of 187, which left
       3 um for the east strip beside column 3, so the east port registers
       could not sit at their pins.
     - serious
     - The width budget is fixed in a table, and the weight table moved to
       the south strip.
     - the width budget check in ``flow/macros.tcl``, which stops the
       floorplan when the widths do not add up, and ``make check-floorplan``,
       which checks the bank columns, the keep-outs and that every port
       register lies in the strip of its pin's edge
   * - R8
     - Ring data launched on the rising edge that is also forwarded changed
       about 36 ps after the next copy's clock edge, against 45 to 80 ps of
       ring clock insertion at FF, so hold failed between copies.
     - serious
     - ``ring_out_*`` is launched on the falling edge at the east edge.
     - two-instance flat timing at FF (worst ring hold 5,250 ps on route-4),
       and sign-off hold at the ring ports on route-6 (signoff slack, both
       modes), worst at FF: +5,161 ps at ``ring_out_data[1]`` and +27.7 ps
       from ``ring_in_valid``
   * - R9
     - Split units need up to 18 lookups against 4 cycles of filtering at
       N = 16, so the resident rate cannot hold near the apex.
     - minor
     - Unpinning is off the lookup port, and the resident rate is stated for
       unsplit bricks.
     - bench run ``workload`` (figure over unsplit bricks) and bench run
       ``apex`` (a separate figure)
   * - R10
     - A takeover left the pin count at 0, so a second unit could take the
       pending entry over and the first block's beats were written under the
       second tag.
     - minor
     - A takeover sets the count to 1 and the unit's waiting bit.
     - Murphi model ``lookup_pipeline``, and bench run ``collide`` (case
       ``conflict``)
   * - R11
     - The platform's bank model ORs each write into the word, so a refilled
       entry read old OR new data.
     - minor
     - The project models both macros itself. A write overwrites the
       word, and read data is unknown except after a read.
     - bench run ``cold``, which evicts and refills
   * - R12
     - ``ring_rst_n`` in one copy cut a frame for the copies after it, and the
       tail joined the next header into a wrong write.
     - minor
     - A frame is one unbroken run of ``ring_in_valid``. A cut frame is
       dropped, and after reset a copy waits for ``ring_in_valid`` low.
     - bench runs ``ring`` and ``ring_reset``, a reset in mid-frame followed
       by a register read back
   * - R13
     - The plan said that a request is never withdrawn, but ``rst_n`` drops
       ``req_valid`` and ``vox_valid`` in mid-transfer.
     - minor
     - The reset exception is stated in the interface.
     - bench run ``core_reset``, with a request and a voxel beat held
   * - R14
     - With ``scan_en`` held high in shift, the timer passes no edge through
       the ASAP7 clock gates, so shift hold into gated registers went
       unrepaired in the flow.
     - minor
     - ``scan_en`` is a timed input in ``shift`` and is held low only in
       ``func``.
     - mode ``shift`` in sign-off timing, with ``scan_en`` timed by the
       mode's constraints. On route-6 (signoff slack) it times 39,978 hold
       endpoints against 26,764 in ``func``, setup passes at every corner,
       and hold misses only at FF, by 0.3 ps at one scan input, which
       signoff/pending lists.


Second review
=============

A second review worked three more cases against the plan and the RTL. Two
were faults and were fixed in the RTL and the interface document. The third
is handled by the design, and the integration notes now give the order in
which the SoC checks that a volume has finished.

.. list-table::
   :header-rows: 1
   :widths: 5 45 12 38

   * - id
     - case
     - outcome
     - covered by
   * - R15
     - A copy's request waits at ``req_valid`` while another copy's delivery
       fills its block, and the copy finishes its voxels. If the SoC started
       the next slot with the same ``slot[0]`` before that request had been
       taken and answered, the late delivery would fill the new volume's miss
       with old samples.
     - already handled
     - bench run ``volume_change``, which holds the last request of slot 4,
       checks that STATUS bit 0 stays high until it is taken, shows with a
       same-slot re-render that its delivery is ignored, and then renders
       slot 6
   * - R16
     - The reset synchronizers cleared asynchronously, so their output
       reached thousands of synchronous resets, clock gate enables and both
       valids at different times around the ``clk`` edge after ``rst_n``
       fell. A FIFO pointer could clear one edge before its valid, and the
       path from the clear was untimed.
     - fixed
     - bench run ``core_reset``, with resets at five phases of ``clk``, a
       waiting request and voxel beat that must fall at the same edge, and
       a pulse of exactly three cycles
   * - R17
     - A table write during a volume was performed between weight reads, so
       one volume could be filtered with two tables.
     - fixed
     - bench run ``backpressure``, with dropped broadcast table writes
       during the volume, a later volume on the old table and a load while
       idle


Changes after the RTL freeze
============================

.. list-table::
   :header-rows: 1
   :widths: 5 45 12 38

   * - id
     - case
     - outcome
     - covered by
   * - R18
     - Route-6 missed setup by 18.3 ps at six tag store clock gate enables.
       Each entry's gates took the lookup's tag compare, so one 13-bit
       compare and its OR reduction fanned out to 256 gate enables within
       the cycle, and the gates are clocked earlier than the compare
       registers.
     - fixed
     - The state gate opens on every lookup of its entry, and the tag gate
       on every lookup that may take the entry (no pin and room for a miss).
       The D inputs keep the state unless the entry pins or is taken, and a
       hit writes back the tag that the entry holds, so every register holds
       the same value in every cycle as before. Covered by the ten bench
       runs, the lookup pipeline model, and sign-off slack on route-7, where no
       tag store gate enable misses setup.
   * - R19
     - A volume start met by a three-cycle ``rst_n`` a few ns after its tenth
       byte ran after the reset, often with STATUS bit 2 low. The core armed
       about three cycles after its reset, so STATUS bit 1 was high for less
       than a ring clock; the ring had accepted the command on an older
       sample, and the core took the request that followed as a new command.
     - fixed
     - The core takes no command until the 66th ``clk`` edge after ``rst_n``
       rises, so the ring sees bit 1 high after every legal pulse and
       abandons the handshake first. Covered by bench run ``core_reset``
       (three-cycle pulses 0.5 to 12.5 ns after a volume start's tenth byte,
       which fails on the ring core without the hold) and by
       ``make reset-sweep`` (volume starts and table writes, pulses of 3 to
       80 cycles at 157 positions up to 110 ns after the tenth byte).
