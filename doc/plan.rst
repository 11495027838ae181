==================================
Sabzevar-DSC block specification
==================================

Sabzevar-DSC is the inverse-map volume scan converter of a 4D ultrasound SoC.
It is hardened as one flat ASAP7 macro, ``dsc``, that runs at 1.0 GHz at the SS
corner (0.63 V, 100 C). Four copies abut in a row, and each renders one
range of the display volume's 4x4x4-voxel bricks. For each brick a copy maps
the brick's corners into the spherical sample volume, fetches the sample blocks
that the brick needs into eight SRAM banks, and filters each voxel with a
separable 4x4x4 Catmull-Rom kernel. Sample blocks arrive on a fill bus that
passes through all four copies, and configuration arrives on a register ring
that does the same on a separate 100 MHz clock.

The ports and registers are specified, cycle by cycle, in the Sabzevar-DSC
interface document.


Function
========

Brick walk
----------

A brick ``(bx, by, bz)`` has coordinates from 0 to 63 and Morton code
``m[17:0]``, with ``m[3*n] = bx[n]``, ``m[3*n+1] = by[n]`` and
``m[3*n+2] = bz[n]``. On a volume start the walker visits the codes
``brick_first`` to ``brick_last`` inclusive, at most one a cycle, and skips
any brick with ``bx >= grid_x``, ``by >= grid_y`` or ``bz >= grid_z``. If
``brick_first`` is above ``brick_last``, the volume has no brick.

Within a brick, voxel ``(i, j, k)`` (offsets 0 to 3 in x, y and z) has index
``v[5:0] = {k[1], j[1], i[1], k[0], j[0], i[0]}``. Sub-brick ``s`` is
``v[5:3]``, so the eight voxels of a sub-brick are consecutive in ``v``.

Positions
---------

Positions are signed, in units of one range sample, with 8 fractional bits.
Global voxel ``(vx, vy, vz) = (4*bx + i, 4*by + j, 4*bz + k)`` lies at::

    x = origin_x + vx * step_x        (26-bit signed, exact)
    y = origin_y + vy * step_y
    z = origin_z + vz * step_z

The walker evaluates the exact mapping at four points of each brick: P0 at
voxel ``(4*bx, 4*by, 4*bz)`` and PX, PY and PZ, which are 4 voxels further in
x, y and z.

CORDIC
------

One iterative CORDIC in vectoring mode, ``vec(X, Y) -> (M, Z)``, is shared by
all points. X and Y are 28-bit signed. Z is 19-bit signed, in units of
2π/2\ :sup:`18`. All shifts are arithmetic and round toward minus infinity.

1. Pre-rotation. If ``X < 0`` and ``Y >= 0``, then
   ``(X, Y, Z) = (Y, -X, 65536)``. If ``X < 0`` and ``Y < 0``, then
   ``(X, Y, Z) = (-Y, X, -65536)``. Otherwise ``Z = 0``.
2. Sixteen iterations, ``i`` from 0 to 15. If ``Y >= 0``, then
   ``X' = X + (Y >>> i)``, ``Y' = Y - (X >>> i)`` and ``Z' = Z + ATAN[i]``.
   Otherwise ``X' = X - (Y >>> i)``, ``Y' = Y + (X >>> i)`` and
   ``Z' = Z - ATAN[i]``.
3. ``M = X``, which is the magnitude times the CORDIC gain of about 1.6468,
   and ``Z = atan2(Y, X)`` of the inputs.

``ATAN[i]`` is ``atan(2**-i) * 2**18 / (2*pi)`` rounded to the nearest
integer::

    ATAN = 32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
           163, 81, 41, 20, 10, 5, 3, 1

Sample coordinates
------------------

A point ``(x, y, z)`` maps to sample coordinates ``(s_r, s_a, s_e)``, each
21-bit signed with 7 fractional bits. Products are exact, and one shared
multiplier serves the gain correction and the three scalings::

    (m1, az) = vec(z, x)
    rxz      = (m1 * 39797) >>> 16
    (rr, el) = vec(rxz, y)
    s_r = sat21(((rr * range_scale) >>> 16) - range_start)
    s_a = sat21(((az * az_scale) >>> 16) - az_start)
    s_e = sat21(((el * el_scale) >>> 16) - el_start)

Azimuth is thus the angle from the z axis towards x, and elevation the angle
from the x-z plane towards y. ``sat21`` clamps to the range from
-2\ :sup:`20` to 2\ :sup:`20` - 1. The
constant 39797 is 2\ :sup:`16` / 1.6467602581 rounded, and removes the gain of
the first pass. The second pass keeps its gain, and ``range_scale`` absorbs it,
together with the step from 8 to 7 fractional bits, so software sets
``range_scale = round(2**16 / (2 * 1.6467602581)) = 19898``. For a beam pitch
of ``p`` radians, ``az_scale = round(64 * pi / p)`` and ``az_start`` is 128
times the angle of beam 0 divided by ``p``, and the elevation pair is set the
same way.

Affine map
----------

Within a brick the map is taken as affine. Per component (r, a and e)::

    dX  = s(PX) - s(P0)           (22-bit signed)
    dY  = s(PY) - s(P0)
    dZ  = s(PZ) - s(P0)
    org = s(P0) << 2              (23-bit signed)
    c   = org + i*dX + j*dY + k*dZ   (25-bit signed, exact)

All four are read with 9 fractional bits, so the steps are the differences
divided by four, exactly. The mapper may step incrementally across the brick,
but its result must equal ``c``. The voxel's integer sample coordinate is
``n = c >>> 9`` and its phase is ``f = c[8:2]`` (7 bits). A voxel is inside
the scanned sector when ``0 <= n_r <= n_range - 1``,
``0 <= n_a <= n_az - 1`` and ``0 <= n_e <= n_el - 1``.

Region and split
----------------

The region of a set of voxels is taken per component from the minimum and
maximum of ``c`` over the eight corners of the set::

    lo = (min >>> 9) - 1
    hi = (max >>> 9) + 2

The region is then cut to the sample grid, with ``lo = max(lo, 0)`` and
``hi = min(hi, n - 1)`` for ``n`` of ``n_range``, ``n_az`` or ``n_el``, and
it is empty when ``lo > hi`` in any component. The blocks of the region are
``rb = r >> 4`` in range and ``ab = a >> 1`` and ``eb = e >> 1`` in the two
beam directions.

A region fits the tag store when it spans at most 8 range blocks, 4 azimuth
blocks and 4 elevation blocks (``rb_hi - rb_lo <= 7`` and so on), because then
no two of its blocks share a tag index. A brick whose region does not fit is
issued as its eight 2x2x2 sub-bricks in order ``s`` = 0 to 7, with
``i`` from ``2*s[0]`` to ``2*s[0] + 1`` and ``j`` and ``k`` likewise from
``s[1]`` and ``s[2]``. A sub-brick that still does not fit is issued as its
eight single voxels in order. A single voxel spans at most 2 by 3 by 3 blocks,
so it always fits. An empty unit is issued like any other, and all its voxels
come out as 0.

The brick, sub-brick or voxel that the walker issues is the unit of work. A
unit pins its region, waits for its fills, converts and unpins. At most
four units are in flight. Their ids run 0, 1, 2, 3, 0 and so on, and restart
at 0 on every volume start.

Cache organization
------------------

A block is 16 range samples by 2 azimuth beams by 2 elevation beams, which is
1024 bits in 16 words of four samples. Block number ``b[18:0]`` is
``{eb[5:0], ab[5:0], rb[6:0]}``, so a volume holds up to 2048 samples by 128 by
128 beams.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - fill tag
     - ``{slot[0], b[18:0]}``, 20 bits
   * - request address
     - ``{slot[4:0], b[18:0]}``, 24 bits
   * - tag index
     - ``{eb[1:0], ab[1:0], rb[2:0]}``, 7 bits
   * - stored tag
     - ``{slot[0], eb[5:2], ab[5:2], rb[6:3]}``, 13 bits
   * - tag entry
     - stored tag, valid, pending and a 3-bit pin count, 18 bits in flops
   * - range word of sample ``r``
     - ``w = r >> 2``, sample in bits ``16*r[1:0]`` and up
   * - bank of sample ``(r, a, e)``
     - ``{r[2], a[0], e[0]}``
   * - bank address
     - ``{index, r[3]}``, 8 bits

The 128 entries of 1024 bits fill the eight 256x64 banks exactly, and each
block puts two words in each bank. A 4x4x4 footprint spans two range words by
4 by 4 beams and therefore touches four words in each bank, whatever its
alignment, so it is read in four cycles without a conflict. Bank pair
``{a[0], e[0]}`` holds both range-word parities of one beam-parity class and
serves the four beam lines of that class.

The prefetcher looks up one block a cycle:

- A hit on a valid or pending entry increments its pin count.
- A miss on an entry with no pins takes the entry over. The tag is written,
  pending is set, the count is set to 1, a miss register is opened with the
  unit in its waiting mask, and a request is queued.
- A miss on a pinned entry stalls the walk until the units holding the entry
  retire.

Each unit pins a block once and at most four are in flight, so the 3-bit count
never overflows. After its last footprint read a unit is unpinned by a
separate decrement walk over its region, which uses only the index and never
the lookup port. A pin and an unpin of one entry in the same cycle cancel.
Units retire in order, so a stall on a pinned entry always ends.

A volume start invalidates all entries unless the start command marks the
same slot as rendered again.

Fills
-----

