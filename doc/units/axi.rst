AXI manager and differencing
============================

The AXI manager (``axi_mgr``) carries every memory access of the block: the
raw and luma writes of off frames, the reference-row reads of the search and
the block fetches of the differencing unit. It also keeps the reference state.
The differencing unit (``ir_diff``) turns each winning vector into a block
fetch, holds up to eight fetched blocks in its two SRAMs and subtracts them
from the on blocks to give IR.

Write path
----------

Write beats enter a 16-beat FIFO. A burst closes on the beat that carries
``wr_last`` or ``wr_eof``, on its 16th beat, or on the last beat before a
4 KB boundary. Its address and length then go into a two-entry address queue
that feeds the AW register, and its beats may leave the FIFO through the W
register. We wait for the whole burst because AWLEN must be known before AW
is sent, and a subordinate may hold WREADY low until it has seen AWVALID, so
the W beats of a burst are never sent ahead of its address becoming known.
W never waits for AWREADY. Every beat has WSTRB all ones, AWSIZE 3 and ID 0.

BREADY is high in every cycle after reset, so responses never back up. The
response is registered before it is counted.

Read path
---------

The two clients are served one request at a time, round robin. A request of
up to 255 beats is cut into bursts of at most 16 beats that end at every 4 KB
boundary, with ARID 2 for ``ref_rows`` and ARID 3 for ``ir_diff``. For each
burst in flight a one-bit flag records whether it ends its request, and the
flag at the head of the client's list sets ``rs_last`` on the burst's RLAST
beat. Read beats of the same ID return in order, and those of the two IDs may
be interleaved beat by beat.

Returning beats go straight from the R channel into a four-entry queue that
both clients share, and the head of the queue is offered to the client that
its RID names. RREADY is a register, raised only while the queue has room for
a beat accepted in the current cycle and one more, so the queue never
overflows and a steady stream keeps RREADY high. A client that stalls holds
back the beats behind its own, which is harmless because neither client waits
for the other. ``rs_error`` is set on a beat whose RRESP was not OKAY.

================================ ======= ================================
limit                            value   effect when reached
================================ ======= ================================
write burst length               16      burst closes
write beats buffered             16      ``wr_ready`` low
write bursts without response    16      ``wr_ready`` low
read bursts in flight per client 64      no further AR for that client
read beats queued                4       ``axi_rready`` low
================================ ======= ================================

``st_axi_error`` pulses for one cycle on every B or R response that is not
OKAY. Since the block issues no exclusive accesses, EXOKAY never occurs and
is counted as an error if it does.

Reference state
---------------

An ``off_frame_start`` pulse clears ``ref_valid`` and raises ``ref_busy``.
The frame completes when its ``wr_eof`` beat has been taken and every write
burst of the frame, the last one included, has its response. ``ref_valid`` is then set unless the eof
beat carried ``wr_ref_error`` or a write response of the frame was not OKAY.
``ref_raw_base`` and ``ref_luma_base`` take ``wr_ref_raw_base`` and
``wr_ref_luma_base`` when the eof beat is taken, so they change only while
``ref_busy`` is high.

We hold the first beat of an off frame (``wr_sof``) not only while
``fetch_open`` is high but also until the previous off frame has completed.
Every write response that arrives after an off frame's first write then
belongs to that frame, and a single error flag per frame is enough. The wait
is one write round trip at most, once a frame. When an off frame completes
after a later one has already started, ``ref_valid`` stays low, because the
later frame may be overwriting it, and ``ref_busy`` stays high until the
later frame completes as well.

Differencing
------------

A vector is taken when a slot is free and the fetch of the previous vector
has been issued. On the frame's first vector the unit copies ``mv_width``,
``mv_height`` and ``ref_raw_base``. The fetch origin is then computed over
four register stages: the rounded and clamped origin ``(X, Y)``, the product
``(Y / 4) * (W / 32)``, the byte offset ``256 * (Y / 4) * (W / 32) + 2X``,
and the address of the first row. The unit then requests 8 beats for each of
the block's 8 raw rows (4 in a short band), stepping the address by ``2W``
bytes. A block without a reference fetches nothing and its slot counts as
filled at once.

Returned beats are written in request order into the slot's 64 words. Pixels
0 and 1 of a beat go to ``u_sram[0]`` and pixels 2 and 3 to ``u_sram[1]``, 24
bits of each 32-bit word, at word address ``{slot, row, beat}``. Since every
fetch has a slot reserved, ``rs_ready`` is always high. A beat with
``rs_error`` is written like any other, and the error shows only in
``STATUS.AXI_ERR``.

The read side goes through the filled slots in block order, one pixel pair a
cycle, alternating between the two SRAMs, and pushes each pair into a
four-entry off queue. The SRAM data is captured by flops straight from the
macro outputs, and a read is issued only if the queue has room for it and for
the two reads in flight. A slot is freed with its last read. Each on-block
beat is taken together with the head of the off queue, and
``max(0, on - off)`` of both pixels goes into the IR skid buffer with
``ob_sof`` and ``ob_last`` as ``ir_sof`` and ``ir_eob``. For a block without
a reference the off pairs are zero.

