Oropesa-ISP interface specification
===================================

Oropesa-ISP has six interfaces and three clocks. Every input is registered
directly inside the block, every output comes from a register, and every
``ready`` is a registered output of a two-entry skid buffer. A stream
transfers a beat in each cycle in which its ``valid`` and ``ready`` are both
high, and a sender holds the beat until it is taken.

Ports
-----

================================ ====== ======= ===== ===========================================
port                             dir    width   clock function
================================ ====== ======= ===== ===========================================
``clk``, ``rst_n``               in     1, 1          main clock and its reset (also ARESETn)
``cfg_clk``, ``cfg_rst_n``       in     1, 1          register-port clock and its reset
``ft_clk``, ``ft_rst_n``         in     1, 1          feedthrough clock and its reset
``pix_data``                     in     24      clk   two pixels, even column in bits 11:0
``pix_valid``, ``pix_ready``     in/out 1, 1    clk   pixel handshake
``pix_sof``, ``pix_eol``         in     1, 1    clk   first pair of a frame, last pair of a line
``pix_emitter_on``               in     1       clk   frame type, sampled with ``pix_sof``
``cfg_*``                        both   75      cfg   register port (below)
``rgb_data``                     out    60      clk   two pixels of ``{R, G, B}``, 10 bits each
``rgb_valid``, ``rgb_ready``     out/in 1, 1    clk   RGB handshake
``rgb_sof``, ``rgb_eol``         out    1, 1    clk   first pair of a frame, last pair of a line
``ir_data``                      out    24      clk   two IR pixels, even column in bits 11:0
``ir_valid``, ``ir_ready``       out/in 1, 1    clk   IR handshake
``ir_sof``, ``ir_eob``           out    1, 1    clk   first pair of a frame, last pair of a block
``axi_aw*``, ``axi_w*``          out    51, 75  clk   AXI4 write address and data (``*ready`` in)
``axi_b*``                       in     8       clk   AXI4 write response (``axi_bready`` out)
``axi_ar*``                      out    51      clk   AXI4 read address (``axi_arready`` in)
``axi_r*``                       in     73      clk   AXI4 read data (``axi_rready`` out)
``ft_in_data``, ``ft_in_ctrl``   in     128, 30 ft    feedthrough input, north edge
``ft_in_valid``, ``ft_in_ready`` in/out 1, 1    ft    feedthrough input handshake
``ft_out_*``                     out    160     ft    the same at the south edge (``ft_out_ready`` in)
``scan_en``, ``test_mode``       in     1, 1          scan shift enable, reset-synchronizer bypass
``scan_in``, ``scan_out``        in/out 8, 8          eight scan chains
================================ ====== ======= ===== ===========================================

The AXI4 port has 4-bit IDs, 32-bit addresses and 64-bit data, and no cache,
protection, lock or QoS signals. It issues INCR bursts of 8-byte beats, at
most 16 long, never across a 4 KB boundary, with all write strobes set.
Writes use ID 0, reference-row reads ID 2 and block fetches ID 3. Read data
of the two read IDs may come back interleaved. A response other than OKAY
sets ``STATUS.AXI_ERR``; a write error keeps the off frame from becoming the
reference, and read data with an error is used as it came.

Registers
---------

The register port addresses 32-bit registers by byte address; ``cfg_addr[1:0]``
is ignored. An address not listed reads 0 and ignores writes. Bits that the
table does not list read 0 and ignore writes.

====== ============= ====== =========== ==================================================
addr   name          access reset       content
====== ============= ====== =========== ==================================================
0x00   CTRL          RW     0           bit 0 ENABLE: frames start only while it is 1
0x04   STATUS        W1C/RO 0           bit 0 LINE_ERR, bit 1 FRAME_ERR, bit 2 NO_REF,
                                        bit 3 AXI_ERR (sticky, write 1 to clear);
                                        bit 8 REF_VALID (read only)
0x08   WIDTH         RW     1600        bits 10:0, rounded down to a multiple of 32 and
                                        clipped to 64..1600 when written
0x0C   HEIGHT        RW     1300        bits 10:0, rounded down to a multiple of 4 and
                                        clipped to 8..2044 when written
0x10   RAW_BASE      RW     0           byte address of the raw frame; bits 2:0 read 0
0x14   LUMA_BASE     RW     0           byte address of the binned luma; bits 2:0 read 0
0x18   COEF          RW     0           bits 7:0 kr, 15:8 kg, 23:16 kb, in 1/256
0x1C   FRAME_COUNT   RO     0           bits 31:0: frames started since reset, wrapping
0x20   ID            RO     0x4F4901xx  block identifier; bits 7:0 give the revision
====== ============= ====== =========== ==================================================

