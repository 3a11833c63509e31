Strip buffer
============

The strip buffer holds sixteen raw line slots in five 1024x64 single-port
SRAMs (``u_strip_buf.u_sram[0]`` to ``[4]``). On off frames it feeds the
window columns to the color path, bins the luma and writes the raw frame and
its binned luma to memory. On on frames it stores the arriving band and the
band that waits for its vectors, and sends each block twice, binned for the
search and raw for the differencing.

Every reader keeps a ring of one 16-pixel group for each line it reads, and
refills a word of the ring as soon as the last pair that needs it has gone.
The reads therefore follow the pairs at a fixed lead, and no reader buffers
more than the three words of one group.

Line slots and word packing
---------------------------

Lines are numbered in the order in which they arrive, across frames of both
types, and line ``n`` takes slot ``n mod 16``. Sixteen pixels (eight pairs)
are packed into three 64-bit words, with pair ``p`` of the group in bits
``24p`` to ``24p + 23`` and the even pixel in the low 12 bits, so a line of
``W`` pixels is ``3W/16`` words (300 at 1600 wide).

Word ``i`` of line ``n`` lies in SRAM ``(i + n) mod 5`` at address
``16 floor(i/5) + (n mod 16)``. A slot uses 60 addresses in every SRAM, 0 to
959 in all. Any five consecutive lines fall into five different SRAMs for
every word index, also across a change of frame, so the window reads one word
of four lines in one cycle and the luma blocks one word of two lines. Addresses
960 to 1023 hold the luma queue, 320 beats of eight luma bytes, entry ``e`` in
SRAM ``e mod 5`` at address ``960 + floor(e/5)``.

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

Words are written in order, so the input keeps just the number of lines
written, modulo 32, and the number of words written of the line after them. A
reader may read word ``i`` of line ``n`` once ``n`` is 1 to 16 lines behind
that count, or is the line being written and more than ``i`` of its words are
written. The window reads a frame's line 1 for row 0 while it is still
arriving in this way.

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

While line ``y + 2`` arrives, each pair goes out with the four rows above it
as one window-column beat for output row ``y``. The four rows come from the
window ring, one group of lines ``y - 2`` to ``y + 1``. The ring frees word 0
of the group when pair 2 goes, word 1 with pair 5 and word 2 with pair 7, and
in that cycle the window decides the read of the same word of the next group,
which reaches the ring four cycles later, one pair before it is needed at one
pair a cycle. The input pair waits in a one-pair buffer of its own, and the
beat is formed from the ring and that buffer, which stay unchanged until the
color path takes it.

Rows outside the frame are mirrored as the specification requires (Window
and frame edges): rows ``-2`` and ``-1`` read lines 2 and 1, rows ``H`` and
``H + 1`` read lines ``H - 2`` and ``H - 3``. At the top, line 2 comes from
the input pair itself. After the frame's last pair the window sends rows
``H - 2`` and ``H - 1`` with no further input, and its reads move on to the
next frame's row 0 in the same stream of groups. The next frame's first pair
of line 2 can wait in the one-pair buffer while the last rows go out, so at
constant geometry the next frame never waits for them.

Even rows also give the binned luma. Row ``2r`` holds line ``2r`` as its
centre and line ``2r + 1`` below it, so each of its beats gives ``L(x/2, r)``
(Binned luma). Eight bytes make one beat of the luma queue.

The write stream reads each line back once it is written, repacks it into
beats of four 16-bit containers and writes them at ``RAW_BASE + 2(yW + x)``
(Raw frame in memory). It runs six raw words as one run of eight beats, or four
luma-queue entries as one run of four beats, each run closed by ``wr_last``.
A luma run goes first whenever four entries are queued, and a raw run starts
once its line is written, so a run never waits on the input. Both memory
buffers are contiguous, so each beat address is the previous one of its kind
plus 8. ``wr_sof`` marks the frame's first beat and ``wr_eof`` its last,
whichever of the two kinds that is, with the frame's settings and error flag
on ``wr_ref_*``.

Normal operation on on frames
-----------------------------

Once the last line of a band is written, the luma-block reader walks its
blocks in order. Each beat reads one 16-pixel group of two raw lines, one word
of both lines a cycle, and bins each word as it lands into the bytes of the
pairs that end in it. A short band (``H`` not a multiple of 8) gives four
beats a block and ``lb_short``.

The on-block reader walks the same blocks and sends each block row by row,
two pixels a beat, straight from a ring of one group. Its reads come last in
the arbitration, so its ring keeps aside the bits of words 0 and 1 that pairs
2 and 5 need and frees those words one pair sooner, which leaves each read a
cycle to spare. The reader starts a block only after the luma-block reader has
sent that block, so it always lags the luma blocks, and it releases the band's
slots in the cycle that the band's last beat is taken, never while that beat
waits at the IR output.

Arbitration
-----------

Every SRAM input comes from a flop, every request comes from flops, and
every read data bit is captured by a flop straight from the macro. A read
granted in cycle ``c`` is in the capture flops in cycle ``c + 3``. A request
waits for every earlier request in the order below that asks for the same
SRAM, granted or not, so each grant is one level of logic.

========= ============================= ===================================
order     requester                     each request
========= ============================= ===================================
1         window                        one word of four lines, four SRAMs
2         line write                    one word from the write register
3         luma queue write              one beat of eight luma bytes
4         write stream                  one raw word or luma-queue entry
5         on blocks                     one word
6         luma blocks                   one word of two lines, two SRAMs
========= ============================= ===================================