A fill beat carries one half line of a block: eight range samples of one
azimuth and one elevation beam. Beat ``k = {e[0], a[0], r[3]}`` puts samples
``r[2] = 0`` in ``data[63:0]`` and samples ``r[2] = 1`` in ``data[127:64]``,
which go to banks ``{0, a[0], e[0]}`` and ``{1, a[0], e[0]}`` at the same
address ``{index, k[0]}``.

There are eight miss registers, each with a 20-bit fill tag, an 8-bit beat
mask and a 4-bit mask of waiting units. A beat is captured when its tag
matches an open register and is ignored otherwise. Beats may arrive in any
order, interleaved between blocks, duplicated, or as part of another copy's
delivery. The write pipeline to the far bank columns is longer than a cycle,
so a register completes only when the bank write of its last beat has been
performed, not when the beat is captured. It then sets the entry valid and
releases its waiting units. A fill write has priority over gather reads and
stalls the gather for one cycle.

The fill bus passes through three registers in each copy, at the west edge,
near the centre and at the east edge, with no logic between the last register
and the east pins. These registers have no reset, so a core reset in one copy
never starves the others.

Filter
------

The footprint of an inside voxel covers range samples ``n_r - 1`` to
``n_r + 2`` and beams ``n_a - 1`` to ``n_a + 2`` and ``n_e - 1`` to
``n_e + 2``. A tap outside the sample grid reads 0. A voxel outside the sector
outputs 0 and reads neither banks nor weights.

The weight table has 128 rows of 64 bits, one row per phase. Weight ``t``
(0 to 3) of a row is the signed 12-bit field ``row[16*t+11:16*t]`` with 10
fractional bits, and bits ``16*t+12`` to ``16*t+15`` are ignored. The three
stages use rows ``f_r``, ``f_a`` and ``f_e``. With ``S(r, a, e)`` the 16-bit
unsigned sample::

    rnd(v)   = sign(v) * ((|v| + 512) >> 10)
    sat18(v) = clamp(v, -131072, 131071)

    R[a][e] = sat18(rnd(sum over t of S(n_r-1+t, n_a-1+a, n_e-1+e) * W_r[t]))
    A[e]    = sat18(rnd(sum over a of R[a][e] * W_a[a]))
    V       = clamp(rnd(sum over e of A[e] * W_e[e]), 0, 65535)

Each stage therefore rounds half away from zero to 18 bits. With Catmull-Rom
weights no stage reaches the 18-bit bounds (the elevation sum spans about
-31,000 to 97,000), so saturation acts only on other tables. The table that
software loads for Catmull-Rom has, for phase ``p`` and ``t = p/128``, the
weights ``(-t^3 + 2t^2 - t)/2``, ``(3t^3 - 5t^2 + 2)/2``,
``(-3t^3 + 4t^2 + t)/2`` and ``(t^3 - t^2)/2``, each times 1024 and rounded.

Output
------

Voxels leave in output order, which is the walk order of the bricks and
``v`` ascending within a brick. Splitting does not change it, because the
sub-bricks and voxels of a split brick are issued in ``v`` order. Four voxels
make a 64-bit beat. A unit has 64, 8 or 1 voxels and bricks are whole, so
all beats are full.


Pipeline
========

Each unit sits behind valid/ready handshakes, so a stall holds the units
before it. The first cell counts were estimated before the RTL at N = 8. The
second are from the first synthesis of the complete RTL at N = 4, as given in
the run record "Lane count from the first synthesis".

.. list-table::
   :header-rows: 1
   :widths: 16 50 12 22

   * - module
     - function
     - estimate
     - synthesized
   * - ``dsc_ring``
     - ring frames, registers, table loads, crossings to the core
     - 3,000
     - 3,474
   * - ``dsc_walker``
     - brick walk, shared CORDIC, affine map, region and split
     - 5,000
     - 9,484
   * - ``dsc_prefetch``
     - region lookups, pins, misses, request queue
     - 2,000
     - 10,449 with ``dsc_tags``
   * - ``dsc_tags``
     - 128 tag entries in flops
     - 6,500
     - 
   * - ``dsc_fill``
     - pass-through, capture, miss registers, bank writes
     - 2,500
     - 2,288
   * - ``dsc_banks``
     - eight ``fakeram_256x64`` behind ``dsc_sram_bank``, arbitration
     - 800
     - 2,822
   * - ``dsc_mapper``
     - per-voxel sample coordinates
     - 2,000
     - 3,546
   * - ``dsc_gather``
     - bank read addresses, read capture, range funnel shift, footprint buffer
     - 5,000
     - 6,948
   * - ``dsc_range``
     - N lanes of 16u x 12s products, four-tap sums of 16 lines
     - 5,600
     - 5,155
   * - ``dsc_azimuth``
     - line reorder by beam parity, N/4 lanes of 18s x 12s
     - 1,800
     - 1,983
   * - ``dsc_elevation``
     - max(1, N/16) lanes, final rounding and saturation
     - 1,000
     - 1,610
   * - ``dsc_weights``
     - ``fakeram7_128x64`` behind ``dsc_sram_weights``, three reads a voxel
     - 500
     - 2,201
   * - ``dsc_output``
     - four voxels a beat, output FIFO
     - 1,000
     - 928

N is ``RANGE_LANES`` in ``dsc_pkg`` and takes 4, 8 or 16. It was planned at
8 and is set to whichever of the three brings ``dsc`` nearest 50,000 cells.
The first synthesis gave 50,899 cells at N = 4, 56,553 at N = 8 and 67,484
at N = 16, so N is 4. The walker, the tag store with its prefetcher and the
gather are larger than estimated, and they do not change with N.

Throughput
----------

With its blocks resident a copy converts one voxel every 64/N cycles, which
is 16 cycles and 62.5 Mvoxel/s at N = 4 (8 cycles and 125 Mvoxel/s at N = 8).
The rate follows from the work per voxel in each stage:

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - stage
     - work per voxel
     - lanes
     - cycles per voxel
   * - range
     - 16 lines x 4 taps
     - N
     - 64/N
   * - azimuth
     - 4 lines x 4 taps
     - N/4
     - 64/N
   * - elevation
     - 4 taps
     - max(1, N/16)
     - 4
   * - gather
     - 4 words a bank
     - 8 banks
     - 4
   * - weights
     - 3 reads
     - 1 port
     - 3

The elevation stage, gather and weight reads take at most 4 cycles, which is
no more than 64/N for all allowed N. A fill write steals one gather cycle
per beat, and only while blocks arrive.

The resident rate is stated for unsplit bricks. An unsplit brick needs at most
8 x 4 x 4 = 128 lookups against 64 x 64/N cycles of filtering. Near the apex,
where bricks split, a single voxel can need 18 lookups against 64/N cycles, so
the lookups set the rate there.

The testbench measures both rates at N = 4:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - figure
     - value
     - run
   * - ``resident_cycles_per_voxel``
     - 16.000
     - ``workload``, same-slot re-render over bricks 2 to 23 of 24, no
       backpressure
   * - ``apex_cycles_per_voxel``
     - 25.287
     - ``apex``, same-slot re-render of the whole volume

The resident figure is 64 lane cycles per voxel, which equals the
specification's limit of 64, because the range lanes are busy in every cycle.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 20 18 28

   * - instance
     - macro
     - size
     - use
   * - ``u_banks.bank[0..7].u_sram.u_macro``
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - cached blocks
   * - ``u_weights.u_table.u_ram``
     - ``fakeram7_128x64``
     - 16.72 x 21.6 um
     - Catmull-Rom weights

Both macros have typical-only Liberty, so timing and power figures that involve
them are estimates. Their pins are on one long side on M4, with M1
to M4 blocked over the macro. They are turned only by mirroring (R0, MY, MX,
R180), because a 90-degree turn would put the M4 pins across their preferred
direction. Read data is used only in the cycle after the read.

The simulation models of both macros are written for the project. A write
overwrites the word, and read data is unknown except in the cycle after a
read. The platform's bank model ORs a write into the word and would
hide a stale refill.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``clk``
     - port ``clk``, southwest corner
     - 1.0 ns
     - 10 ns
   * - ``ring_clk``
     - port ``ring_clk_in``, west edge
     - 10 ns
     - 10 ns
   * - ``ring_clk_out``
     - generated on port ``ring_clk_out``, east edge
     - ``ring_clk`` forwarded
     - ``ring_clk`` forwarded

``clk`` and ``ring_clk`` are asynchronous to each other. Uncertainty is 30 ps
for setup and 8 ps for hold on all clocks. Each crossing goes through a
two-flop synchronizer (``dsc_sync``) or a four-phase handshake built on it,
and the crossing paths are bounded at 1.0 ns.

The ``func`` mode holds ``scan_en`` and ``scan_en_ring`` low by case
analysis. In ``shift`` both clocks run at 100 MHz and both enables are timed
inputs. They must not be held high as constants, because the timer then passes
no edge through an ASAP7 clock gate whose test enable is high, and the
registers behind the gate would go untimed.

Each scan enable is timed on the clock of the chains that it serves.
``scan_en`` drives chains 0 to 7 and the clock gates on ``clk``, and
``scan_en_ring`` drives chain 8 on ``ring_clk``, with 450 ps of input delay
like ``scan_in[8]``. A single enable would reach the ring flops only as a
crossing under the 1.0 ns bound, counted from the ``clk`` edge. The port's
input delay is referred to the mean ``clk`` insertion (about 370 ps, 400 ps
late with the derate), so 400 ps of latency, 450 ps of input delay and 56 ps
of setup leave under 100 ps for the port buffer and a tree to 496 scan enable
pins in the west strip. On its own clock, the ring enable has the 10 ns shift
period instead.