=========== ============ ===========================================================
ID          revision     a candidate replaces the centre when its SAD is below
=========== ============ ===========================================================
0x4F490100  base         the centre's SAD
0x4F490101  late change  the centre's SAD less one eighth of it, rounded down
=========== ============ ===========================================================

Writes to ``WIDTH`` and ``HEIGHT`` take bits 10:0 of the write data and
ignore the rest, so a write of 2,047 to ``WIDTH`` gives 1,600 and a write of
50 gives 64. A status event in the same cycle as a write of 1 to its bit
leaves the bit set. ``FRAME_COUNT`` counts the frames that the pixel input
starts, so a start of frame while ``CTRL.ENABLE`` is 0 is not counted.

Register port
-------------

The register port runs on ``cfg_clk`` and uses a four-phase handshake. The
requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable, the block raises ``cfg_ack`` once the access is made, the requester
lowers ``cfg_req``, and the block lowers ``cfg_ack``. A new request is taken
only after ``cfg_ack`` has fallen.

=============== ====== ========================================================
port            dir    function
=============== ====== ========================================================
``cfg_req``     in     request, held high until ``cfg_ack`` is seen
``cfg_we``      in     1 for a write, 0 for a read
``cfg_addr``    in     byte address, bits 1:0 ignored
``cfg_wdata``   in     write data
``cfg_ack``     out    high from the end of the access until the first
                       ``cfg_clk`` edge at which ``cfg_req`` is low
``cfg_rdata``   out    read data, valid while ``cfg_ack`` is high
=============== ====== ========================================================

The request is held in ``cfg_clk`` registers and announced to the register
file by a toggle, which crosses into ``clk`` through a two-stage synchronizer.
The register file makes the access from the held address and data, keeps the
read data stable in a ``clk`` register and returns an acknowledge toggle. On
a write, ``cfg_rdata`` returns the value the register had before the write.
A request takes six to eight ``cfg_clk`` cycles from ``cfg_req`` to
``cfg_ack`` (240 to 320 ns in the unit bench at 25 MHz), most of them in the
synchronizer and delay stages of the two toggles.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a reset synchronizer. While a domain is in reset none of its ports
accepts a transfer: ``pix_ready`` and the AXI handshakes are low during
``rst_n``, ``ft_in_ready`` and ``ft_out_valid`` are low during
``ft_rst_n``, and ``cfg_ack`` is low during ``cfg_rst_n``.

The two sides of the register port tell each other their reset state. The
register file holds ``core_in_reset`` high from its reset until at least 16
``clk`` cycles after the release and until it has seen the port report the
reset back. The port reports it on ``cfg_in_reset``, which is also high
during the port's own reset. While either report is high the register file
makes no access, and the port starts no request. The 16-cycle hold makes
every register-file reset visible to the port even when the port's report is
still high from an earlier one. It needs ``cfg_clk`` to run at 13 MHz or
faster with ``clk`` at 103 MHz.

Main clock reset
~~~~~~~~~~~~~~~~

A reset of ``rst_n`` alone resets the register file and the image path. A
request that is unacknowledged when the port sees the reset is sent again
once the register file is back, and earlier acknowledge edges are ignored.
The requester therefore sees exactly one ``cfg_ack`` for it, and the register
file makes the access once after its reset. If the first access was made
before the reset, it is repeated, which is safe because the reset has already
undone it. An acknowledge can still arrive up to two ``cfg_clk`` cycles after
``rst_n`` is asserted. Its access was made before the reset, which undoes it. A request raised while ``clk`` is in reset waits and is served
after the release. These are the cases that a plain edge detector gets
wrong.

* The register file reloads its edge detector at the release and would miss
  a toggle that arrived during its reset, so the request would never be
  acknowledged. The port resends it.
* A request sent in the two ``cfg_clk`` cycles before the port sees the
  reset can be lost in the same way. The port resends every request that is
  unacknowledged when it sees the reset.
* With both toggles at 1, the reset clears the acknowledge toggle, which the
  port would take for an acknowledge of a request that was never served. The
  port delays the synchronized acknowledge two cycles behind the synchronized
  reset state, so it sees the reset first and ignores the edge.

