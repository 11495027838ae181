======================
Sabzevar-DSC interface
======================

The ``dsc`` macro converts a spherical sample volume into Cartesian voxels. Four
copies abut in a row, and two buses pass through each copy from its west edge
to its east edge: the fill bus, which brings sample blocks from the memory
controller, and the configuration ring. Each copy asks for the blocks it needs
on its fill request port and sends its voxels on its voxel stream. The
core runs on ``clk`` at 1.0 GHz. The ring runs on ``ring_clk`` at 100 MHz,
asynchronous to the core.

The arithmetic that produces each voxel value is given in the Sabzevar-DSC
block specification, section Function.


Ports
=====

Input and output delays of the ports on ``clk`` are counted from the mean
clock arrival at the copy's registers, so the far side is taken to be clocked
like this copy. Those of ``scan_en_ring``, ``scan_in[8]`` and ``scan_out[8]``
are counted the same way on ``ring_clk``, and those of the other ring ports
from the ring clock at the pin. All ports are loaded with 5 fF, and inputs
are driven by a ``BUFx2_ASAP7_75t_R`` in timing.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 10 22

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``clk``
     - in
     - 1
     -
     - southwest corner
     - 1.0 ns (10 ns in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south, west end
     - 1.0 ns to its synchronizer
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south, west end
     - 1.0 ns to its synchronizer
   * - ``fill_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - input delay 350 ps
   * - ``fill_in_tag``
     - in
     - 20
     - ``clk``
     - west
     - input delay 350 ps
   * - ``fill_in_beat``
     - in
     - 3
     - ``clk``
     - west
     - input delay 350 ps
   * - ``fill_in_data``
     - in
     - 128
     - ``clk``
     - west
     - input delay 350 ps
   * - ``fill_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - output delay 350 ps
   * - ``fill_out_tag``
     - out
     - 20
     - ``clk``
     - east
     - output delay 350 ps
   * - ``fill_out_beat``
     - out
     - 3
     - ``clk``
     - east
     - output delay 350 ps
   * - ``fill_out_data``
     - out
     - 128
     - ``clk``
     - east
     - output delay 350 ps
   * - ``req_valid``
     - out
     - 1
     - ``clk``
     - north
     - output delay 500 ps
   * - ``req_ready``
     - in
     - 1
     - ``clk``
     - north
     - input delay 500 ps
   * - ``req_addr``
     - out
     - 24
     - ``clk``
     - north
     - output delay 500 ps
   * - ``vox_valid``
     - out
     - 1
     - ``clk``
     - south
     - output delay 450 ps
   * - ``vox_ready``
     - in
     - 1
     - ``clk``
     - south
     - input delay 450 ps
   * - ``vox_data``
     - out
     - 64
     - ``clk``
     - south
     - output delay 450 ps
   * - ``ring_clk_in``
     - in
     - 1
     -
     - west
     - 10 ns
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk_in``
     - west
     - input delay 4 ns at the pin
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk_in``
     - west
     - input delay 4 ns at the pin
   * - ``ring_clk_out``
     - out
     - 1
     -
     - east
     - ``ring_clk_in`` forwarded
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk_out``
     - east
     - output delay 4 ns at the pin
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk_out``
     - east
     - output delay 4 ns at the pin
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - input delay 450 ps in ``shift``
   * - ``scan_en_ring``
     - in
     - 1
     - ``ring_clk``
     - south
     - input delay 450 ps in ``shift``
   * - ``scan_in``
     - in
     - 9
     - ``clk``, bit 8 ``ring_clk``
     - south
     - input delay 450 ps in ``shift``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, bit 8 ``ring_clk``
     - south
     - output delay 450 ps in ``shift``

Every ``fill_out_*`` pin sits at the same offset and on the same layer (M4 or
M6) as its ``fill_in_*`` twin, and the ``ring_out_*`` pins likewise match their
``ring_in_*`` twins, so the east edge of one copy abuts the west edge of the
next.

The block has two modes. In ``func``, ``scan_en`` and ``scan_en_ring`` must
be held low. In ``shift``, both clocks run at 100 MHz and the nine scan chains
shift, with chain 8 on the ring clock and chains 0 to 7 on ``clk``.
``scan_en`` enables chains 0 to 7 and the clock gates, and ``scan_en_ring``
enables chain 8. Each must be driven against the clock of its own chains, with
the input delay in the table. In the RTL, ``scan_out`` is tied low, because
the chains are stitched after placement. While both enables are high, every
scan flop takes its scan input and every clock gate is open. The ASAP7 scan
flops have only an inverting output, so a bit driven on ``scan_in[i]``
appears on ``scan_out[i]`` after ``L`` active edges, where ``L`` is the chain
length, and inverted when ``L`` is odd. Chains 0 to 7 share the ``clk``
flops in slices of equal count, so their lengths follow from the flop count,
and the order of the flops in each chain follows the placement. In chain 8
the first nine flops capture on the falling edge of ``ring_clk`` and the rest
on the rising edge. The stitch report (``scan_chains.txt``) of each layout
gives the length, polarity and order of every chain.


Fill bus
========

Blocks and tags
---------------

A block holds 16 range samples by 2 azimuth beams by 2 elevation beams, each
sample a 16-bit unsigned value. Block number ``b[18:0]`` is
``{eb[5:0], ab[5:0], rb[6:0]}``, and the block holds range samples
``16*rb`` to ``16*rb+15``, azimuth beams ``2*ab`` and ``2*ab+1`` and elevation
beams ``2*eb`` and ``2*eb+1``. The fill tag is ``{slot[0], b[18:0]}``, where
``slot`` is the SLOT register as the core took it at the volume start. It
equals bits 19 to 0 of the request address for the same block.

Beat layout
-----------

A block is delivered as eight beats of 128 bits. The beat index
``k = fill_in_beat`` selects one half of one beam line, and the data carries
eight consecutive range samples of that half line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - meaning
   * - ``fill_in_beat[0]``
     - range half, samples ``16*rb + 8*k[0]`` to ``16*rb + 8*k[0] + 7``
   * - ``fill_in_beat[1]``
     - azimuth beam ``2*ab + k[1]``
   * - ``fill_in_beat[2]``
     - elevation beam ``2*eb + k[2]``
   * - ``fill_in_data[16*j+15:16*j]``
     - sample at range ``16*rb + 8*k[0] + j``, for ``j`` = 0 to 7

Inside the copy, ``fill_in_data[63:0]`` goes to the bank of range-word parity 0
and ``fill_in_data[127:64]`` to the bank of parity 1, both at the same address,
so each beat is one write of two words.

Capture
-------

A copy captures a beat when ``fill_in_valid`` is high and ``fill_in_tag``
matches one of its eight open miss registers. A beat that matches no open miss
register is ignored. Beats of different blocks may interleave, the eight beats
of a block may come in any order, and a beat may be delivered more than once.
A miss register completes when its eight distinct beats have been written to
the banks, and only then do the waiting units read the block. A miss register
is opened before its request appears on ``req_*``, so all beats of the
delivery that answers it find it open.

Pass-through
------------

Every beat on ``fill_in_*`` is forwarded to ``fill_out_*``, captured or not,
with a latency of three cycles in each copy: ``fill_out_*`` in cycle
``c + 3`` equals ``fill_in_*`` in cycle ``c``. The three pass-through registers
have no reset, and they forward while ``rst_n`` is asserted.

After power-up, ``fill_out_valid`` is unknown until ``fill_in_valid`` has been
low. It is low from the third cycle after the first cycle in which
``fill_in_valid`` is low. ``fill_out_tag``, ``fill_out_beat`` and
``fill_out_data`` are meaningful only while ``fill_out_valid`` is high.


Fill request port
=================

A copy requests each block that it misses in its tag store, once per miss,
with ``req_addr = {slot[4:0], b[18:0]}``. The port follows valid/ready. A
request is transferred in a cycle in which ``req_valid`` and ``req_ready`` are
both high. Once raised, ``req_valid`` and ``req_addr`` hold until the transfer,
except that ``rst_n`` drops ``req_valid`` (see Resets). Requests leave in the
order of the misses. Blocks are looked up region by region, in the walk order
of the bricks, sub-bricks and voxels whose regions they are, and the order of
the blocks within one region is free. A copy has at most eight miss registers open and at most
eight requests waiting to be sent, and a miss stalls the walk until there is
room for both. A request is sent even when another copy's delivery has
already completed its block, and the delivery that answers it is then ignored.

For each transferred request the memory controller must deliver all eight
beats of the block on the fill bus at the west edge of the first copy, tagged
with ``req_addr[19:0]``, after the transfer. The copy places no limit on the
latency and accepts the beats in any order, interleaved with other blocks and
with other copies' deliveries. One delivery may answer several requests for
the same block only if all of them were transferred before the first beat
of that delivery was sent. A delivery that had already begun when a request
was transferred does not answer it, and the controller must send all eight
beats again, because the copy ignored the beats that passed before its miss
register was opened.


Voxel stream
============

A beat carries four 16-bit unsigned voxels. ``vox_data[16*q+15:16*q]`` of the
beat ``w`` of a volume is voxel ``4*w + q`` in output order, for ``q`` = 0 to 3.
The stream follows valid/ready. ``vox_data`` comes straight from flops, and
``vox_valid`` from a flop gated by the core reset. Both hold until the
transfer, except when ``rst_n`` drops ``vox_valid``. ``vox_data`` is
meaningful only while ``vox_valid`` is high, and it can change in any other
cycle, during ``rst_n`` too.

Output order is the walk order of the bricks and, within a brick, the voxel
index ``v[5:0] = {k[1], j[1], i[1], k[0], j[0], i[0]}`` ascending, where
``(i, j, k)`` is the voxel's offset from 0 to 3 in x, y and z. The walk visits
Morton codes ``brick_first`` to ``brick_last`` inclusive and skips bricks
outside the grid. If ``brick_first`` is above ``brick_last``, the volume has
no brick. The Morton code ``m[17:0]`` of brick ``(bx, by, bz)`` has
``m[3*n] = bx[n]``, ``m[3*n+1] = by[n]`` and ``m[3*n+2] = bz[n]``. A volume
therefore sends 16 beats for each brick that lies inside the grid, and all
beats are full. The order does not change when a brick is split into
sub-bricks or single voxels. A voxel outside the scanned sector is 0.


Configuration ring
==================

Clocking
--------

``ring_in_valid`` and ``ring_in_data`` are captured on the rising edge of the
ring clock at the west edge. ``ring_out_valid`` and ``ring_out_data`` are
launched on the falling edge at the east edge, and ``ring_clk_out`` is
``ring_clk_in`` forwarded through buffers, with no gate and no reset. A byte
that one copy captures on rising edge ``t`` is captured by the next copy on
rising edge ``t + 1``, so each copy delays the ring by one ring clock.
``ring_out_data`` is meaningful only while ``ring_out_valid`` is high.

Frames
------

A frame is one unbroken run of ``ring_in_valid``, with at least one cycle of
``ring_in_valid`` low between frames. Its first ten bytes are decoded as below.
Bytes after the tenth are forwarded and ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - byte
     - bits
     - field
   * - 0
     - ``[7:6]``
     - ``cmd``, the command
   * - 0
     - ``[5]``
     - ``bcast``, broadcast flag
   * - 0
     - ``[4:0]``
     - ``hop``, position count
   * - 1
     - ``[7:0]``
     - ``addr``, register address or table row
   * - 2 to 9
     - ``[7:0]``
     - ``data[63:0]``, least significant byte first

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - ``cmd``
     - command
     - action in the executing copy
   * - 0
     - register write
     - ``data`` is written to register ``addr``
   * - 1
     - register read
     - the eight data bytes are replaced by the value of register ``addr``
       as they pass
   * - 2
     - table write
     - ``data`` is written to weight table row ``addr[6:0]``
   * - 3
     - volume start
     - a volume is started, with ``data[0]`` set when the same slot is
       rendered again; ``data[63:1]`` is ignored

Hop count and broadcast
-----------------------

A copy executes a frame when ``hop`` is 0 or ``bcast`` is 1. Each copy
forwards all frames with ``hop`` replaced by ``hop - 1`` modulo 32 and all other
bytes unchanged, apart from read data. The copies are thus addressed by
position, with ``hop = 0`` for the first copy on the ring (the one whose west
edge the ring master drives), and a frame with ``hop`` of 4 or more is
executed by none of the four. A broadcast frame is executed by all four
copies, so one broadcast table write loads all four tables. A broadcast read
returns the value of the last copy on the ring, because each copy replaces
the data in turn.

Read replacement
----------------

The copy that executes a read replaces bytes 2 to 9 with the register value,
least significant byte first, as they pass, and forwards the header with
``hop`` decremented like any other frame. The ring master sends any eight data
bytes and receives the value at the end of the ring. A read of an address
with no register returns 0.

Cut frames
----------

A run of ``ring_in_valid`` shorter than ten bytes is forwarded but not
executed by any copy. A read cut before its tenth byte still has the data
bytes that passed replaced. After ``ring_rst_n`` ends, a copy neither executes nor
forwards anything until it has sampled ``ring_in_valid`` low. A copy cannot
tell the tail of a cut frame from a new frame, so a frame whose first byte
arrives in the first ring cycle after the reset ends is ignored as well.

Registers
---------

Registers are 64 bits wide, live in the ring clock domain and are reset to 0
by ``ring_rst_n``, except the read-only fields. Writes to ID and to addresses
with no register are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - addr
     - name
     - bits
     - field
   * - 0x00
     - ID
     - ``[63:32]``
     - 0x0044_5343, read only
   * -
     -
     - ``[31:16]``
     - 0, read only
   * -
     -
     - ``[15:8]``
     - ``RANGE_LANES``, read only
   * -
     -
     - ``[7:0]``
     - 0x01, read only
   * - 0x01
     - STATUS
     - ``[0]``
     - core busy, read only
   * -
     -
     - ``[1]``
     - core not ready, read only
   * -
     -
     - ``[2]``
     - command dropped, sticky, cleared by a write with bit 2 set
   * -
     -
     - ``[3]``
     - core command in flight, read only
   * - 0x02
     - BRICKS
     - ``[17:0]``
     - ``brick_first``, Morton code of the first brick
   * -
     -
     - ``[49:32]``
     - ``brick_last``, Morton code of the last brick, inclusive
   * - 0x03
     - GRID
     - ``[5:0]``
     - ``grid_x``, bricks in x, 1 to 63
   * -
     -
     - ``[13:8]``
     - ``grid_y``, bricks in y, 1 to 63
   * -
     -
     - ``[21:16]``
     - ``grid_z``, bricks in z, 1 to 63
   * -
     -
     - ``[35:24]``
     - ``n_range``, range samples, 1 to 2048
   * -
     -
     - ``[47:40]``
     - ``n_az``, azimuth beams, 1 to 128
   * -
     -
     - ``[55:48]``
     - ``n_el``, elevation beams, 1 to 128
   * - 0x04
     - ORIGIN_X
     - ``[23:0]``
     - ``origin_x``, signed, 8 fractional bits
   * - 0x05
     - ORIGIN_Y
     - ``[23:0]``
     - ``origin_y``, signed, 8 fractional bits
   * - 0x06
     - ORIGIN_Z
     - ``[23:0]``
     - ``origin_z``, signed, 8 fractional bits
   * - 0x07
     - STEP
     - ``[15:0]``
     - ``step_x``, unsigned, 8 fractional bits
   * -
     -
     - ``[31:16]``
     - ``step_y``, unsigned, 8 fractional bits
   * -
     -
     - ``[47:32]``
     - ``step_z``, unsigned, 8 fractional bits
   * - 0x08
     - RANGE_MAP
     - ``[17:0]``
     - ``range_scale``, unsigned, 16 fractional bits
   * -
     -
     - ``[52:32]``
     - ``range_start``, signed, 7 fractional bits
   * - 0x09
     - AZ_MAP
     - ``[17:0]``
     - ``az_scale``, unsigned, 16 fractional bits
   * -
     -
     - ``[52:32]``
     - ``az_start``, signed, 7 fractional bits
   * - 0x0A
     - EL_MAP
     - ``[17:0]``
     - ``el_scale``, unsigned, 16 fractional bits
   * -
     -
     - ``[52:32]``
     - ``el_start``, signed, 7 fractional bits
   * - 0x0B
     - SLOT
     - ``[4:0]``
     - ``slot``, volume slot, sent as ``req_addr[23:19]``

Bits not listed read as 0. The core takes a copy of BRICKS to SLOT when
a volume start is performed, and the volume runs on that copy.

STATUS bits 0 and 1 are synchronized from the core, so they follow the core
with a delay of two to three ring clocks. Bit 1 is high while the core is in
reset and until the 66th rising edge of ``clk`` after ``rst_n`` rises (the
67th when the pin edge is close to a clock edge), or later while a request
from the ring is still up. That is over six ring clocks, so the ring sees
bit 1 high after every legal ``rst_n`` pulse. Bits 1
and 3 also read high for two ring clocks after ``ring_rst_n``. Bit 2 is set
whenever a command is dropped as described under Conflicts and ordering. A
read of STATUS returns the bits as they stand just after the rising edge of
``ring_clk`` that captures byte 2.

Bit 0 rises a few ring clocks after a volume start has been taken, and bit 3
stays high until after it has risen, so a volume has finished when a read
returns both bits low after the last voxel. The order in which the SoC checks
this against the memory controller is given in the Sabzevar-DSC integration
notes, section Volumes and the weight table.

Core commands
-------------

Table writes and volume starts are performed in the core. The ring hands each
one to the core by a four-phase request and acknowledge through two-flop
synchronizers and holds the payload stable until the acknowledge. STATUS bit 3
is high from the start of the handshake until it has returned to idle. Only
one core command is in flight at a time. At the rated clocks a core command is
in flight for at most ten ring clocks after the edge that captures its tenth
byte, so it has ended before the tenth byte of the next frame, and no frame is
dropped because of it.

A volume start invalidates the tag store unless ``data[0]`` is set, and the
walk begins at ``brick_first``. A table write waits in the core until the
weight table accepts it.


Conflicts and ordering
======================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests that meet
     - outcome
   * - a beat and a lookup on the same block
     - The lookup hits whether the entry is pending or valid, and pins it.
       On a pending entry the unit waits until the miss register has
       completed. The order is free.
   * - own delivery
     - Captured beat by beat. The block is used after its eighth distinct
       beat has been written.
   * - foreign delivery, no open miss register for it
     - Forwarded and ignored.
   * - foreign delivery for a block that is also missing here
     - Captured as if it were the copy's own. The copy's request is still
       sent, and its delivery matches no miss register and is ignored, unless
       the entry has been taken over for the same block again, in which case
       it fills that entry with the same data.
   * - duplicate beat while its miss register is open
     - Ignored, so it neither writes the banks again nor completes the
       register twice.
   * - early beat, before its miss register is opened
     - Ignored. The copy's request is sent after the register opens, so
       the delivery that answers it is complete.
   * - late beat of the previous slot after a volume start
     - Ignored, because its slot bit differs from that of all open miss
       registers. This holds only when the start changes ``slot[0]`` and no beat
       is late by two volume starts. A start for a different slot with the same
       ``slot[0]`` must wait until the bus is clean, which is three cycles per
       copy after the last beat.
   * - takeover of an entry while beats of its old block pass
     - The old block's beats match no miss register and are ignored. An entry
       is taken over only when it has no pins, and a pending entry always has
       at least one pin, so a block is never evicted while it is being
       filled.
   * - pin and unpin of one entry in the same cycle
     - They cancel and the count is unchanged.
   * - miss on a pinned entry with another tag
     - The walk stalls until the units holding the entry retire. Units retire
       in order and unpinning does not use the lookup port, so the stall
       always ends.
   * - fill write and gather read in the same cycle
     - The fill write takes the banks and the gather read waits one cycle.
       The output values are unchanged.
   * - table write and weight reads
     - Reads first, as given below the table.
   * - core command while the core is in reset
     - Dropped, and STATUS bit 2 is set.
   * - core command while another is in flight
     - Dropped, and STATUS bit 2 is set.
   * - register write while a core command is in flight
     - Dropped, and STATUS bit 2 is set, whatever the address. A write that
       clears STATUS bit 2 is dropped as well, so the bit can be cleared only
       once the command has finished. Register reads are performed.
   * - volume start while the core is busy
     - Dropped, and STATUS bit 2 is set. The running volume is unchanged.
   * - table write while the core is busy
     - Dropped whole, and STATUS bit 2 is set. The table keeps every row, so
       the running volume and the next one see the table as it stood at the
       start of the running volume.
   * - any frame that this copy does not execute (``hop`` not 0 and
       ``bcast`` 0)
     - Forwarded with ``hop`` decremented, whatever the state of the core
       and of a command in flight. It is never dropped and never sets STATUS
       bit 2.
   * - two frames back to back
     - Executed in order. A frame with no gap after the previous one is part
       of it and is ignored.
   * - ``rst_n`` during a core command handshake
     - The ring abandons the handshake and sets STATUS bit 2, even if the core
       performed the command just before its reset, unless the ring had
       already seen the acknowledge. Such a handshake ends with bit 2 low, and
       the reset ends a volume that it started. A table row written before
       the reset stays written. After its reset the core takes no request
       while STATUS bit 1 is high, and then only one raised after it has seen
       none, so no command is replayed.
   * - ``ring_rst_n`` during a core command handshake
     - The handshake returns to idle. A command that the core has already
       taken is completed once, and one that it has not taken is discarded.
       The ring does not report which.

A table write is taken only while the core is idle, as the ring sees it
through STATUS bit 0, so the table is fixed for the whole of a volume. The
core is busy from the volume start until the walk has reached
``brick_last``, its last voxel has left, and no request of the volume is
queued or waiting at ``req_valid``. Weight reads keep
priority over a table write inside the core, which matters only for the last
reads of a volume.


Resets
======

Both resets are active low. Each passes through a two-flop synchronizer in its
own domain at both edges, with no asynchronous clear, so every flop behind it
enters and leaves reset at the same clock edge. The synchronized reset falls
after the second rising edge of its clock after the pin falls, and the logic
behind it is cleared at the third. It rises after the second rising edge after
the pin rises, and the first edge at which a port can accept or start a
transfer is the third. A pin edge close to a clock edge can add one cycle to
either. A reset must be held low for at least three cycles of its own clock
(3 ns for ``rst_n``, three ``ring_clk`` periods for ``ring_rst_n``), and a
shorter pulse may be missed. No port accepts a transfer while the logic behind
it is in reset. The logic has no power-on reset, so both resets must be
applied after power-up, and the pass-through needs neither.

``rst_n`` alone
   The walker, tag store, miss registers, request queue, filter pipeline and
   output FIFO are cleared. ``req_valid`` and ``vox_valid`` fall with the
   synchronized reset, one edge before the units are cleared, even in the
   middle of a transfer, so no transfer completes at the edge that clears
   them. A transfer can still complete at the first two edges after
   ``rst_n`` falls, and it is then a normal transfer. Fill beats that arrive
   before the clear may still be written to the banks, which does no harm
   because the tag store is invalid after the reset, and no beat is captured
   after it. The pass-through keeps forwarding beats. The registers and the
   ring are unaffected, core commands are dropped with STATUS bit 2 set, and
   STATUS bit 1 reads 1. The bank and weight table contents are not cleared,
   and the weight table keeps its rows. After the reset the core is idle until
   the next volume start.

``ring_rst_n`` alone
   The registers return to their reset values, and ``ring_out_valid`` falls
   within three ``ring_clk`` cycles after ``ring_rst_n`` falls and stays low
   until the release. A frame that the reset cuts before its tenth
   byte is dropped by this copy and by the copies after it, and the rules of
   Cut frames apply after release. A running volume continues on the core's
   copy of the configuration.

Both
   Both domains behave as above. The pass-through keeps forwarding, and the
   weight table keeps its rows.
