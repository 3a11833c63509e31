Oropesa-ISP block specification
===============================

Oropesa-ISP is the RGB-IR separation and demosaic block of a cabin-camera
processor. It takes the 4x4 RGB-IR pattern of the driver-monitoring sensor,
two 12-bit pixels a cycle, and alternates between two jobs. On an emitter-off
frame it removes IR crosstalk, demosaics to RGB and stores the raw frame and
its 2x2-binned luma in memory. On an emitter-on frame it matches each block of
the binned luma against the stored off frame, fetches the off-frame block at
the winning vector and subtracts it, which gives ambient-free IR. The block is
implemented in IHP SG13G2 at 103 MHz, with nine SRAM macros.

This page is the specification that the RTL, the reference model and the
testbench are written from. Ports and registers, and the outcome wherever
requests meet on one resource, are in the *Oropesa-ISP interface
specification*. The floorplan and clocking are derived in *Floorplan and
clocking*.

Pixel format and pattern
------------------------

A pixel is 12 bits. The sensor pattern repeats every 4 columns and 4 rows.
With ``x`` the column and ``y`` the row, both counted from 0 at the top left
of the frame, the color at ``(x mod 4, y mod 4)`` is:

======== ===== ===== ===== =====
y mod 4  x=0   x=1   x=2   x=3
======== ===== ===== ===== =====
0        B     G     R     G
1        G     IR    G     IR
2        R     G     B     G
3        G     IR    G     IR
======== ===== ===== ===== =====

Pixels arrive in raster order, two a transfer: the even column in
``pix_data[11:0]`` and the odd column in ``pix_data[23:12]``.

Frame geometry is set by the ``WIDTH`` and ``HEIGHT`` registers. ``WIDTH``
is a multiple of 32 from 64 to 1600, and ``HEIGHT`` a multiple of 4 from 8 to
2044. The sensor mode is 1600 x 1300. Values outside these ranges are
clipped by the register file, as the interface specification states.

Frame types
-----------

``pix_emitter_on``, sampled with the first pair of a frame (``pix_sof``),
gives the frame type for the whole frame: 0 is an off frame and 1 an on
frame. The sensor normally alternates, but any order is accepted.

Off frames
----------

Each off frame produces three results: RGB on the output stream, the raw
frame in memory at ``RAW_BASE`` and the binned luma in memory at
``LUMA_BASE``.

Window and frame edges
~~~~~~~~~~~~~~~~~~~~~~

Each output pixel is computed from the 5x5 window centred on it. A window
position outside the frame takes the pixel mirrored about the edge pixel:
``x < 0`` reads ``-x``, ``x >= W`` reads ``2(W-1) - x``, and likewise for
rows. The color of a window position is the color of the pixel that it
reads, so a mirrored position can hold another color than the pattern gives
at that offset.

Interpolation
~~~~~~~~~~~~~

Write ``p(dx, dy)`` for the window value at offset ``(dx, dy)`` from the
centre. Two gradients are formed from raw values, whatever their colors:

* ``gh = |p(-1,0) - p(1,0)| + |p(-2,0) - p(2,0)|``
* ``gv = |p(0,-1) - p(0,1)| + |p(0,-2) - p(0,2)|``

For each of the four planes R, G, B and IR, the estimate ``E`` at the centre
is found as follows, where the sets hold the window positions of that color.

1. If the centre has the color, ``E`` is the centre value.
2. Otherwise let ``H`` be the positions with ``dy = 0`` and ``V`` those with
   ``dx = 0`` (centre excluded). If both are non-empty, ``E`` is
   ``mean(H)`` when ``gh < gv``, ``mean(V)`` when ``gv < gh``, and
   ``(mean(H) + mean(V)) >> 1`` when they are equal.
3. If only one of ``H`` and ``V`` is non-empty, ``E`` is its mean.
4. Otherwise let ``D`` be the four positions with ``|dx| = |dy| = 1``. If
   ``D`` is non-empty, ``E`` is ``mean(D)``.
5. Otherwise ``E`` is the centre value. This happens only at the frame
   edges: along the right edge a G centre on an even row has no position of
   one of R and B, and near the corners IR centres can lack R or B.

``mean`` of a set of 1, 2 or 4 values is their sum shifted right by 0, 1 or
2 bits, with the low bits dropped. Within one row or one column a color lies
on positions of one parity, and mirroring keeps the parity, so ``H`` and
``V`` hold at most two values and ``D`` holds 0, 2 or 4.

Crosstalk removal
~~~~~~~~~~~~~~~~~

The ``COEF`` register holds three 8-bit coefficients ``kr``, ``kg`` and
``kb`` in units of 1/256. With ``I`` the IR estimate, each color estimate
becomes ``C' = max(0, C - ((k * I) >> 8))``, and the output keeps its top 10
bits, ``C' >> 2``.

