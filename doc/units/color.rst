Color path
==========

The color path turns the window-column beats of an off frame into RGB beats,
two pixels a cycle. It keeps the last three beats it has taken, which are the
six columns around the two centres of the previous beat, and forms both 5x5
windows from them when the next beat arrives. The windows then pass through
four register stages, and the last one feeds a two-entry skid buffer whose
registers drive the ``rgb_*`` outputs.

Pipeline
--------

===================== ==========================================================
stage                 work
===================== ==========================================================
window                three held beats, centre column phase, row phase, edge
                      flags, first-of-frame and last-of-line marks
estimate              horizontal mirroring, position colors, pair sums, both
                      gradients and the row, column and diagonal means of each
                      plane, registered as one or two candidates a plane
correct               gradient compare and choice of the R, G and B estimates,
                      and the three coefficient products of the IR estimate
output skid           subtract, clamp and 10-bit cut, into the skid buffer
===================== ==========================================================

The pipeline advances as one piece whenever the skid buffer can take a beat,
and ``cw_ready`` is the skid buffer's registered ready, so back-pressure on
``rgb_ready`` reaches the input without losing a beat. The RGB beat for beat
``n`` of a line leaves four cycles after beat ``n + 1`` is taken. The
window, estimate and correct registers sit behind one clock gate, which runs
only in cycles that advance with a beat taken, a line end pending or a stage
full. The skid buffer stays on the free-running clock.

The IR estimate never needs the gradient compare, because IR positions lie on
odd rows and odd columns, and an IR plane with both row and column positions
has an IR centre. The coefficient products can therefore start at the input
of the correct stage, beside the compare.

Line ends
---------

A window needs the beat after its centres, so the first beat of a line only
fills the held beats, and the window of the last beat is formed from the held
beats alone after ``cw_eol``. We form that last window in the cycle in which
the next line's first beat is taken, or in the next free cycle at the end of
a frame, so a line of ``W/2`` input beats gives ``W/2`` output beats and the
path keeps one beat a cycle across line ends. ``cw_eof`` is not needed.

Horizontal mirroring replaces columns -2 and -1 by columns 2 and 1 on the
first window of a line, and columns ``W`` and ``W + 1`` by ``W - 2`` and
``W - 3`` on the last. Each position takes the color of the pixel that it
reads. Column ``W`` reads a column of phase 2 where the pattern would have
phase 0, so R and B trade places there, and the same happens to row ``H``,
which the vertically mirrored rows of the bottom two output lines read.

The coefficients of ``cw_coef`` are copied on the ``cw_sof`` beat and take
over when that frame's first window enters the estimate stage, behind the
previous frame's last line.

Height of the frame
-------------------

The unit contract gives the color path no way of knowing that a row is one of
the last two of its frame until the frame's last beat, yet the colors of row
``H`` are needed from the first beat of row ``H - 2``. We added the input
``cw_height[10:0]``, the frame's height, valid on every beat like
``cw_coef``. The row count restarts at ``cw_sof`` and is compared with it at
each line's first beat.

========== ===== ======== ==================================================
port       width dir      function
========== ===== ======== ==================================================
cw_height  11    in       height ``H`` of the frame that the beat belongs to
========== ===== ======== ==================================================

Note that rule 5 of the interpolation is reached along the whole right edge,
not only near the corners. A G centre at ``x = W - 1`` on an even row sees
only one of R and B among its row positions, because both neighbours read
column ``W - 2``, and its column and diagonals hold no R or B, so that plane
takes the centre value. The reference model gives the same result.

Unit test
---------

The testbench feeds window-column beats built from the reference model's
mirroring, with random input gaps and random ``rgb_ready`` stalls, and
compares every RGB beat, including ``rgb_sof`` and ``rgb_eol``, with the
model's demosaic. Frames run back to back with changing coefficients. The
full-rate case also requires one input beat taken in every cycle. The
mid_reset case resets the unit with beats in flight, requires ``cw_ready``
and ``rgb_valid`` low during the reset, and then runs the whole stream again
from its start. The last case corrupts one expected beat and passes only if
the bench reports it.

================= ================================== ========== ========== ==========
case              frames                             gap, stall RTL        netlist
================= ================================== ========== ========== ==========
small             eight frames of 64 to 128 wide     30%, 30%   pass       pass
small_heavy_stall three frames of 64 wide            10%, 80%   pass       pass
wide              three frames of 1600 wide          20%, 40%   pass       pass
full_rate         two 64 and two 1600 wide           0, 0       pass       pass
mid_reset         two 64 wide, reset at beat 300     20%, 30%   pass       pass
four_state        three frames of 64 and 96 wide     20%, 30%   pass       not run
corrupted         two 64 wide, one wrong beat        20%, 20%   rejected   rejected
================= ================================== ========== ========== ==========

The full-rate case took its 13,312 input beats in 13,312 cycles. A four-state
run of three small frames, with gaps and stalls, checks that no unknown value
reaches a taken beat or a handshake, since the datapath registers have no
reset.

Each case except the four-state run also runs on the netlist that Yosys
writes back from the color path, read with ``read_slang`` and cleaned up by
the steps of the sign-off mutation check, since that check simulates this
reading of the RTL and not the RTL itself. Yosys turns a write through a
part-select with a variable index into a select that can reach outside its
vector, and Verilator reads such a select as zero where the standard gives
the bits that lie inside. We therefore keep Verilator's SELRANGE warning fatal
in its lint of the netlist, which runs before the simulator takes the cases. The color path has no variable-index write. A copy with
one, writing the two RGB pixels of a beat at an index that swaps with
``correct_sof``, stopped the netlist build at SELRANGE, and with the warning
waived it failed every netlist case while all RTL cases passed.
