Integration notes
=================

Oropesa-ISP is delivered as one hardened block, ``oropesa_isp``, signed off
flat. This page lists what the chip top must provide and what it can rely on.
Ports, registers and the behaviour at each port are in the interface
specification; the floorplan is in the plan.

Clocks
------

=========== ========== =================================================
clock       frequency  notes
=========== ========== =================================================
``clk``     103 MHz    image processing, AXI, SRAMs and register file
``ft_clk``  133 MHz    feedthrough slices only
``cfg_clk`` 25 MHz     register port only
=========== ========== =================================================

The three clocks are asynchronous to each other. In scan shift all three run
at 25 MHz. Port budgets count from the mean clock arrival at the block's port
registers, so the top balances its own registers at these ports to that
arrival.

Resets
------

Each clock has its own active-low reset (``rst_n``, ``cfg_rst_n``,
``ft_rst_n``), asserted asynchronously and released through a synchronizer in
the block. ``test_mode`` bypasses the synchronizers, so the tester drives the
resets directly. ``rst_n`` is also the AXI interface's ARESETn. The
interconnect port that the block's AXI manager connects to must be reset
together with it, as AXI4 requires, because a reset in mid-burst abandons
bursts and outstanding reads.

AXI
---

The AXI manager issues INCR bursts of 8-byte beats, at most 16 beats long,
never crossing a 4 KB boundary, with full write strobes. Writes use ID 0, the
reference-row reads ID 2 and the block fetches ID 3. The fabric may return
read data of different IDs interleaved. Buffers for the raw frame and the
binned luma must be 8-byte aligned, and the raw frame takes ``2 * W * H``
bytes (4,160,000 at 1600 x 1300) and the luma ``W * H / 4`` bytes.

Feedthrough
-----------

The feature-map link of the neural accelerator enters at the north edge and
leaves at the south edge, with two register slices on ``ft_clk`` inside the
block (slice 1 behind the north pins, slice 2 behind the south pins). Its
latency is two cycles, and it has no path to another clock.

Power
-----

The block's supply pins are vertical TopMetal1 straps. The chip feeds them
from its TopMetal2 straps where they cross. The static IR-drop limit of 3% a
rail is shared between the levels, since their drops add, and the block's own
share is set in its sign-off configuration as feed points at the crossings
with the chip's straps.

Fill
----

The block's GDS has fill cells in its rows but no metal or Activ fill. Without
it the block is below the kit's minimum densities on every layer (Metal1 26%,
Metal2 to Metal5 6 to 20% against 35%, Activ 32% against 35%), so the block
is not ready for tape-out until fill is added, in the block or by the chip's
fill step over it.