RGB output
~~~~~~~~~~

RGB leaves in raster order, two pixels a transfer, with
``rgb_data[29:0] = {R, G, B}`` of the even column and ``rgb_data[59:30]`` of
the odd one (R in the top 10 bits of each). ``rgb_sof`` marks the first
transfer of a frame and ``rgb_eol`` the last of each line. Every off frame
gives exactly ``H`` lines of ``W/2`` transfers. Output line ``y`` needs input
line ``y + 2``, so the last two lines are computed after the frame's input
has ended.

Raw frame in memory
~~~~~~~~~~~~~~~~~~~

Pixel ``(x, y)`` is written as a 16-bit little-endian container at
``RAW_BASE + 2 * (y * W + x)``, with the pixel in bits 11:0 and bits 15:12
zero. A line is ``2W`` bytes (3,200 at 1600 wide).

Binned luma
~~~~~~~~~~~

Binned pixel ``(c, r)``, for ``c < W/2`` and ``r < H/2``, is
``L(c, r) = (p(2c, 2r) + p(2c+1, 2r) + p(2c, 2r+1) + p(2c+1, 2r+1)) >> 6``,
an 8-bit value over the raw pixels of the 2x2 square. It is written as one
byte at ``LUMA_BASE + r * (W/2) + c``.

On frames
---------

On an on frame the block searches each block of its binned luma against the
binned luma of the reference (the last complete off frame), rounds the
winning vector to the pattern period, fetches that off-frame raw block and
subtracts it. Only IR leaves the block. Nothing is written to memory.

Bands and blocks
~~~~~~~~~~~~~~~~

The binned on frame is cut into bands of 4 binned rows (8 raw lines) and
each band into blocks of 16 x 4 binned pixels (32 x 8 raw pixels). Block
``k`` of band ``n`` covers binned columns ``16k`` to ``16k + 15`` and rows
``4n`` to ``4n + 3``. When ``H`` is not a multiple of 8 the last band has 2
binned rows (4 raw lines), and its blocks are 16 x 2 binned and 32 x 4 raw
pixels. A band holds ``W/32`` blocks (50 at 1600 wide), and a 1300-line frame
has 162 full bands and one short band.

Reference pixels
~~~~~~~~~~~~~~~~

``R(x, y)`` is the reference luma. A position outside the reference frame
takes the nearest edge pixel of the same pattern phase, which for binned
pixels has a period of 2: ``x < 0`` reads ``x mod 2``, ``x >= W/2`` reads
``W/2 - 2 + (x mod 2)``, and likewise for rows with ``H/2``.

Candidates
~~~~~~~~~~

Each block has a left vector ``(lx, ly)``: the winning vector of the block to
its left, or ``(0, 0)`` for the first block of a band. The centre candidate
is ``(cx, ly)`` with ``cx = clamp(lx, -32, 32)``. The candidates are
``(cx + dx, dy)`` for ``dx`` from -10 to +9 and ``dy`` from -2 to +1, 80 in
all, and the centre is one of them. Vertical offsets are never centred: the
search always covers rows -2 to +1.

The clamp bounds the reference columns that a window reads to 42 binned
pixels beyond the block in either direction, so the vector chain cannot drift
out of the stored rows, and it bounds the vector to ``-42 <= vx <= 41``.

For a candidate ``(u, v)`` the SAD is
``S(u, v) = sum |B(i, j) - R(16k + i + u, 4n + j + v)|`` over the block's
pixels ``B(i, j)``, where ``B`` is the on frame's binned luma. A full block's
SAD is at most 64 x 255 = 16,320, which fits 14 bits.

Selection
~~~~~~~~~

The centre is evaluated first. The other 79 candidates follow in the order
``dy`` = -2, -1, 0, 1 (outer) and ``dx`` = -10 to +9 (inner), skipping the
centre. The best register is loaded with the centre's vector and a threshold
``t``, and each later candidate replaces it when its SAD is strictly below
the register's value. The winner is the register's vector at the end.

* Base revision: ``t = S(centre)``. The minimum SAD wins, and among equal
  SADs the earlier candidate, so the centre wins every tie.
* Late-change revision: ``t = c - floor(c / 8)`` with ``c = S(centre)``.
  Another candidate wins only when its SAD is below ``t``, which is exactly
  ``s < 7c/8`` for integers. Among such candidates the smallest wins, and
  the earlier one on a tie.

Example: left vector (+4, -1), SADs 800 at (+4, -1), 760 at (+5, -1) and
1,000 at (+4, 0). The base revision picks (+5, -1). The late change gives
``t = 800 - 100 = 700``, and 760 is not below it, so the centre (+4, -1)
stays.