``fetch_open`` rises with the first vector that needs a fetch and falls when
the last block of that frame has landed, unless a fetch of a later block has
started by then. It therefore stays high across gaps between the vectors of
one frame.

The write and read-capture registers and the off queue are on a gated clock,
enabled while a slot is in use or a read is in flight. The test enable is
``scan_en``.

Decisions
---------

These points are not settled by the unit contracts and were decided here.

* The fetch address uses the on frame's width and height from the vector
  stream. When the reference was stored with another geometry, the fetched
  block follows the on frame's layout.
* The first off-frame write also waits for the previous off frame to complete,
  as described above.
* A frame that completes after a later off frame has started never becomes
  the reference.

Unit test
---------

``tests/unit/axi/run.sh`` builds the testbench with both units, a memory with
random ready, random latency and beat-level read interleaving, and a protocol
checker. The checker requires a stable payload while VALID waits for READY,
WLAST on exactly the beat that AWLEN gives, no burst across 4 KB, the fixed
size, burst type, ID and strobes, and no VALID or READY in reset, checked
just after each clock edge. The testbench holds the streams between the
units to the same rule in reset: the differencing unit's fetch requests,
its ready for returned beats and on-block pairs, and the IR output, and
the manager's returned beats to both clients. The testbench runs the following phases with a
128 x 20 frame, whose row of 256 bytes makes bursts and fetches cross 4 KB
boundaries, and a last band of 4 lines.

===== ==================================================================
phase checks
===== ==================================================================
1     clean off frame: every written word in memory, reference valid with
      the frame's bases, ``ref_busy`` and ``ref_valid`` through the frame
2     on frame with a reference, vectors at the clamp limits, beside 24
      random client-0 requests of 1 to 255 beats. The next off frame, to the
      same raw base, is offered while ``fetch_open`` is high, and every IR
      beat is compared with the value computed from the stored frame
3     off frame with one bad write response (one error pulse, reference
      invalid), an off frame with ``wr_ref_error``, and a clean frame at new
      bases with a memory that holds WREADY until it has seen the address
3b    two off frames at 300 to 500 cycles of write latency, the second
      started before the first has its responses: its first write waits
      for every earlier response, the reference stays invalid until the
      second completes, and then takes the second frame's bases
4     on frame without a reference: IR equals the on pixels, no read with
      ARID 3
5     client-0 request across 4 KB into a region that answers SLVERR:
      ``rs_error`` on exactly those beats, one error pulse each
6     three on frames back to back at 880 to 920 cycles of read latency,
      full rate
7     reset with reads outstanding, then a request right after the reset
===== ==================================================================

Results of ``run.sh`` in the simulator with seed 1 and other seeds, of the
earlier Verilator build, and of broken copies. The three broken copies of
the manager in the last rows were run before the testbench checked the
streams between the units in reset:

=========================================== ===========================
run                                         result
=========================================== ===========================
seed 1                                      19,125 checks pass
seeds 2 to 5                                16,793 to 19,887 checks pass
Verilator build, seed 1 (earlier bench)     21,027 checks pass
``+corrupt_reference`` (expected IR of row  fails as expected, 148
3 in every third block from a wrong pixel)  mismatches
differencing unit whose ``rs_ready`` is     fails, "in reset ... rs1_ready
high in reset (``run.sh`` makes the copy)   1"
write path without the 4 KB close           fails, "crosses 4 KB"
first write not held for the previous       fails, "taken before every
frame's responses                           earlier write response"
reference set by a frame that completes     fails, "reference invalid
after a later one started                   while busy"
=========================================== ===========================

With seed 1 the first write of the off frame in phase 2 was held for 3,475
cycles while ``fetch_open`` was high, and that of phase 3b for 486 cycles
until the previous frame completed. In phase 2 the read load was 0.60 beats
a cycle over 4,627 cycles, with 2,155 beats for client 0 and 640 for the
fetches, and 0.53 to 0.64 over seeds 1 to 5. In phase 6 the fetches alone
gave 0.33 beats a cycle, and after the first frame a block left every 135.5
to 136.0 cycles. Eight slots then cover the 900-cycle latency within the 208
cycles a block that the band rate allows, but not at the full pixel rate of
107 cycles a block (for this frame's mix of full and short blocks).

Synthesis of each unit alone at the slow corner, with the clock only and
without port delays, gave the following estimates.

========== ====== ========== ===================================
unit       cells  registers  estimated slack at 9.708 ns
========== ====== ========== ===================================
axi_mgr    8,310  1,858      0.25 ns, area-driven build
ir_diff    2,680  536        0.18 ns, area-driven build
========== ====== ========== ===================================

The 16-beat write FIFO (1,040 register bits and their enables) is most of the
AXI manager. It is what full-length bursts cost when AWLEN must precede the
data.