All flops are swapped for scan flops after the floorplan, and nine chains
are stitched after global placement by location. Chains 0 to 7 share the
``clk`` flops in eight slices of equal count from west to east, and chain 8
takes the ring flops, with the nine falling-edge output flops first. Within
a chain, the flops behind one clock gate follow each other, so that a shift
path crosses between gated branches once for each gate. The four
flops of the two reset synchronizers are not scan flops and are in no chain,
and no chain ends on the first stage of a synchronizer.

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low
and pass through a two-flop synchronizer (``dsc_reset_sync``) in their own
domain at both edges. The synchronizer flops have no asynchronous clear, so
every flop behind them enters reset at the same edge and no path from an
asynchronous clear is left untimed. A reset must be held for three cycles of
its clock. All other flops use a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. The
synchronized reset is ORed into every clock gate enable, so gated state such
as tag entries and stage valid bits is cleared as well.

- ``rst_n`` alone clears the walker, tag store, miss registers, queues and
  pipelines. ``req_valid`` and ``vox_valid`` drop, even in mid-transfer, and
  no fill beat is captured, while the pass-through goes on forwarding. The
  configuration survives in the ring domain. Core commands that arrive over
  the ring during the reset are dropped, and a sticky status bit records it.
- ``ring_rst_n`` alone returns the registers to their defaults and idles the
  ring. A running volume continues on the copy of the configuration that the
  core took at its start. A frame cut by the reset is dropped, and after
  release the copy ignores the ring until ``ring_in_valid`` has been low.
- Each handshake between the domains returns to idle when either side is
  reset, and no command is replayed. After its reset the core takes no
  command for 64 cycles of ``clk``, so that the ring, which samples the
  core's ready bit once a ring clock through a synchronizer, sees even a
  reset of the minimum width and abandons a handshake that it began before
  it.

The interface document gives the cycle-level rules of each reset at the
ports.


Ports and registers
===================

The full port and register tables are in the interface document. By edge:

.. list-table::
   :header-rows: 1
   :widths: 18 12 46 24

   * - interface
     - edge
     - ports
     - budget
   * - fill in
     - west
     - ``fill_in_valid``, ``fill_in_tag[19:0]``, ``fill_in_beat[2:0]``,
       ``fill_in_data[127:0]``
     - input 350 ps
   * - fill out
     - east
     - ``fill_out_*``, same names and widths
     - output 350 ps
   * - ring in
     - west
     - ``ring_clk_in``, ``ring_in_valid``, ``ring_in_data[7:0]``
     - input 4 ns at the pin
   * - ring out
     - east
     - ``ring_clk_out``, ``ring_out_valid``, ``ring_out_data[7:0]``
     - output 4 ns at the pin
   * - fill request
     - north
     - ``req_valid``, ``req_ready``, ``req_addr[23:0]``
     - 500 ps
   * - voxel stream
     - south
     - ``vox_valid``, ``vox_ready``, ``vox_data[63:0]``
     - 450 ps
   * - scan
     - south
     - ``scan_en``, ``scan_en_ring``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 450 ps in ``shift``
   * - clock and resets
     - south, west end
     - ``clk``, ``rst_n``, ``ring_rst_n``
     - asynchronous resets

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - addr
     - register
     - contents
   * - 0x00
     - ID
     - constant identification and ``RANGE_LANES``
   * - 0x01
     - STATUS
     - core busy, core in reset, sticky drop flag, command in flight
   * - 0x02
     - BRICKS
     - ``brick_first``, ``brick_last``
   * - 0x03
     - GRID
     - grid size in bricks, sample and beam counts
   * - 0x04 to 0x06
     - ORIGIN_X, ORIGIN_Y, ORIGIN_Z
     - voxel (0, 0, 0) position
   * - 0x07
     - STEP
     - voxel pitch per axis
   * - 0x08 to 0x0A
     - RANGE_MAP, AZ_MAP, EL_MAP
     - scale and start of each sample coordinate
   * - 0x0B
     - SLOT
     - volume slot


First floorplan
===============

Outline
-------

The outline is the die, 1.4 times as wide as it is tall, with 2.16 um (eight
rows) between the die and core edges on every side. The core holds the
standard cells and the macros at 54% utilization (cell and macro area over
core area). ``scripts/die_size.py`` derives the outline from the synthesized
cell area. The figures below are from its run on the synthesis of run
route-7, which has the tag store change made after the RTL freeze. The
frozen netlist itself (route-6) gave the same die, with 8,709 um\ :sup:`2` of
cells and 12,913 flops.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells after synthesis (62,600 cells)
     - 8,724 um\ :sup:`2`
   * - growth when 12,888 flops are swapped for scan flops
     - 940 um\ :sup:`2`
   * - banks, 8 x 16.72 x 42.0 um, and weight table, 16.72 x 21.6 um
     - 5,979 um\ :sup:`2`
   * - total
     - 15,643 um\ :sup:`2`
   * - core needed at 54%
     - 28,968 um\ :sup:`2`

Solving (1.4h - 4.32)(h - 4.32) = 28,968 gives a die height ``h`` of
147.4 um, which is rounded to whole rows (0.27 um):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - size
     - area
   * - die
     - 206.388 x 147.420 um
     - 30,426 um\ :sup:`2`
   * - core
     - 202.068 x 143.100 um
     - 28,916 um\ :sup:`2`
   * - utilization
     -
     - 54.1%

Runs up to route-6 used a die of 203.364 x 145.260 um, sized on the first
synthesis (run base-1), which the frozen netlist filled to 55.8% at the
floorplan. The die area is a goal in the limits from the RTL freeze on, and
the floorplan check holds the utilization to 54% within one point.

Bank band
---------

The eight banks stand in four columns of two. Column ``p`` holds bank pair
``p``, with bank ``p`` below bank ``p + 4``. The upper bank stands 43.2 um
above the lower one, the first multiple of 2.16 um above the bank height, so
both sit on the row grid with their M4 pins on track. The band is therefore
85.2 um tall.

Columns 0 and 2 are mirrored (MY) and columns 1 and 3 are not (R0), so the
pins of columns 0 and 1 face each other across channel A, and those of
columns 2 and 3 across channel B. The read data registers of each pair sit
in the channel beside its banks, so read data is captured close to the macro
pins. Line sums are reordered by the footprint's starting beam parity in the
centre gap, before the azimuth stage.

The gather slices and range lanes are not held to a channel. On route-11
the placer puts the lanes of pairs 0 and 1 in the south of channel B and
those of pair 3 in the east strip. The lanes sit between the 16-bit sample
bus from the gather, the range weight registers beside the weight table and
the azimuth stage in the south strip, and the narrow sample bus is the link
that crosses the band. This costs wire but not timing, as measured on
route-11's database at SS with its own parasitics:

.. list-table::
   :header-rows: 1

   * - pair
     - lanes in
     - wire from capture to the lanes (mm)
     - slack into the lanes from the line registers (ps)
     - slack of the lane accumulators (ps)
   * - 0
     - channel B
     - 10.0
     - 487
     - 106
   * - 1
     - channel B
     - 11.4
     - 547
     - 110
   * - 2
     - channel B
     - 5.8
     - 614
     - 102
   * - 3
     - east strip
     - 8.4
     - 571
     - 110

Against the mean of pairs 2 and 3, pairs 0 and 1 take about 7 mm more,
1.7% of the design's 435 mm of signal wire.
The lanes are limited by their accumulators, whose slack does not depend on
where the lanes sit, so no region is set for them.

The width across the band is budgeted as below, in um. The strips and the
centre gap are fixed, and the two channels take what is left.
``flow/macros.tcl`` derives the channel from the core width and the macro
size, stops if the sum differs from the core width, and stops if a channel is
narrower than 30 um.

.. list-table::
   :header-rows: 1

   * - west strip
     - column 0
     - channel A
     - column 1
     - centre
     - column 2
     - channel B
     - column 3
     - east strip
     - total
   * - 18
     - 16.72
     - 43.594
     - 16.72
     - 12
     - 16.72
     - 43.594
     - 16.72
     - 18
     - 202.068

A channel is 43.594 x 85.2 = 3,714 um\ :sup:`2`. At N = 16, the largest
setting, it would hold two slices with eight range lanes, the funnels and
about 550 bank-side registers, for about 1,600 um\ :sup:`2` of cells, which
would fill it to about 43%.

The macros have a keep-out of 2.16 um on each side. The band is centred in
the core on the 2.16 um grid, but never lower than the weight table (21.6 um),
two keep-outs and one 2.16 um strip of rows, 28.08 um above the core edge.
Both rules place it from y = 30.24 to y = 115.44 um, which leaves 28.08 um for
the south strip and 29.82 um for the north strip. The bank columns start at
x = 20.142, 80.460, 109.188 and 169.506 um, on the site grid.

Strips
------

- The west strip (18 um wide) holds the fill capture, miss registers, the
  first pass-through register, the ring input and the ring registers, with
  the core copy of the configuration beside them because the 324-bit copy
  crosses between the clocks.
- The east strip (18 um wide) holds the last pass-through register and the
  fill and ring outputs.
- The centre gap (12 um wide) holds the middle pass-through register and the
  line reorder.
- The north strip (27.66 um tall) holds the walker, CORDIC, prefetcher, tag
  store and request queue, under the ``req_*`` pins.
- The south strip (28.08 um tall) holds the azimuth and elevation stages and
  the output FIFO, over the ``vox_*`` pins. The weight table sits on the
  core's south edge below the centre gap, at x = 93.312 um, with its pins
  facing west towards the filter stages.