Register port reset
~~~~~~~~~~~~~~~~~~~

A reset of ``cfg_rst_n`` alone resets the port and nothing on ``clk``. The
register values and the image path are unaffected. The held write flag,
address and data have no reset, so an access that the register file is making
at that moment never reads a cleared address or data. The request toggle
falls to 0 in the reset, which would look like a new request. The register
file delays the synchronized toggle two cycles behind the synchronized port
reset state and ignores it while that state is high, so the fall makes no
access.

A request that is in progress when the port is reset is abandoned, and it
may or may not have been made. A requester that keeps ``cfg_req`` high
through the port reset has it served again as a new request after the
release, with one ``cfg_ack``. An access can then be made twice. This does
no harm because no register changes when read, and a second write gives the
same value, except that a second write of 1 to a ``STATUS`` bit also clears
an event that came between the two.

Feedthrough reset
~~~~~~~~~~~~~~~~~

``ft_rst_n`` resets the two feedthrough slices and nothing else. Beats held
in the slices are lost.

Feedthrough
-----------

The feedthrough carries 128 data bits and 30 control bits from the north
pins to the south pins on ``ft_clk``, with no path to another clock. It has
two register slices, one behind the north pins and one behind the south
pins. Each is a two-entry skid buffer whose ``valid``, data and ``ready``
outputs come straight from registers. A beat taken on ``ft_in_*`` leaves on
``ft_out_*`` two cycles later at the earliest, one beat a cycle is carried
while ``ft_out_ready`` is high, and four beats fit in the slices while the
output is stalled.

Pixel input
-----------

Pairs enter a two-entry input buffer. ``pix_ready`` is a register and is
high whenever the buffer has room, so the block takes one pair in every
cycle in which ``pix_valid`` is high and the stream behind it keeps up. The
repair stage then passes on complete frames of ``W/2`` pairs a line and
``H`` lines, following the input format rules of the specification. These
points are settled as follows.

* A frame starts when a ``pix_sof`` pair is taken while ``CTRL.ENABLE`` is 1.
  ``ENABLE`` is sampled only there, so clearing it lets the current frame
  finish.
* ``pix_ready`` is low from the cycle after the padding of a short line or a
  short frame starts until the cycle after its last zero pair has been
  passed on.
* A line whose ``W/2``-th pair comes without ``pix_eol`` sets ``LINE_ERR``
  at that pair.
* A ``pix_sof`` in the middle of a line pads that line as well and sets
  ``LINE_ERR`` as well as ``FRAME_ERR``.
* The first pair after the ``H``-th line sets ``FRAME_ERR``, and the later
  pairs before the next ``pix_sof`` do not set it again. They leave the frame
  without a frame error, because its last beat has already been passed on. Such an
  off frame can still become the reference. ``px_error`` is high only on the
  last beat of a frame that was cut short by a ``pix_sof``.
* Pairs that complete an over-long last line, up to its ``pix_eol``, set only
  ``LINE_ERR``.

The frame settings (width, height, bases and coefficients) are copied from
the registers when the frame's first pair is taken at the input. They are on
``fd_*`` while the frame's ``px_sof`` beat waits downstream, and stay until
the next frame starts at the input.

Where requests meet
-------------------

================================================ ==============================================
case                                             outcome
================================================ ==============================================
register write in the cycle a frame starts       the frame takes the value before the write;
                                                 the next frame takes the new one
register write during a frame                    no effect on that frame, whose settings were
                                                 copied at its start
status event and write of 1 to its bit together  the bit stays set
two register requests                            served one at a time, in order; a new request
                                                 is taken only after ``cfg_ack`` has fallen
off-frame writes and a following on frame's      every read of the on frame is issued after the
reads of the same buffers                        last write response of the off frame
an on frame's fetches and the next off frame's   the off frame's first write waits until every
writes                                           fetch of the earlier on frames has returned
reads of the two read IDs                        the order between them is free; each ID keeps
                                                 its own order
strip-buffer SRAM port (writes of the arriving   internal; the order is free and never visible at
line, window, write-back and block reads)        the ports, and no access is lost
``rst_n`` during a register request              see Main clock reset: exactly one ``cfg_ack``
``cfg_rst_n`` during a register request          see Register port reset: abandoned, may have
                                                 been made
``rst_n`` during AXI bursts                      bursts are abandoned; the fabric port is reset
                                                 with ``rst_n``, as AXI4 requires
================================================ ==============================================
