Motion search and reference rows
================================

The motion search (``motion_search``) finds a vector for every block of an on
frame. A block's 64 luma bytes load into one half of a double-buffered block
register while the block in the other half is searched. For each block we
fill a reference window of 7 rows by 35 bytes from the reference rows, run
the 80 candidates through ``NUM_ENGINES`` SAD engines (``sad_engine``) and
keep the best one in ``best_update``. The winner leaves as the block's vector
and becomes the left vector of the next block. The reference rows
(``ref_rows``) keep eleven binned rows of the reference frame in two SRAMs and
fetch them from memory ahead of the search.

Reference rows
--------------

Row ``r`` of the reference luma is held in slot ``r mod 11``. Each slot is 64
SRAM words of 8 bytes, so a row of up to 800 bytes uses 50 words in each SRAM.

=============== ============================================= ==============
SRAM            contents                                      address
=============== ============================================= ==============
``u_sram[0]``   bytes ``16w`` to ``16w + 7`` of each row      ``{slot, w}``
``u_sram[1]``   bytes ``16w + 8`` to ``16w + 15`` of each row ``{slot, w}``
=============== ============================================= ==============

Here ``w`` is the 16-byte word index within the row. A 16-byte read therefore takes one word from each SRAM at the same address.
The read address goes to both SRAMs in the cycle of ``rd_valid``, the SRAM
outputs are captured into ``rd_data`` at the next edge with no logic in
between, and the data is there two cycles after the read. A read has
priority over a fill write, so ``rs_ready`` is low in every cycle with a
read, and the read latency never changes.

The fill asks for one row a request, ``W/16`` beats from
``ref_luma_base + row * W/2``. Requests run ahead of the search as far as the
band that the search asks for allows. With band ``n`` requested, rows up to
``4n + 8`` may be fetched, because row ``r`` replaces row ``r - 11`` and rows
from ``4n - 2`` up are still in use. ``band_ready`` is high while rows
``4n - 2`` to ``min(4n + 4, H/2 - 1)`` are stored, which in practice means
that the rows of the next band are already in place when the search reaches
it. ``frame_start`` clears the stored rows and restarts the fill at row 0.
Beats with ``rs_error`` are stored as they come, because the AXI manager
already flags the error.

Window fill
-----------

For block ``k`` of band ``n`` with centre ``(cx, ly)`` the window holds
reference columns ``16k + cx - 10`` to ``16k + cx + 24`` and rows ``4n - 2``
to ``4n + 4`` (``4n + 2`` in a short band). The column range starts at byte
offset ``(cx + 6) mod 16`` of a 16-byte word, so a window row needs three
words, or four when the offset is 14 or 15. The rows are read in order, one
word a cycle, and the first read comes 3 cycles after the previous block's
vector is known.

Edge replication is done as the words arrive. A word left of the frame is
read as word 0 and replaced by its bytes 0 and 1 repeated, and a word right of
the frame is read as the last word and replaced by its bytes 14 and 15
repeated. After the byte shift that aligns the window, every window byte
outside the frame then holds the edge pixel of its own phase. Rows outside
the frame are read from the edge row of the same phase instead.

Each window row is written in the cycle in which its last word arrives,
through a clock gate of its own. The block register slots and the staged
words load through clock gates as well, so none of these registers needs a
load multiplexer.

Candidate schedule
------------------

The candidates go to the engines in groups of ``NUM_ENGINES``, in the order of
the specification with the centre first, so ``80 / NUM_ENGINES`` groups
(rounded up) of 4 cycles, or 2 in a short band. Engine 0 runs one cycle ahead
of the others. The centre is therefore engine 0's first candidate and
reaches the best register alone, and in every later group engine 0 holds the
earliest candidate, so the best register sees the candidates in order.

Each engine picks its 16 reference bytes from the window by row and by byte
shift, forms 16 absolute differences, adds them in two register stages and
accumulates 4 rows. The engine's SAD is valid for one cycle after its last
row. The block rows reach the engines from one shared register, delayed by a
cycle for the engines that run behind engine 0.