Port registers, those with only buffers and inverters between them and a
pin, are fenced in beside their pins (``flow/port_fences.tcl``), so that
boundary paths stay short and the pass-through keeps its first and last
stages at the edges. Each fence spans its edge's pins with 2.16 um to spare
and reaches 3.24 um into the core on the west and east edges, room for two
scan flops side by side, and 2.16 um on the north and south edges. The fences
are kept this shallow because the placer keeps other cells out of them.

Pins
----

The west and east edges each carry 162 signal pins, 152 of the fill bus and
10 of the ring. They alternate between M4 and M6 at a pitch of 0.576 um, so
each layer keeps 1.152 um between its pins (24 M4 tracks and 18 M6
tracks). The fill bus is centred on the edge and spans 87.6 um, and the ring
pins start at y = 12 um, below the bank band. Every east pin takes the layer
and offset of its west twin, so four copies abut without a channel.

The north edge carries the 26 ``req_*`` pins and the south edge the 66
``vox_*`` pins, both centred, on M5 at a pitch of 1.152 um. ``clk``, ``rst_n``
and ``ring_rst_n`` sit at the west end of the south edge from x = 3 um, and
the 20 scan pins follow from x = 8 um.

Boundary timing
---------------

The pass-through registers sit about 100 um apart, one hop of the bus per
cycle. With 350 ps of input delay and 30 ps of setup uncertainty, the path
from a west pin to the first register has 620 ps, and the path from the last
register to an east pin has the same. A path between two abutted copies is
the sum of one output side and one input side, at most 700 ps, which leaves
300 ps of the cycle for the clock difference between copies. The clock
latency at the west and east port registers must agree within 20 ps, so that
all copies present the same boundary timing.


Power grid
==========

Signals route on M1 to M7, and power uses M8 and M9 above them, with M5 to M7
straps shared with the signals. The grid (``flow/pdn.tcl``) has:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - layer
     - width
     - pitch
     - use
   * - M1, M2
     - 0.018 um
     - every row
     - rails along the standard cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - straps over the logic and over the macros
   * - M6
     - 0.288 um
     - 5.4 um
     - straps over the logic
   * - M7
     - 0.544 um
     - 20.7 um
     - straps joining M6 to M8
   * - M8
     - 1.6 um
     - 10.8 um
     - mesh
   * - M9
     - 1.6 um
     - 10.8 um
     - mesh, and the block's supply pins

Each pitch holds one ground and one power strap. The pitches of M7 and M9 are
fitted to the core width and that of M8 to the core height, so that the outer
straps sit equally far inside opposite edges, with ground first at the west
and south and power last at the east and north. On route-6 the grid had a
pitch of 21.6 um on M7 to M9 from a fixed offset, and the outermost ground
straps on M7 and M9 lay 21 um inside the east edge. Ground read 2.41% of
static IR drop there, and both nets read about 1.8% between straps. A hand
estimate of the drop along each layer puts most of that on the M7 straps,
which carried current up to 10.8 um to the next M8 strap. M8 and M9 carry no
signals, so they were made twice as dense.

Each layer meets the next at a strap of its own. A first grid without M7
straps reached the M5 straps through stacked vias from M8, which left M6 pads
1.57 um tall, over the 640 nm M6 width limit of the deck (110 markers in the
first whole sign-off run). The via arrays above M6 are given an explicit cut
pitch, because the default arrays break the cut spacing there. The macros
block only M1 to M4, so the M5 straps run on over them and take their M4
supply rails where they cross.

Static IR drop must stay within 2% of the supply on each rail, which is
12.6 mV at 0.63 V. The analysis takes 4 mW for each bank and 2 mW for the
weight table, 34 mW of macro power in all.

Note that signoff's drop analysis runs at its power corner, with a 0.70 V
supply, and gives its percentage of 0.70 V. Route-11's 11.9 mV on VDD is
1.70% there and 1.89% of the 0.63 V supply at SS, so it also stays within
12.6 mV.


Clock structure
===============

The clock enters at the southwest corner. A trunk of two ``BUFx24``, one at
the pin and one halfway, runs on M5 to M7 with double spacing, at the layers' own
width, to the root buffer at the centre of the registers, about
170 um from the pin. A tree by region hangs from the root. The farthest
registers lie about 150 + 107 = 257 um from the pin. Clock buffers and clock
gates are SLVT. Nets above the leaves route on M5 to M7, and those whose pins
span more than 60 um take the trunk's rule.

The tree builder sees every register of ``clk``, gated or not, and clusters
them by place, up to 30 registers within 60 um under one leaf buffer. Clock
gates (``dsc_clock_gate`` around the ASAP7 ICG, with the test enable on
``scan_en``) cover the tag store entries, the footprint buffer, the gather
lines and idle filter stages. Each gate drives its registers directly from
their centre:

- A gate with more than 20 registers, or with more than 8 registers spread
  over more than 25 um, is split into copies that share its enable and test
  enable, each over a compact part of its registers (330 gates become 722).
- Each gate is sized to its registers: ``ICGx3`` up to 2, ``ICGx4`` up to 6
  and ``ICGx5`` above. The three have the same clock pin capacitance.
- A gate hangs on the net that drives the leaf buffer of most of its
  registers and takes the place of a leaf buffer for them. A leaf buffer
  left with no register is removed.
- A net above the leaves with more than 8 loads is split by place, from the
  lowest level up, with a copy of its driver at the centre of each part.
- A leaf net of either clock whose registers spread over more than 60 um is
  split into parts of at most 40 um on either side.

There is no buffer level under a gate, and the tree builder builds no tree of
its own for the gates, which it balanced against the registers with about
80 ps of delay buffers in route-6. Early leaves are then delayed to within
60 ps of the latest register.

The fill port registers at both edges have a tree of their own, built alike
on both sides, so that both see the same stages and wires. A ``BUFx24``
midway between the edges drives a ``BUFx24`` at each edge, which drives two
branch buffers along the edge, each over half of that edge's leaf buffers of
up to 20 registers. The tree hangs from the root through a chain of delay
buffers that brings the registers to the latest of the leaves that the tree
builder gave them.

Each of the nine macros is clocked through a clock gate of its own
(``u_macro_gate``, a ``dsc_clock_gate`` in ``dsc_sram_bank`` and
``dsc_sram_weights``), whose enable is the macro's registered chip enable and
whose test enable is ``scan_en`` (section "Power"). The gates' clock pins are
taken off the tree before clock tree synthesis and hung from it afterwards.
Each macro is fed through three stages: one driver for all macros at the
centre of their clock pins, a branch buffer of its own beside that driver,
which drives a wire of its own to the macro, and the macro's clock gate, an
``ICGx5`` placed beside the macro's clock pin. The driver hangs from the
highest net on the way up from the macro's input registers that lies the
three stages' delay ahead of a target 30 ps before the latest register, and
delay buffers between each gate and its clock pin then bring the macro to
that target. Up to release 1.2.1 the third stage was a buffer, and the gate
is about 12 ps slower; one delay buffer fewer makes up for it. The banks therefore arrive in the middle of the
60 ps over which the registers are spread, and skew over every sink is that of
the registers. The banks' 50 ps input hold is met by the hold buffers of the
repair after the tree.

The routed wires can part what the tree stage balanced on placement
estimates. On route-13 the net from the fill tree's centre buffer to the
east edge buffer went round the east bank column, 88 um of M5 on a net
whose pins all lie at y = 74 um, and the east fill port registers came
27 ps after the west ones. The bank clock pins, meant to come 30 ps before
the latest register, came 65 to 89 ps before it. The own clock check read
skew over every sink 88.6 ps and the fill port spread 29.8 ps. On ``dsc``
each round of the ECO stage therefore begins by bringing early sinks back,
on the clock arrivals of the extracted parasitics (setting
``ECO_CLOCK_BALANCE`` in the flow's ECO section; ``dsc8`` met the check
without it and leaves it off):

- when the mean arrivals of the west and east fill port registers differ
  by more than 6 ps, the earlier edge gets delay cells between its edge
  buffer and its branch buffers. The net from the centre keeps its pins,
  so the incremental global route keeps its route, detour and all;
- every other sink more than 68 ps before the latest gets delay cells on
  its leaf net, up to 5 ps inside that goal.

