Strip buffer
============

The strip buffer holds sixteen raw line slots in five 1024x64 single-port
SRAMs (``u_strip_buf.u_sram[0]`` to ``[4]``). On off frames it feeds the
window columns to the color path and writes the raw frame and its binned luma
to memory. On on frames it stores the arriving band and the band that waits
for its vectors, and sends each block twice, binned for the search and raw for
the differencing.

Line slots and word packing
---------------------------

A slot holds one line of up to 1600 pixels. Sixteen pixels (eight pairs) are
packed into three 64-bit words, with pair ``p`` of the group in bits
``24p`` to ``24p + 23`` and the even pixel in the low 12 bits, so a line of
``W`` pixels is ``3W/16`` words (300 at 1600 wide).

Word ``i`` of a line with rotation ``r`` lies in SRAM ``(i + r) mod 5`` at
address ``60s + floor(i/5)``, where ``s`` is the slot. Each slot uses 60
addresses in every SRAM, 960 of the 1024. The rotation of a line is its line
number in the frame modulo 5, not its slot, so any five consecutive lines of a
frame fall into five different SRAMs for every word index. The window reads
one word of four lines in one cycle, and the two lines of a luma block in one
cycle, whichever slots the lines were given.

Slot life cycle
---------------

Slots are allocated in ring order when the first pair of a line is taken. A
slot carries three flags that say which readers still need the line, and it is
free when all three are clear.

=============== ============================== =====================================
flag            set for                        cleared
=============== ============================== =====================================
window          every off-frame line           when output row ``y`` is done, for
                                               line ``y - 2``, and for the last
                                               three lines after row ``H - 1``
raw             every off-frame line           when the line's last word has been
                                               read back for the raw write
block           every on-frame line            after the last on-block beat of the
                                               line's band
=============== ============================== =====================================

A slot also keeps a written flag, set when the line's last word has been
written, and the top bit of a five-bit ring position. Readers name a line by
its ring position, so a reader that runs ahead can tell the line it wants from
the older line that still holds the slot. A word may be read once its line
holds the slot and the word itself has been written, which lets the window
and the luma source read a line while it is still arriving.

An off frame holds at most seven slots: line ``L`` is allocated only once line
``L - 7`` of the same frame has been freed. An on frame holds at most two
bands. When the next slot in the ring is still held, the input waits.

The sixteen slots cover every change of frame type at full rate.

===================== =================================================== =====
change                held at once                                        slots
===================== =================================================== =====
off to on             the off frame's draining lines, the first band      15
on to off             the last band still in the block streams, the
                      first seven lines of the off frame                  15
on to on              the last band, the first band of the next frame     16
off to off            the draining lines of both frames                   14
===================== =================================================== =====

Normal operation on off frames
------------------------------

While line ``y + 2`` arrives, each pair goes out at once with the four rows
above it as one window-column beat for output row ``y``. The four rows come
from a read-ahead buffer of four lines, a ring of four words for each line,
which is refilled one word of all four lines at a time as the pairs leave.
A word is read as soon as the word four places before it has been used, which
leaves at least three cycles of slack at one pair a cycle. Rows outside the
frame are mirrored as the specification requires (Window and frame edges):
rows ``-2`` and ``-1`` read lines 2 and 1, rows ``H`` and ``H + 1`` read
lines ``H - 2`` and ``H - 3``. At the top, line 2 comes from the input pair
itself. After the frame's last pair the window reads go on alone and send
rows ``H - 2`` and ``H - 1`` with no further input. The window reads move on
to the next frame while the last rows are still going out, so that the next
frame's row 0 is ready when its line 2 arrives.

While line ``2r + 1`` arrives, line ``2r`` is read back through a one-line
ring of its own, and each pair with the same pair of line ``2r`` gives the
luma byte ``L(x/2, r)`` (Binned luma). Eight bytes make one write beat. This
read is separate from the window, so the luma of a frame's line 1 does not
wait for the previous frame's last window rows.