The engines start as soon as every row that the first group needs will be in
the window when it is selected. Engine 0 needs the centre's rows
``ly + 2`` to ``ly + 5`` of the window and the others need rows 0 to 3, so
the first group needs the window rows from 0 up to ``max(3, ly + 5)``. The
start is the last read of those rows less two cycles for a full block. A
short block starts at that last read, because its engine 0 uses the last of
its rows one cycle after its first. The remaining rows arrive long before the
first candidate with ``dy`` of -1 or more needs them.

Best candidate
--------------

``best_update`` loads the centre's SAD as the threshold together with its
vector, on a path of its own into the best register. In every later cycle
each valid engine compares its SAD against the register and against the other
valid engines, and the earliest engine that is strictly below the register
and every earlier engine, and not above any later one, replaces the register.
Equal SADs therefore keep the earlier candidate, and the centre wins every
tie. The late change only replaces the threshold on the load path by
``c - floor(c/8)``.

The vector is known 5 cycles after the last group enters the engines. It goes
into a two-entry skid buffer that drives the ``mv_*`` outputs. A block is
only started while that buffer can take a beat, so the vector never waits.

Frames without a reference
--------------------------

At the first block of an on frame we wait for ``ref_busy`` to be low and then
sample ``ref_valid``. With a valid reference, ``rr_frame_start`` pulses and
the search runs. Otherwise ``st_no_reference`` pulses once, no reference row
is read and every block of the frame gives vector 0 with
``mv_no_reference`` set.

Cycles per block
----------------

The unit test counts the cycles between the vectors of consecutive blocks at
1600 x 16 with every stream at full rate and a memory latency of 20 cycles.
With a vector of (3, -1) each window row takes three words and the first
group needs five rows.

============== ================= ==============
NUM_ENGINES    cycles a block    longest
============== ================= ==============
2              181               184
3              129               132
4              101               104
============== ================= ==============

Of the 129 cycles at 3 engines, 108 are the 27 groups, 15 are the window
rows that the first group needs less 2, 3 come from the vector to the first
read and 5 from the last group to the vector. A centre at ``ly = 1`` needs
all seven rows first and adds 6 cycles, and a window that needs four words a
row adds one cycle for every row that the first group needs. The slowest case,
a centre at ``ly = 1`` with four words a row, takes 142 cycles at 3 engines
and 194 at 2, against the 208 cycles a block that a band allows.

Size
----

A first synthesis of the units alone at the slow corner, with the clock at
9.708 ns and 1 ns of input and output delay, gave these figures.

=========================== ======= ========= ====================================
module                      cells   registers worst slack (ns)
=========================== ======= ========= ====================================
``sad_engine``              4,750   210       1.37, window select to ``picked``
``best_update``             256     21        4.35, engine 0 SAD to ``best_sad``
``motion_search`` own logic 9,204   4,065
``motion_search`` in all    23,722  4,719     1.37
``ref_rows``                802     228       met, 1.86 by the layout estimate
=========================== ======= ========= ====================================

The engine is well above the 2,800 cells of the plan. Most of it is the window
select, a 7-to-1 row choice of 35 bytes followed by a 20-position byte shift,
which each engine has on its own. The load path of the best register is the
last multiplexer of the path in the table, so it keeps more than the 3 ns that
the late change needs.

Decisions
---------

``rr_width`` and ``rr_height`` carry the on frame's geometry, because the
search has no port for the reference frame's own. We therefore assume that
the reference frame has the on frame's geometry, which holds as long as
``WIDTH`` and ``HEIGHT`` do not change between the two frames.

The window rows are filled from the top instead of starting with the
centre's rows. The candidates that follow the centre all have ``dy = -2`` and
need rows 0 to 3 within the first group, so the engines cannot start before
all of those rows are in either way, and the top-down order reaches that
point soonest.

The fill never holds a request across ``frame_start``. At the end of every
frame with a reference the search has waited for the last band, which needs
every row, so no request is left open when the next frame starts.