Each delay cell is a buffer whose size and Vt are chosen, among those that
keep its loads within the clock slew target, by the arrival that the timer
reads with the changed nets on placement estimates (clock wires as M5) and
every other net as extracted. The step only adds delay, so insertion does
not grow. It takes the candidate nearest the target even when that
overshoots; with a need under half the smallest cell's delay it could leave
a group further off than it found it, which has not happened on a build.
Route-14, route-13 rerun from the ECO stage with this step, reads skew over
every sink 63.8 ps and the fill port spread 8.4 ps (run record "Release
1.3.2").

Up to route-9 the banks were clocked 80 ps ahead of their input registers, so
that their input hold was met by skew. Route-9's skew over every sink was then
126.4 ps, from a bank at 173.5 ps to a register at 299.9 ps, while its skew
among the registers was 55.8 ps. On route-10, and on its rebuild route-11,
the own clock check reads:

.. list-table::
   :header-rows: 1

   * - figure
     - route-9
     - route-11
   * - insertion (latest sink)
     - 299.9 ps
     - 288.4 ps
   * - skew over every sink
     - 126.4 ps
     - 58.1 ps
   * - register skew
     - 55.8 ps
     - 58.1 ps
   * - bank and table clock pins
     - from 173.5 ps
     - 243.3 to 263.2 ps
   * - SRAM lead (earliest register less earliest SRAM pin)
     - 70.6 ps
     - -13.0 ps

The route-9 lead is derived from its figures (earliest register at 299.9 less
55.8 ps). The budget table below keeps route-9's measured column.

The insertion budget counts the stages on the path to the latest register at
the slow corner with the 5% late derate of the constraints:

.. list-table::
   :header-rows: 1

   * - term
     - stages
     - budget (ps)
     - measured (ps)
   * - port driver and trunk buffer at the pin
     - 1
     - 45
     - 36.0
   * - trunk to the root buffer at the centre
     - 2
     - 110
     - 95.5
   * - branch levels to the farthest region
     - 3
     - 95
     - 97.0
   * - lowest branch
     - 1
     - 40
     - 30.9
   * - leaf buffer or gate, and the wire to the register
     - 1
     - 45
     - 55.4
   * - insertion
     -
     - 335
     - 314.9

The 15 ps left to the 350 ps limit is kept for the detailed routes.
The measured column is the clock path to the latest register of route-9
(``u_prefetch.u_tags.entry[113].tag_q[4]``, behind a copy of its tag store
entry's gate) on the routed database with extracted parasitics, as the launch
path of its worst setup check, that is with the late derate of 1.05. The port
term counts the input's own transition from the constraints' driving cell.
Without derates the own clock check gives 299.9 ps for the same register. The
branch levels are 2.0 ps over their budget, since the third of them, the
driver of one part of a split net, takes 47.8 ps with the wire that reaches
it. The gate is 10 ps over its budget, with six registers and 53 ps of slew
at its output. The lowest branch and the
trunk make up for both. On route-7's tree, without SLVT clock cells or split
branches, the same path came to 373 ps with the late derate, and route-7's
own clock check gave 381.4 ps.

The ring clock is a separate tree from ``ring_clk_in`` on the west edge to the
ring registers in the west strip and the output flops at the east edge.
``ring_out_*`` is launched on the falling edge at the east edge, so the next
copy sees the data change half a period away from its capture edge, and hold
across the boundary is safe whatever the ring clock insertion of either copy.

The clock limits are measured on the routed design at the slow corner, with
extracted parasitics and without derates. A sink's latency is the late arrival
of its active clock edge, counted from that edge at the clock pin. The sinks of
``clk`` are its edge-triggered registers and the clock pins of the nine
macros, but not the clock gates. Insertion delay is the largest latency and
skew is the largest less the smallest. The fill port registers are those at
the end of a path from ``fill_in_*`` and at the start of a path to
``fill_out_*``, and their latencies, taken together, must lie within 20 ps.


Vt use
======

Synthesis maps to LVT alone, so flops are LVT. Clock buffers and clock gates
are SLVT, the macros' clock gates included, while the SRAM clock driver and
branch buffers and the delay buffers are LVT. RVT and
SLVT are otherwise left to timing repair, with SLVT at most 28% of the cells.
The share is taken by count over every standard cell of the routed design,
clock buffers, clock gates and tie cells included. Tap, fill and decap cells
have no function and are left out, and so are the macros.


Derivative dsc8
===============

``dsc8`` is the same RTL at ``RANGE_LANES`` = 8, hardened as a second flat
macro with top module ``dsc``, for an SoC that needs the planned
125 Mvoxel/s. Its design description sets the define ``DSC_RANGE_LANES`` to
8, which the package reads; without it the lane count stays 4, and ``dsc``'s
synthesized netlist is unchanged by the define (SHA-256 533f8206802a8c01...
before and after). Its builds stand in their own folder and variant
(``make LEVEL=dsc8``), and its flow settings in ``flow/dsc8/``, which are
read after ``dsc``'s.

Size
----

Cells by unit from ``make unit-cells`` (Yosys with hierarchy kept, SS LVT):

.. list-table::
   :header-rows: 1

   * - unit
     - N = 4
     - N = 8
   * - range
     - 4,894
     - 8,799
   * - azimuth
     - 2,163
     - 3,267
   * - weights
     - 2,194
     - 2,194
   * - other units
     - 42,709
     - 42,738
   * - total
     - 51,960
     - 56,998

The flow's flat synthesis of ``dsc8`` gives 69,554 cells and 9,574 um\ :sup:`2`
(``dsc``: 62,600 cells, 8,724 um\ :sup:`2`), with 13,324 flops.

Outline
-------

``scripts/die_size.py`` on ``dsc8``'s synthesized netlist, at 54% as for
``dsc``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area
   * - standard cells after synthesis
     - 9,574 um\ :sup:`2`
   * - growth when 13,324 flops are swapped for scan flops
     - 971 um\ :sup:`2`
   * - banks and weight table
     - 5,979 um\ :sup:`2`
   * - core needed at 54%
     - 30,601 um\ :sup:`2`
   * - die, 1.4:1 on whole rows
     - 212.058 x 151.470 um, 32,121 um\ :sup:`2`
   * - core
     - 207.738 x 147.150 um, 30,569 um\ :sup:`2`, 54.1%

The die area goal of ``dsc8``'s configuration is 31,600 to 32,700
um\ :sup:`2`, one point of utilization either side, and the floorplan check
holds the placed design to 54% within one point.

Floorplan
---------

The bank band, the strips, the pins and the grid follow ``dsc``'s plan. The
width budget and the weight table are placed for the wider lanes. On
``dsc``'s placement, and on a first ``dsc8`` trial with ``dsc``'s plan
stretched to the new die (run dsc8-t1), the placer puts the range lanes of
all four bank pairs in and around channel B, beside the azimuth stage and
the weight reads, while channel A holds the walker, the mapper and pair 0's
gather slice. The lanes' growth therefore goes to channel B, and the weight
table moves under channel B, next to the range and azimuth lanes that read
it (``flow/dsc8/macros.tcl``):

.. list-table::
   :header-rows: 1

   * - west strip
     - column 0
     - channel A
     - column 1
     - centre
     - column 2
     - channel B
     - column 3
     - east strip
     - total
   * - 18
     - 16.72
     - 43.594
     - 16.72
     - 12
     - 16.72
     - 49.264
     - 16.72
     - 18
     - 207.738

The band stands from y = 32.40 to y = 117.60 um, the bank columns start at
x = 20.142, 80.460, 109.188 and 175.176 um, and the weight table at
x = 142.182 um on the core's south edge. At placement (ideal clocks, scan
flops in, derates and uncertainty as in the constraints) this plan gave a
worst setup slack of +20.3 ps with no failing endpoint and 383.8 mm of
wire (HPWL), against -9.1 ps, -17.1 ps of total negative slack and
390.5 mm for the stretched plan (run record "Derivative dsc8: trial netlist and floorplan").

Clock budget
------------

The clock structure is ``dsc``'s. On the placed designs the centre of the
registers lies 174.4 um (Manhattan) from the ``clk`` pin, against 172.1 um
for ``dsc``, and the farthest register 169.9 um from that centre, against
167.2 um. The two wire terms of ``dsc``'s budget grow in that ratio:

.. list-table::
   :header-rows: 1

   * - term
     - stages
     - ``dsc`` budget (ps)
     - ``dsc8`` budget (ps)
   * - port driver and trunk buffer at the pin
     - 1
     - 45
     - 45
   * - trunk to the root buffer at the centre
     - 2
     - 110
     - 112
   * - branch levels to the farthest region
     - 3
     - 95
     - 97
   * - lowest branch
     - 1
     - 40
     - 40
   * - leaf buffer or gate, and the wire to the register
     - 1
     - 45
     - 45
   * - insertion
     -
     - 335
     - 339

This leaves 11 ps of the 350 ps limit for the detailed routes.

Measured on the routed ``dsc8`` (run dsc8-1), the own clock check gives an
insertion of 294.0 ps without derates, against ``dsc``'s 288.4 ps on
route-11, so the 6 ps that the budget adds for the larger die come out as
5.6 ps. Skew over every sink is 64.0 ps (register skew 64.0 ps, SRAM clock
pins 245.8 to 282.7 ps, SRAM lead -15.8 ps) and the fill port registers lie
within 6.1 ps. The stages of the path were not measured one by one, and the
launch path with the late derate, which the budget counts, was not timed.

Power
=====

Signoff's power check evaluates the routed design with the TT libraries
(0.7 V, 25 C), extracted parasitics and the activity of the resident
workload. The activity is that of bench run ``test=workload`` over bricks 2
to 22 of its second pass, in which every block is already cached. To the
Liberty figures the check adds the fixed macro power of the specification's
limits, 4 mW for each bank and 2 mW for the weight table, 34 mW in all. It
reports 83.9 mW for ``dsc`` on route-11 and 90.7 mW for ``dsc8`` on dsc8-1.
The window holds the same 1,344 voxels at both levels, in 21.5 us at 16
cycles a voxel and in 10.75 us at 8, so a voxel takes 1.34 nJ on ``dsc`` and
0.73 nJ on ``dsc8``.

We split both figures with ``power/split.py``. It reads the check's own
instance table and cell groups, together with what ``power/split.tcl`` finds
in an OpenSTA session on the same final database, port loads and activity,
and ``power/names.tcl`` in the databases of the earlier stages. The session
reads the flow's final SPEF, which differs from the check's TT extraction
only in its date line, and reproduces the check's figure of every cell
exactly (64,408 cells on route-11 and 71,767 on dsc8-1). The output for both
runs is kept in ``runs/power-split.txt``.

.. list-table:: Power on the resident workload (mW)
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - ``dsc``, route-11
     - ``dsc8``, dsc8-1
   * - clock tree buffers and inverters (586 and 576 cells)
     - 4.74
     - 4.64
   * - clock wires
     - 1.22
     - 1.32
   * - clock gates (723 and 719)
     - 1.44
     - 1.51
   * - register clock pins (12,888 and 13,324 registers)
     - 10.20
     - 11.14
   * - macro clock pins (8 banks and the weight table)
     - 24.32
     - 24.32
   * - clock network
     - 41.92
     - 42.93
   * - register data
     - 1.29
     - 2.42
   * - logic, by unit below
     - 5.21
     - 9.70
   * - hold buffers of the clock tree stage (2,686 and 3,287)
     - 0.03
     - 0.07
   * - hold buffers of the ECO stage (406 and 312)
     - 0.01
     - 0.01
   * - macros, Liberty power apart from the clock pins
     - 0.14
     - 0.28
   * - macros, fixed allowance
     - 34.00
     - 34.00
   * - leakage of the macros
     - 1.16
     - 1.16
   * - leakage of the standard cells
     - 0.14
     - 0.15
   * - sum
     - 83.90
     - 90.73
   * - signoff ``power_mw``
     - 83.90
     - 90.73

.. list-table:: Logic by unit (cells and mW)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - ``dsc`` cells
     - ``dsc`` mW
     - ``dsc8`` cells
     - ``dsc8`` mW
   * - u_range
     - 9,882
     - 3.29
     - 14,940
     - 6.37
   * - u_azimuth
     - 2,583
     - 0.89
     - 3,952
     - 1.29
   * - u_gather
     - 3,511
     - 0.29
     - 3,507
     - 0.57
   * - u_banks
     - 2,345
     - 0.27
     - 2,326
     - 0.53
   * - u_elevation
     - 1,710
     - 0.19
     - 1,693
     - 0.38
   * - u_walker
     - 8,960
     - 0.13
     - 8,805
     - 0.25
   * - u_mapper
     - 2,759
     - 0.07
     - 2,681
     - 0.14
   * - u_weights
     - 1,459
     - 0.07
     - 1,466
     - 0.14
   * - u_output
     - 778
     - 0.01
     - 778
     - 0.02
   * - u_prefetch
     - 8,220
     - 0.01
     - 8,340
     - 0.02
   * - u_fill
     - 2,234
     - 0.00
     - 2,313
     - 0.01
   * - u_ring
     - 2,640
     - 0.00
     - 2,713
     - 0.00
   * - reset synchronizers
     - 5
     - 0.00
     - 5
     - 0.00
   * - unattributed
     - 24
     - 0.00
     - 21
     - 0.00

Half of ``dsc``'s figure is clock network (50.0%, and 47.3% on ``dsc8``),
and most of that is the macros' clock pins. The fixed allowance is another
40.5% (37.5%). What the design itself does with its data, in register data
and logic, is 6.5 mW on ``dsc`` and 12.1 mW on ``dsc8``. That part grows
almost with the voxel rate, while the clock network and the macros hardly
change, so ``dsc8`` needs 6.8 mW more for twice the rate. The range lanes
are 63% of the logic on ``dsc`` and 66% on ``dsc8``.

Method
------

- The clock tree and the clock gates are the cells whose output carries a
  clock in mode ``func``, as the check groups them. Clock gates are the
  ``ICGx*`` cells, and the tree is every other cell of that group. Each row
  holds the internal power of its cells and the charge of their clock input
  pins.
- The timer charges the switching of a net to its driver. On a clock net we
  share it between the wire and each load pin by capacitance, and the wire
  share is the clock wires row. The check's clock group (9.28 mW and
  9.51 mW) is therefore the tree, wire and gate rows, the charge of the
  register and macro clock pins (1.71 and 0.11 mW on route-11) and the
  leakage of the clock cells.