In the late change the comparison ``s < 7c/8`` is never made as such. With
``c = 8q + r`` and ``0 <= r < 8`` the threshold is ``t = 7q + r``, and
``8s < 7c`` holds for every ``s <= t - 1`` and for no ``s >= t``. So a
candidate whose SAD equals ``t`` leaves the centre in place, and one at
``t - 1`` wins. For ``c`` below 8, ``floor(c / 8)`` is 0 and ``t = c``, so
both revisions pick the same winner. From ``c = 8`` on they differ
whenever the best of the other SADs lies in ``t <= s < c``.

Only the best of the other candidates matters, because every replacement
lowers the register further. When several of them share that SAD, the
earlier one in search order wins in both revisions. For a centre at (0, 0),
(-2, 0) wins over (+2, 0) on the same row, and (+3, -1) over (-4, 0) on the
row below.

Note that in the late change the best register holds ``t`` and not ``c``
when the centre wins, because the threshold is what the centre loads. That
SAD is internal to the motion search. No port or register shows a SAD or a
winning vector, which is seen only through the fetch origin and so in the IR
output. ``ID`` tells the revisions apart (interface specification,
Registers).

The table gives examples for a centre at (0, 0), with ``s`` the smallest
SAD among the other candidates. The last two columns give the SAD that the
best register holds at the end.

====== ====== ============================= =========== =========== ======== ========
c      t      other candidates              base        late        register register
                                            winner      winner      base     late
====== ====== ============================= =========== =========== ======== ========
5      5      ``s = 4``                     other       other       4        4
7      7      ``s = 7``                     centre      centre      7        7
8      7      ``s = 7``                     other       centre      7        7
8      7      ``s = 6``                     other       other       6        6
800    700    ``s = 760``                   other       centre      760      700
800    700    ``s = 700``                   other       centre      700      700
800    700    ``s = 699``                   other       other       699      699
800    700    690 at (-2, 0) and (+2, 0)    (-2, 0)     (-2, 0)     690      690
800    700    700 at (-2, 0) and (+2, 0)    (-2, 0)     centre      700      700
1,000  875    ``s = 875``                   other       centre      875      875
16,320 14,280 ``s = 14,280``                other       centre      14,280   14,280
====== ====== ============================= =========== =========== ======== ========

Differencing
~~~~~~~~~~~~

The winning vector ``(vx, vy)`` in binned pixels is rounded to the pattern
period in raw pixels: ``rx = 4 * rnd(vx)`` and ``ry = 4 * rnd(vy)``, where
``rnd(v) = sign(v) * ((|v| + 1) >> 1)`` rounds halves away from zero (1 gives
1, -1 gives -1, 3 gives 2, -2 gives -1). The off-frame block is fetched with
its top-left raw pixel at ``X = clamp(32k + rx, 0, W - 32)`` and
``Y = clamp(8n + ry, 0, H - h)``, where ``h`` is the block's raw height (8,
or 4 in a short band). Both stay multiples of 4, so the pattern phase of the
fetched block equals the on block's.

Each IR pixel is ``max(0, on - off)`` with ``on`` the on frame's raw pixel
and ``off`` the fetched reference pixel at the same place in the block.

IR output
~~~~~~~~~

IR leaves block by block, in band order and from left to right within a
band. Within a block it runs row by row, two pixels a transfer, with the even
column in ``ir_data[11:0]``. ``ir_sof`` marks the frame's first transfer and
``ir_eob`` the last transfer of each block. A full block is 128 transfers and
a short one 64. An on frame gives ``(W/32)`` blocks for each band.

Reference
~~~~~~~~~

The reference is the last off frame that completed cleanly: every line
arrived in order without a frame error and every write response returned
OKAY. Its bases, width and height are the values latched at that frame's own
start, whatever the registers hold later. The first write of every off frame
marks the reference invalid until that frame completes, because its writes can
overwrite the old reference. Reset clears it.

The reference serves only an on frame of its own width and height. An on
frame of another geometry is treated as one without a reference.

An on frame waits, before its first read, until every off frame that began
before it has completed, and then uses the reference if one is valid. An on
frame without a valid reference issues no reads, outputs its raw on pixels
as IR (``off`` taken as 0) and sets ``STATUS.NO_REF``.

A new off frame issues its first write only after every on frame that began
before it has had all its block fetches returned, so an on frame never reads
reference lines that the next off frame has replaced. The wait counts from
the on frame's start, not its first fetch, because an on frame of one band
can still be waiting for its search when the next off frame's first line is
complete. Because the strip buffer holds fewer lines than a frame, every off
frame has issued its first write before the next frame starts, so an on frame
always finds the off frames before it counted.

Input format errors
-------------------

Downstream units always see complete frames of exactly ``W/2`` pairs a line
and ``H`` lines, so the input stage repairs the stream and flags the error.

