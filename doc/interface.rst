Oropesa-ISP interface specification
===================================

Registers
---------

The register port addresses 32-bit registers by byte address; ``cfg_addr[1:0]``
is ignored. An address not listed reads 0 and ignores writes.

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
0x1C   FRAME_COUNT   RO     0           frames started since reset, wrapping
0x20   ID            RO     0x4F490100  block identifier
====== ============= ====== =========== ==================================================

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
``cfg_ack``     out    high from the end of the access until ``cfg_req`` falls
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
request that the port sent before it saw the reset is sent again once the
register file is back, and earlier acknowledge edges are ignored. The
requester therefore sees exactly one ``cfg_ack``, and the register file makes
the access exactly once after its reset. If the first access was made before
the reset, it is repeated, which is safe because the reset has already
undone it. A request raised while ``clk`` is in reset waits and is served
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
* Pairs after the ``H``-th line set ``FRAME_ERR`` but leave the frame without
  a frame error, because its last beat has already been passed on. Such an
  off frame can still become the reference. ``px_error`` is high only on the
  last beat of a frame that was cut short by a ``pix_sof``.
* Pairs that complete an over-long last line, up to its ``pix_eol``, set only
  ``LINE_ERR``.

The frame settings (width, height, bases and coefficients) are copied from
the registers when the frame's first pair is taken at the input. They appear
on ``fd_*`` in the cycle in which the frame's ``px_sof`` beat is taken
downstream and stay until the next frame's ``px_sof`` beat is taken.