- OpenSTA does not split a cell's internal power by pin. For the clock
  pins we set every other pin of each register and macro still, keeping its
  duty for the state conditions of the clock pin's tables, and take the
  power that is left. On the registers whose other pins do not toggle in
  the window, this equals the check's figure exactly (4,589 registers on
  route-11 and 4,633 on dsc8-1). Register data is the rest of the
  registers' internal power, with the switching of their outputs.
- Both macro models charge 1.345 pJ on every edge of ``clk``, read or not,
  which is 2.69 mW for each macro at 1 GHz.
- A logic cell belongs to the unit whose registers, clock gates or macros
  its output cone reaches, through other logic and hold buffers. Where that
  cone reaches several units, the unit that also lies in its input cone
  decides, and then the unit with the most of the nearest endpoints. A cell
  that reaches only output ports goes by its input cone. On route-11 this
  places 45,493 cells by the output cone, 784 by both cones, 283 by the
  nearest endpoints and 526 by the input cone, and leaves 24 cells, with no
  measurable power, unattributed (21 on dsc8-1).
- Hold buffers are the ``hold*`` cells of the final database. Those already
  in ``4_cts.odb`` come from the repair after the clock tree, and those that
  first appear in ``5_4_eco.odb`` from the ECO stage. No other stage adds
  any.
- The fixed allowance is ``power_mw`` less the check's internal, switching
  and leakage sums.

For one level, with ``CHECK`` holding the check's ``power/``, ``activity/``
and ``report.json``, ``RESULTS`` the level's results folder and ``WORK`` a
folder of our own::

    POWER_DIR=CHECK/power ACTIVITY=CHECK/activity/activity.tcl \
      ODB=RESULTS/6_final.odb SPEF=RESULTS/6_final.spef OUT=WORK \
      openroad -no_splash -exit power/split.tcl
    DATABASES="4_cts=RESULTS/4_cts.odb 5_3_fillcell=RESULTS/5_3_fillcell.odb
      5_4_eco=RESULTS/5_4_eco.odb 6_final=RESULTS/6_final.odb" OUT=WORK \
      openroad -no_splash -exit power/names.tcl
    python3 power/split.py dsc=route-11:CHECK:WORK

The cones cross the unit boundaries of the RTL. On route-11, 3,135 cells
(0.32 mW) that count for u_range are fed by u_gather's registers alone. They
include the gather's line read multiplexer, which the RTL places in
u_gather, so the u_range row can be up to 0.32 mW high and u_gather's as
much low (0.69 mW on dsc8-1). Registers and clock gates are not in the
logic rows, so the cell counts are lower than those of ``make unit-cells``.

What the split leaves out
-------------------------

- Glitches, because the activity comes from a run without cell delays.
- The SRAMs' own power. The macros are charged their Liberty clock energy,
  0.013 pJ a toggle on their other inputs, 129 uW of leakage each, and the
  fixed allowance. Nothing states whether the 4 mW and 2 mW of the limits
  include the clock energy, so the 24.3 mW of macro clock pins may be
  counted twice in part.
- The nets that input ports drive, which have no driver cell. The ``clk``
  net from the pin to the trunk buffer beside it would add 1.3 uW, and the
  data inputs do not toggle in the window.
- Tap, filler and decap cells, which have no Liberty power.
- Operation outside the window: the first pass with its 640 fill beats and
  80 requests, configuration over the ring, and shift mode. The fill and
  prefetch logic is almost idle in the window (under 0.02 mW).
- Other corners. Leakage is that of the TT libraries at 25 C.

Recovery plan
-------------

Release 1.3 must take ``dsc`` to 71.3 mW and ``dsc8`` to 77.1 mW, 12.6 and
13.6 mW less, at the same clock, outline and checks. The changes below
follow from the split, in the order of what they save. The savings are
estimates from the models and activity of route-11 and dsc8-1, and each
change is judged at placement or clock tree with OpenROAD's power before
routing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - change
     - ``dsc`` (mW)
     - ``dsc8`` (mW)
     - cost
   * - a clock gate on each macro's clock, enabled by its ``ce_in``
     - -19.2
     - -14.1
     - nine gates and their latency
   * - leaf clock gates on the ungated registers that hold their value
     - -2.5
     - -2.5
     - a gate for each group with one enable
   * - total
     - -21.7
     - -16.6
     -
   * - expected figure
     - 62.2
     - 74.1
     -

Macro clocks
~~~~~~~~~~~~

Both macro models charge 1.345 pJ on each edge of ``clk``, so the nine macro
clock pins take 24.3 mW whether or not they are accessed. A bank is read
or written only in the cycles in which its pin register ``enable_q`` is high,
21% of the cycles on route-11 and 42% on dsc8-1, and the weight table in
18.8% and 37.5%. An integrated clock gate in front of each macro, whose
enable is the registered ``ce_in`` itself, clocks the macro only in those
cycles. The macro samples ``ce_in`` at the same edge that the gate lets
through, so nothing changes at its pins. The simulation models drive
``rd_out`` unknown after an edge without ``ce_in``, and the read capture
samples it only in the cycle after a read, so a missing edge is never seen.
With the gate, a macro in mode func sees no edge without ``ce_in``: its
``rd_out`` holds the last read word until its next access, which the read
capture does not sample either. In mode shift the gate passes every edge,
as the macro saw them before.
The gate's enable comes from a register one cycle earlier and has most of a
cycle of slack. The gate adds its own delay to each macro's
clock. The clock tree must then start the SRAM taps earlier to keep the
macro clock pins in the register window, and the banks' input hold loses
that delay unless the taps absorb it. Read paths from the macros have over
600 ps of slack. In shift mode the gates take ``scan_en`` as the leaf gates
do.

Idle registers
~~~~~~~~~~~~~~

6,422 registers hang directly from the tree and take 8.6 mW at their clock
pins. 2,576 of them never change in the window (3.2 mW). Most belong to
u_fill (720), u_ring's core-side copies (858), u_prefetch (376) and u_walker
(354). Where such registers load under a common enable, one leaf gate on
that enable removes their clock power, less the gate's own. Where they load
every cycle, an enable must first be added in the RTL. Which case each group
is has not been read yet. We expect 2.5 mW on both levels. Each gate moves the latency of its group,
which the register skew over every sink counts, so the groups are chosen
among registers whose paths have slack.