Each line is read back once it is written, repacked into beats of four 16-bit
containers and written at ``RAW_BASE + 2(yW + x)`` (Raw frame in memory).
Both memory buffers are contiguous, so every beat address is the previous one
of its kind plus 8. The write stream sends runs of eight raw beats or four
luma beats, each closed by ``wr_last``. A luma run starts only when its four
beats are queued, so a run never waits on the input. ``wr_sof`` marks the
frame's first beat and ``wr_eof`` its last, whichever of the two kinds that
is, with the frame's settings and error flag on ``wr_ref_*``.

Normal operation on on frames
-----------------------------

Once the last line of a band is written, the luma-block reader walks its
blocks in order. Each beat reads one 16-pixel group of two raw lines, three
words from two SRAMs at a time, and bins it into eight luma bytes in the
order of the unit contract. A short band (``H`` not a multiple of 8) gives
four beats a block and ``lb_short``.

The on-block reader walks the same blocks and sends each block row by row,
two pixels a beat, through a one-line read-ahead ring. It starts a block only
after the luma-block reader has sent that block, so it always lags the luma
blocks, and it releases the band's slots with the band's last beat.

Arbitration
-----------

Every SRAM input comes from a flop, and every read data bit is captured by a
flop straight from the macro. A read granted in cycle ``c`` is in the capture
flops in cycle ``c + 3``. The arbiter grants the SRAMs in a fixed order.

========= ============================= ===================================
priority  requester                     each request
========= ============================= ===================================
1         window                        one word of four lines, four SRAMs
2         line write                    one word, from a two-entry queue
3         luma source                   one word of line ``2r``
4         raw write-back                one word, into a four-word queue
5         on blocks                     one word
6         luma blocks                   one word of two lines, two SRAMs
========= ============================= ===================================

The window never waits, and the others fit in what is left. At one pair a
cycle, eight pairs need the following accesses out of the 40 that five SRAMs
give in eight cycles.

========================= ==================================== ========
frame                     accesses for eight pairs             of 40
========================= ==================================== ========
off, even line            12 window, 3 write, 3 raw            18
off, odd line             12 window, 3 write, 3 luma, 3 raw    21
on                        3 write, 3 luma blocks, 3 on blocks  9
========================= ==================================== ========

The window's fifth SRAM is free in each of its cycles, and the five other
cycles are free in every SRAM, so the single-word requesters meet at most one
cycle of delay from each other.

Decisions on the contracts
--------------------------

``lb_sof`` and ``lb_eof`` are held over every beat of the frame's first and
last block, as ``lb_bx`` and ``lb_band`` are, because the contract says they
mark blocks. ``ob_sof`` and ``ob_eof`` mark the frame's first and last beat,
because the contract names them beside ``ob_first`` and ``ob_last``.

``off_frame_start`` is registered, so it pulses in the cycle after the
``px_sof`` beat of an off frame is taken. The frame settings ``fd_*`` are
copied in the cycle that takes the ``px_sof`` beat.

When a narrow off frame follows a wide one, its line 2 waits until the wide
frame's last two window rows are out, because the window stream carries them
first. At constant geometry the input never waits for them.

Unit test
---------

The unit testbench drives frames into the strip buffer and checks every
window column against a mirrored window computed in the test, every memory
write (address, data, runs, frame flags and settings), and every luma-block
and on-block beat. It also holds each sink to the stream rule that an
offered beat does not change until taken. The cases below were run with the
SRAM models of the kit.

======================= ============================================ ================ ========
case                    frames and timing                            input stalls     result
======================= ============================================ ================ ========
sensor timing           seven 1600 x 12 frames, all type changes,    0                pass
                        800 active and 500 idle cycles a line,
                        sinks always ready
full rate, off frames   three 1600 x 12 off frames, no blanking,     0                pass
                        sinks always ready
mixed geometry          9 frames of 64, 96 and 1600 wide, 8 and 12   1,602            pass
                        lines, sensor timing
back-pressure           mixed frames at full rate, sinks ready 40    25,931           pass
                        to 70 percent of cycles
write stalls            mixed frames, write sink ready 5 percent     174,796          pass
                        of cycles
faulty checker input    a window pixel and a write beat altered in   0                fails,
                        the test's own expectation                                    as it must
======================= ============================================ ================ ========

On frames were not run at full rate without blanking for the no-stall check,
and no reset is applied in mid-traffic.