* A line ends at its ``pix_eol`` or at its ``W/2``-th pair, whichever comes
  first. After ``W/2`` pairs without ``pix_eol``, further pairs are dropped up
  to and including the next ``pix_eol``. A line that ends early is padded
  with zero pairs, with ``pix_ready`` low while the padding is inserted. Each
  case sets ``STATUS.LINE_ERR``.
* A ``pix_sof`` that arrives before ``H`` lines are complete waits, with
  ``pix_ready`` low, while the frame is completed with zero lines. Pairs that
  arrive after the ``H``-th line and before the next ``pix_sof`` are dropped.
  Each case sets ``STATUS.FRAME_ERR``: the early ``pix_sof`` sets it, and of
  the pairs after the ``H``-th line the first sets it, and the later pairs
  before the next ``pix_sof`` do not set it again. An off frame with a frame
  error does not become the reference.
* Pairs before the first ``pix_sof`` after reset, or while ``CTRL.ENABLE``
  is 0 at a frame start, are accepted and dropped, and set no status bit.

Settings per frame
------------------

Geometry, bases and coefficients are copied from the registers when a
frame's first pair is accepted, and each unit keeps the copy of the frame
that it is working on until that frame's last output or write response. A
register write never changes a frame in progress.

Throughput
----------

The block accepts two pixels in every cycle in which ``pix_valid`` is high,
as long as the RGB and IR sinks and the memory keep up. With the sensor's
line period of 1,300 cycles (800 active, 500 blanking), a band of 8 lines
arrives in 10,400 cycles, and its 50 blocks must be searched and differenced
within that time. The search takes ``320 / NUM_ENGINES`` cycles a block plus
the window fill, about 124 cycles at 3 engines and 176 at 2. At 2 engines an
off frame that follows an on frame needs one line time (1,300 cycles) of
vertical blanking before it; without it, its input waits about 900 cycles for
the on frame's last band.

Compact derivative
------------------

The compact derivative, ``oropesa_isp_compact``, is the late change laid out
in a smaller outline, for a chip with less room for the block. Its function
is the late change's: the same sources with the late change applied, the
same registers and behaviour, and ``ID`` reads 0x4F490101, so software needs
no new value. Its ports, clocks, modes, port budgets, pin edges and layers
are the block's, and every target of the block holds unchanged but the
outline, which is a rectangle of at most 5,224,871 um2 of die (four fifths
of release 1.0's 6,531,089 um2), about 1.4:1 and wide east-west. Each edge
keeps release 1.0's order of pins, so that the chip wires the same
interfaces in the same order. *Floorplan and clocking* derives its
floorplan.

Fast grade
----------

The fast grade, ``oropesa_isp_fast``, is the late change for a faster
version of the chip, whose pixel and memory fabric runs at 115 MHz. Its
function is the late change's, from the same sources, and ``ID`` reads
0x4F490101. It keeps release 1.0's outline, pins and pin order, ports,
modes, layers and every port budget in ns. Only the main clock differs:

=================== ==================== ====================
quantity            block                fast grade
=================== ==================== ====================
``clk``             103 MHz, 9.708 ns    115 MHz, 8.695 ns
crossing bound      9.708 ns             8.695 ns
cycles a line       1,300                about 1,451
cycles a block      208                  about 232
=================== ==================== ====================

Both periods are rounded down, so that the clock is never slower than its
frequency. ``ft_clk`` stays at 133 MHz and ``cfg_clk`` at 25 MHz, and the
register-port crossing keeps its bound of one main-clock period, which is
now 8.695 ns.

The sensor's line time is fixed in ns (12.62 us), so at 115 MHz a line
takes about 1,451 cycles, 800 of them active. A band of 8 lines then allows
about 232 cycles for each of its 50 blocks, against 208 at 103 MHz. The
search at two engines needs about 176, so ``NUM_ENGINES`` stays at 2, and
the block still accepts two pixels in every cycle of ``pix_valid``.

Release 1.3 lays the fast grade out again for tape-out, with a planned clock
tree and spare cells for later changes in metal alone. Its function, its
sources and ``ID`` (0x4F490101) are release 1.2's, so software sees no
difference between the two. The spare cells drive nothing, so they add no
behaviour at any port or register.

Unit interfaces
---------------

All units run on ``clk`` and are reset by the synchronized ``rst_n``. A
stream transfers a beat in each cycle where its ``valid`` and ``ready`` are
both high. A sender never lowers ``valid`` or changes the beat before it
has been taken.

.. include:: units.rst

Unit details
~~~~~~~~~~~~

Each large unit has a page of its own with its pipeline, its timing and its
unit test: *Strip buffer*, *Color path*, *Motion search and reference rows*,
and *AXI manager and differencing*. The register port, the pixel input and
the feedthrough are described in the interface specification.