Not worth a change
~~~~~~~~~~~~~~~~~~

- Hold buffers. The 3,092 of route-11 take 35 uW with their leakage and the
  3,599 of dsc8-1 take 84 uW. Of these, 1,672 and 1,629 lie on paths that
  end only at scan inputs.
- The clock tree's cells and wires, 5.96 mW on ``dsc``. SLVT cells in the
  tree leak more but switch the same charge, and a narrower clock net rule
  would trade slew, which the clock checks hold at their limits.
- The range lanes, 63% of the logic power on ``dsc`` and 66% on ``dsc8``.
  They are busy in every cycle of the resident workload.

Release 1.3
~~~~~~~~~~~

Release 1.3 makes the first change of the recovery plan, the clock gates on
the macros' clocks (section "Clock structure"), and not the second. With the
macro gates alone, the trial builds on both levels came under their bounds,
and the clean builds route-12 (``dsc``) and dsc8-3 (``dsc8``) equal those
trials stage by stage. The idle-register leaf gates were not read further
and stay a candidate for a later release: on route-12, 2,600 registers
without a clock gate never change in the window and take 3.22 mW at their
clock pins (u_fill 750, u_ring 865, u_prefetch 368, u_walker 339).

``power/split.py`` on route-12, with the power check of its recorded whole
run (``dsc``):

.. list-table:: Power on the resident workload (mW)
   :header-rows: 1
   :widths: 52 24 24

   * - part
     - route-11
     - route-12
   * - clock tree buffers and inverters (586 and 566 cells)
     - 4.74
     - 4.52
   * - clock wires
     - 1.22
     - 1.20
   * - clock gates (723 and 706, the nine macro gates included on route-12)
     - 1.44
     - 1.41
   * - register clock pins (12,888 registers)
     - 10.20
     - 10.20
   * - macro clock pins (8 banks and the weight table)
     - 24.32
     - 5.04
   * - clock network
     - 41.92
     - 22.36
   * - register data
     - 1.29
     - 1.29
   * - logic
     - 5.21
     - 5.19
   * - hold buffers (3,092 and 2,846)
     - 0.04
     - 0.03
   * - macros, Liberty power apart from the clock pins
     - 0.14
     - 0.09
   * - macros, fixed allowance
     - 34.00
     - 34.00
   * - leakage
     - 1.30
     - 1.30
   * - signoff ``power_mw``
     - 83.90
     - 64.25

The saving on ``dsc``, 19.65 mW (23.4%), is the macro clock pins'
19.28 mW, against the 19.2 mW that the plan expected, and 0.37 mW of tree,
gates, hold buffers and macro outputs from the new tree and placement. The
gated pins take 5.04 mW, 20.7% of their ungated figure, as the banks and
the weight table are enabled in about a fifth of the cycles. ``dsc8`` went
from 90.73 mW on dsc8-1 to 76.27 mW on dsc8-3 (14.46 mW, 15.9%), against
the 14.1 mW expected. Its macros are enabled in twice as many cycles, so its
gated clock pins take 10.09 mW and save 14.23 mW, and its bound of 77.1 mW
is met by 0.8 mW. ``runs/power-split-1.3.txt`` holds the split of both
layouts. Both figures are
signoff's power check in the levels' recorded whole runs of release 1.3.

Protocol model checks
=====================

The fill and pin protocol is model-checked in Murphi, because the tag store
is read and written by the one-cycle lookup loop. ``make model`` runs two
models with rumur, each at the smallest size at which requests collide:

- ``fill_messages`` has two copies on one fill bus and one memory
  controller. Each copy has two tag indices, three blocks of which two share
  an index, two beats a block, two miss registers and a request queue of
  two. A message that a state does not expect is an error.
- ``lookup_pipeline`` has one copy cycle by cycle, with two indices of two
  tags each, regions of one or two indices, four units, two miss registers,
  two beats and a write pipeline two cycles deep, and only the stalls and
  bypasses stated in this document.

They check that every pending entry is owned by one miss register and that
only its owner writes or completes it, that pin counts equal the number of
units holding each entry, that a valid entry holds the data of its tag, that
units retire in order, and that no state deadlocks. No counterexample is
found on the models as committed.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - model
     - states
     - rules fired
     - time
   * - ``fill_messages``
     - 686,744
     - 6,902,532
     - 30 s
   * - ``lookup_pipeline``
     - 3,106,201
     - 32,721,421
     - 123 s

The figures are from ``make model`` with rumur 2025.02.02 on four threads.

Decisions
---------

The models needed rules that the architecture left open. The RTL follows
them.

- The request queue holds the block number and slot of each request, not a
  pointer to its miss register. A register can complete from another copy's
  delivery before its request is accepted. The request is still
  presented unchanged until it is accepted, and its delivery is then ignored.
- A takeover needs a free miss register and a free request queue entry,
  eight of each, and the walk stalls on that lookup until it has both. The
  two fill separately, because the queue can hold requests whose registers
  have already completed.
- The prefetcher stays busy while a request is queued, even with no unit in
  flight, so a volume start is refused while a request of the old volume
  waits.
- A beat whose bit is already set in its register's beat mask is dropped
  without a bank write, and so is a beat that arrives after completion.
- A hit on a pending entry pins it and adds the unit to the waiting mask of
  the register that fills it. If the register completes in the same cycle,
  the unit counts as having hit a valid entry and no waiting bit is set.
- A volume start for a different slot must change ``slot[0]``, and no beat
  may be late across two volume starts. The tag store has no other
  protection against a late beat of the previous volume.
- The memory controller answers every accepted request with all eight
  beats, even while it is already answering the same block for another copy.
- A register completes in the cycle in which the bank write of its last beat
  is performed, two cycles after the capture. The entry turns valid at the
  end of that cycle, so a read can follow in the next.
- Capture compares a beat with the miss registers as they stood at the start
  of the cycle. A beat that passes in the cycle of the takeover that opens
  its register is not captured, and the copy's request brings it again.
- A lookup that stalls on a pinned entry stays on that index and retries
  every cycle against the registered pin count. It takes the entry over in
  the cycle after the last unpin, and later lookups of the walk wait behind
  it.
- The unpin walk has a separate port. It decrements one index a cycle, serves
  one unit at a time in unit order and starts in the cycle after the unit's
  last read. The unit retires after its last decrement.
- A pin and an unpin of one entry in the same cycle leave the count
  unchanged.
- A gather read waits in each cycle in which a fill write is performed. A
  unit starts reading only when none of its bits is set in the waiting mask
  of any busy register.

Counterexamples
---------------

Each counterexample was found either on the plan as first written or with a
fault seeded on purpose to show that the model can see it. Each one is to
have a bench case, and the two still planned are marked.

.. list-table::
   :header-rows: 1
   :widths: 6 48 26 20

   * - id
     - failing case
     - rule that follows
     - bench case
   * - C1
     - With a queue that points at miss registers, copy 1 queues a request
       for block B, copy 0's request for B is accepted first, and its
       delivery completes copy 1's register while copy 1's request is still
       queued. The queued request then names a free or reused register.
     - the queue holds block numbers
     - ``collide``
   * - C2
     - A start from slot 0 to slot 2 keeps ``slot[0]``, and a late beat of the
       previous volume is captured by a new miss of the same block number.
     - a start for a new slot changes ``slot[0]``
     - ``volume_change``
   * - C3
     - Seeded. A controller that merges a second request for a block whose
       delivery has already begun, and sends only the remaining beats, leaves
       the second copy's register open forever.
     - every accepted request gets all eight beats
     - ``collide``
   * - C4
     - Seeded. A register that compares only the 19-bit block number captures
       a late beat of the previous volume.
     - capture compares all 20 bits of the tag
     - ``volume_change``
   * - C5
     - Seeded. A register that completes at the capture of its last beat
       makes the entry valid while two writes are still in the pipeline, and
       the next read returns the evicted block.
     - completion waits for the last bank write
     - ``workload`` and ``edges``
   * - C6
     - Seeded. A takeover that leaves the count at 0 lets a second unit take
       the pending entry over for another tag.
     - a takeover sets the count to 1
     - ``collide``, case ``conflict``
   * - C7
     - Seeded. With unpinning on the lookup port, a lookup stalled on an entry
       pinned by an older unit holds the port that the older unit needs to
       unpin, and the walk deadlocks.
     - unpinning has a separate port
     - ``collide``, case ``conflict``
   * - C8
     - Seeded. If an unpin wins over a pin of the same entry in one cycle, the
       count ends one below the number of holders, and a later miss can take
       over a pinned entry.
     - a pin and an unpin cancel
     - planned
   * - C9
     - Seeded. A 2-bit pin count overflows when four units in flight pin the
       same block.
     - a 3-bit count, at most four units
     - planned

What the models leave out
-------------------------

``fill_messages`` leaves out:

- more than one unit in flight per copy, because with two it ran past five
  minutes (collisions of units within a copy are in ``lookup_pipeline``),
- the bank write pipeline, since a capture counts as written, and the
  three-cycle hop between copies, since a beat reaches both copies in one
  step,
- duplicates after the controller has finished answering, except late beats
  of the previous volume, which may come for any block until they stop,
- slot numbers beyond ``slot[0]``, same-slot restarts and resets.

``lookup_pipeline`` leaves out:

- the request port and queue, since beats may arrive in any cycle, which
  covers early, foreign and duplicate beats,