The window never waits, and the line write waits at most one cycle for it,
before the next word of the line is complete. At one pair a cycle, eight
pairs need the following accesses out of the 40 that five SRAMs give in eight
cycles.

========================= ===================================== ========
frame                     accesses for eight pairs              of 40
========================= ===================================== ========
off, odd line             12 window, 3 write, 3 raw, 0.5 luma   18.5
off, even line            12 window, 3 write, 3 raw, 1 luma     19.5
                          queue write, 0.5 luma
on                        3 write, 6 luma blocks, 6 on blocks   15
========================= ===================================== ========

Decisions on the contracts
--------------------------

``lb_sof`` and ``lb_eof`` are held over every beat of the frame's first and
last block, as ``lb_bx`` and ``lb_band`` are, because the contract says they
mark blocks. ``ob_sof`` and ``ob_eof`` mark the frame's first and last beat,
because the contract names them beside ``ob_first`` and ``ob_last``.

The window-column, on-block and memory-write beats are formed by logic from
the rings and the write queue rather than held in output registers. They stay
unchanged until taken, as the contract asks, but they reach the next unit
through a few levels of logic.

``off_frame_start`` is registered, so it pulses in the cycle after the
``px_sof`` beat of an off frame is taken. The frame settings ``fd_*`` are
copied in that same cycle, one cycle after the ``px_sof`` beat. The unit
contract says that a consumer copies them on that beat, but the pixel input
loads ``fd_*`` when the beat is taken, so they show the frame's settings only
from the next cycle on, and they hold them until the next frame's ``px_sof``
beat is taken. Copying one cycle later is right for both readings. The unit
test changes ``fd_*`` as the pixel input does.

When a narrow off frame follows a wide one, its line 2 waits until the wide
frame's last two window rows are out, because the window stream carries them
first. At constant geometry the input never waits for them.

Size and timing
---------------

Synthesis of the strip buffer alone at the slow corner (1.08 V, 125 C), with
a 9.708 ns clock, 0.3 ns of setup uncertainty, 1 ns at the ports and registers
kept by name, gives 16,967 cells, 3,134 of them registers. The worst slack is
0.27 ns by ideal clocks before repair and 0.49 ns by the estimate of the
layout. With each part kept as a module the parts count as below.

======================== ======= ==========
part                     cells   registers
======================== ======= ==========
window and its ring      6,684   1,217
write stream             3,295   593
luma blocks              2,547   251
on blocks and their ring 2,131   377
SRAM ports and slots     1,484   492
input                    948     204
SRAM wrappers            165     0
strip buffer             17,254  3,134
======================== ======= ==========

Most of the size is in registers that hold data until it is used, each of
which also needs its hold path: the window ring of 768 bits, the on-block
ring of 192, the capture of 320 bits of read data, the write queue and the
luma beat. The window ring sets the floor, since each of four lines needs
three words to cover the five cycles from the decision to read a word to the
word in the ring.

Unit test
---------

The unit testbench drives frames into the strip buffer and checks every
window column against a mirrored window computed in the test, every memory
write (address, data, runs, frame flags and settings), and every luma-block
and on-block beat. It also holds each sink to the stream rule that an
offered beat does not change until taken, and a run that stops making
progress fails instead of hanging. The cases below were run with the SRAM
models of the kit, in the four-state simulator, so a register without reset
starts unknown in every case but the random start. That case runs the strip
buffer in two states from values drawn from seed 5. With the reset of the
window's held-pair flag taken out, the five four-state cases fail at the
watchdog. The random start passes that copy at seed 5 and fails it at seeds
3, 6, 7 and 8.

======================= ============================================ ================ ========
case                    frames and timing                            input stalls     result
======================= ============================================ ================ ========
sensor timing           seven 1600 x 12 frames, all type changes,    0                pass
                        800 active and 500 idle cycles a line,
                        sinks always ready
full rate, off frames   three 1600 x 12 off frames, no blanking,     0                pass
                        sinks always ready
mixed geometry          9 frames of 64, 96 and 1600 wide, 8 and 12   1,587            pass
                        lines, sensor timing
back-pressure           mixed frames at full rate, sinks ready 40    26,211           pass
                        to 70 percent of cycles
write stalls            mixed frames, write sink ready 5 percent     178,273          pass
                        of cycles
random start            back-pressure run with every register        26,224           pass
                        without reset starting from a random value
faulty checker input    a window pixel and a write beat altered in   0                fails,
                        the test's own expectation                                    as it must
======================= ============================================ ================ ========

Two rules that no port shows are checked on internal signals in every case.
A macro is enabled only in the cycle after one of its requests was granted,
and the window's read word index always equals three times its group plus
its word. Neither can change a port. An extra enable only makes the macro read
again, and no reader takes its data, because each reader loads the words of
its own grants three cycles after the grant. The word index is compared with
the write position only while the reads wait on the line being written, and
that happens only within the first group of a row, since the read ring runs
one group ahead of the output. We checked both in copies of the RTL: with the
enable of macro 4 held high, or with bit 6 of the word index held low, every
case still passes on the ports alone, and the internal checks fail all six
cases that should pass.

On frames at full rate without blanking are not a no-stall case. The
sensor program run that way took 315 input stalls, because the on blocks of a
band need a beat in every cycle of the next band. No reset is applied in
mid-traffic.