- volume starts, resets and output backpressure,
- more than one read per block and the separate bank pairs, since each fill
  write stalls the read.

rumur's liveness check did not finish within five minutes on
``lookup_pipeline``. Deadlock is checked there by a drain mode that can be
entered from any state, in which the walker stops and the bus delivers the
first missing beat of the first busy register every cycle. A unit that never
retires then shows as a deadlock, but a livelock of more than one cycle in
drain mode would not be caught. In ``fill_messages`` the liveness check
requires both copies to drain.

Verification
============

A bit-exact Python model of the function above writes the test vectors. The
self-checking testbench is written from this document and the interface
document, with a memory controller model that answers requests after a
latency and can inject foreign, duplicate and early deliveries. Its runs are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it does
   * - ``workload``
     - sustained resident workload, a cold pass and then a same-slot
       re-render, which gives the throughput figures and the activity for
       power
   * - ``cold``
     - a volume with more blocks than the tag store, shuffled and
       interleaved deliveries and request backpressure, and the same box
       further out, so that every tag entry sees evictions
   * - ``collide``
     - foreign, duplicate and early deliveries, and the cases of the protocol
       model counterexamples
   * - ``volume_change``
     - volume changes with late deliveries of the previous slot, and a
       request held at ``req_valid`` past the last voxel while another
       copy's delivery fills its block, followed by a start for a slot with
       the same ``slot[0]`` in the integration order
   * - ``apex``
     - bricks that split to sub-bricks and single voxels
   * - ``edges``
     - sector and grid edges
   * - ``backpressure``
     - backpressure on every port at once, with broadcast table writes
       during the volume that must be dropped, then a volume on the old
       table and a table load while idle
   * - ``ring``
     - every register, other ring positions, long, joined and cut frames,
       reset in mid-frame and broadcast table loads
   * - ``core_reset``
     - ``rst_n`` in mid-traffic at five phases of ``clk``, one just before a
       rising edge, with a waiting request and voxel beat that must fall
       together, a pulse of the minimum width, during a command handshake
       and together with ``ring_rst_n``, each followed by an access in the
       first cycle after release, and pulses of the minimum width 0.5 to
       12.5 ns after a volume start's tenth byte, which must leave the start
       dropped
   * - ``ring_reset``
     - ``ring_rst_n`` of the minimum width in mid-frame at three phases of
       the ring clock and during a volume, with a frame in the first ring
       cycle after release

The workload run prints ``FIGURE range_lanes N`` and
``FIGURE resident_cycles_per_voxel X``, the cycles per voxel over whole
unsplit bricks in steady state with every block resident, and the apex run
prints ``FIGURE apex_cycles_per_voxel X``.

The workload run fails when the resident figure is above 64/N cycles a
voxel.

Mutants
-------

Mutants run on every landing with the bench and coverage (``make function``).
With the sign-off command's default draw, the bench catches 29 of the 30
mutants drawn over all modules and 18 of the 20 drawn in control logic. The
gather mutant that checked the busy flag of the wrong footprint line was the
fourth survivor. It slowed the resident figure to 18 cycles a voxel, and the
rate check of the workload run now catches it.

The three survivors below change no port value that the interface document
defines. Each was run with the ten bench runs and with six more seeds of six
of them, and every port was compared cycle by cycle with the unmutated RTL
(run record "Mutant survivors"). The sign-off command's own proof did not
settle any of them, and no formal proof of ours covers them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - mutant
     - change
     - why no defined port value changes
   * - 7
     - ``rtl/dsc_elevation.sv``, ``!rst_n`` removed from the enable of
       ``u_high_gate``
     - The high half of the elevation sum is not clocked during ``rst_n``.
       Those registers have no reset and every voxel starts its sum afresh,
       so only the values that the output queue shifts in during the reset
       change. They reach ``vox_data`` only while ``vox_valid`` is low
       (about 17,000 cycles of each ``core_reset`` run, none with
       ``vox_valid`` high).
   * - 93
     - ``rtl/dsc_prefetch.sv``, ``index_match`` taken as every busy miss
       register
     - A unit that hits a pending entry also waits on every other open miss
       register. Each open register is waited on by that unit or an older
       one, and the gather takes units in order, so the older unit already
       holds the voxels back until the register completes. The traces are
       identical.
   * - 97
     - ``rtl/dsc_prefetch.sv``, ``look_hit && look_pending`` taken as true
       in the update of the waiting masks
     - A unit is also added to the register of its index when it stalls on a
       pinned entry, or while no lookup is valid. A stalled unit cannot end
       its walk before the older unit that pinned the entry retires, which
       is after the register completes. With no lookup valid, the unit
       looked up last is the youngest, so the register's own waiting units
       are older. The traces are identical.

Scan and reset checks
---------------------

Two own checks cover what the sign-off command does not simulate.

``make reset-check`` runs the whole RTL in Icarus from an unknown state,
with the macro models and the kit's clock gate model. Both clocks run and
every input is held at its idle value. ``rst_n`` is held low for 3 ns and
``ring_rst_n`` for 30 ns, the shortest pulses that the interface document
allows, with pin edges half a period away from the clock edges. From one
cycle after each release to 3 us, ``fill_out_valid``, ``req_valid``,
``vox_valid``, ``ring_out_valid``, ``ring_clk_out`` and ``scan_out`` must be
known, and any data beside a high valid as well. A register read of STATUS
must then come back whole with every byte known. The files under
``tests/cases/reset`` are RTL copies with one reset taken out, and
``make reset-check-cases`` fails unless the check catches each of them.

``make scan-flush SCAN_ODB=...`` takes a database (the routed one by
default) and the chain report that the stitch wrote beside it. It writes the
shift path of each group of chains as a netlist (the flops, their clock, scan
enable and scan input drivers, and the scan outputs), simulates it in Icarus
with the kit's cell models and both scan enables high, and shifts a random
stream through every chain for twice the longest chain. The scan outputs must
repeat the stream at the delay that the report's order and the flops' clock
edges give, inverted when the chain is odd, and every flop must hold the bit
that its position in the report gives, after each of eight shifts and at the
end.
The D pins of the flops are left undriven, so a flop that does not select its
scan input reads X. The scripts under ``tests/cases/scan`` cut, shorten and
reorder one chain each in a copy of the database, and
``make scan-flush-cases`` fails unless the check catches each of them. The
simulation has no delays, so shift timing is left to sign-off in mode
``shift``.

DRC over the whole die
----------------------

The sign-off command's drc check runs the platform's ASAP7 KLayout deck on
windows of the die of at most 10 um, 21 x 15 of them on ``dsc`` and 22 x 16
on ``dsc8``. Each run draws a fifth of them, with a weight that favours
windows holding more signal wires, so the windows over the bank macros and at
the die corners are drawn seldom or never. We run the check with several
seeds, and the DRC stand-in (``make drc-standin``) runs the same deck on
every window that none of the passed seeds drew. For release 1.3.2 the
windows are split as below, and run records "Release 1.3.2" (``dsc``) and
"Release 1.3.1" (``dsc8``) list them.

.. list-table::
   :header-rows: 1

   * - level
     - windows
     - seeds run by the drc check
     - windows those seeds checked
     - windows that no seed of 1 to 40 draws
     - windows the stand-in checks
   * - ``dsc``
     - 315
     - 10
     - 228
     - 58
     - 87
   * - ``dsc8``
     - 352
     - 10
     - 270
     - 48
     - 82

The stand-in cuts each of its windows out of the final GDS. A cut holds
whole every shape that touches the window enlarged by 1 um, which is more
than the reach of any rule but latch-up. It also holds every tap cell within
30 um of that box, because the latch-up rule (ACTIVE.LUP.1) looks 30 um for
a tap, and the LEF pins of the banks and the weight table, whose GDS cells
are empty. The deck runs unchanged on each cut.

A marker is judged in the window that it touches. A wire drawn as several
shapes can lose its far pieces at the edge of the margin, so a marker that
lies only in the margin is left to its own window. A marker inside a macro
pin, on the pin's layer, belongs to the macro's abstract. Both kinds are
listed but not judged.

The stand-in fails on any judged marker of a rule outside the classes in the
table below, which every stock ASAP7 block breaks and which the drc check
counts as stock markers too. It also fails when the deck does not run to its
end on a window, when a report can't be read, and when the deck runs no rule
of one of these classes. Markers of these classes are counted and set beside
the drc check's count of stock markers over its own windows.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - class
     - rules
     - why stock blocks break them
   * - kit cells
     - GATE.ACTIVE.S.4, GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8,
       NSELECT.W.1, PSELECT.W.1, V0.S.1, V1.S.4, M1.S.2, M1.S.4-5, M1.S.6
     - the kit's own cell layouts, their abutment in a row and the vias onto
       their pins
   * - wire rules that the router is not given
     - M4 to M7 S.3, S.4 and S.5; M8 and M9 S.3, S.6, S.7, S.8, W.2, W.3 and
       W.4; V8.M8.EN.1, V8.M9.EN.2
     - the technology LEF has no tip-to-tip, parallel run or wide metal
       rules for these layers
   * - supply grid
     - V1.M2.AUX.2 to V7.M8.AUX.2, M5.W.2
     - the platform's via arrays under wide straps, and its ring

``make drc-standin-cases`` draws two M5 wires 10 nm apart over bank 1
(M5.S.1 asks for 24 nm) into a copy of the final GDS, in a window that the
stand-in checks. The stand-in must fail on that window and name M5.S.1, and
pass on the same window of the real GDS. Both targets are part of
``make signoff``.
