Closure with decap and fill
===========================

The layout of commit 0429be3 put decap cells into the free row sites before detailed routing. The rows then had
the kit's Activ and GatPoly densities, but the first sign-off subset on it failed the electrical check on five
byte-mask pins of ``u_ir_diff.u_sram[1]``, 7 ps over their 0.38 ns slew limit. These runs took the base layout from
there to the whole sign-off run with the density rules on. Each layout run from the floorplan to the filled GDS
took about 10 minutes at eight threads, and each ``--only electrical,slack`` run about 4 minutes.

.. image:: closure.png

Tie cells
---------

Tie cells serving six loads in place of eight (commit bfd0f6f) made it worse: 15 byte-mask pins at 0.663 ns of
slew at the fast corner. The grouping took the loads of one tie net in serpentine order over the first global
placement, and a group could hold SRAM pins and a flop of ``u_ft_pipe`` that still sat near them. The flop then
moved in the later placement and pulled the tie cell with it:

.. code-block:: text

   axi_awsize[0]_group144 drv=_1493__group144 (1211.0, 1292.8) wl=2908.4 loads=11
     u_ir_diff.u_sram[1].u_macro/A_BM[31] u_ft_pipe.u_south_slice.skid_data[19]$_DFFE_PP_/RESET_B ...

``flow/ties.tcl`` now groups a macro's pins apart from the cells' pins, so a macro group's tie cell stays beside
its fixed pins. The longest byte-mask tie net fell from 2,908 um to 168 um, and the slew misses went.

Reset bypass in the shift mode
------------------------------

The same run showed a recovery miss in the shift mode at the slow corner that the earlier layouts had passed by
chance:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -0.92136 ns (at least 0), rst_n to u_strip_buf.sram_write[1]$_DFF_PN0_/RESET_B;
        101 of 1360 endpoints miss, by 21.41 ns in all

With ``test_mode`` at 1 each reset bypasses its synchronizer and reaches the clear pins from the port, under the
same 9.708 ns bound as the functional release. The flow's constraints held ``test_mode`` at 0, so repair never saw
that route: the path ran 4.3 ns through 30 slew buffers to the bypass mux and 6 ns more to the flops. The flow now
reads ``constraints/flow.sdc``, the functional constraints with ``test_mode`` left free, so repair sees both routes
of each reset. ``scan_en`` stays at 0 in the flow, because shift paths at the main clock's period would take hold
buffers that the 25 MHz shift does not need. Sign-off still times each mode with its own constraints.

Slew and capacitance margins
----------------------------

Two electrical misses came from repair working on estimated wires: an input buffer at 304.8 fF against its 300 fF
limit after extraction, and a ``nor4_1`` in ``u_motion_search`` driving 577 um to a clock gate's enable at 2.85 ns of
slew against 2.507. Repair now keeps 10% of each capacitance limit and 20% of each slew limit in hand
(``CAP_MARGIN`` and ``SLEW_MARGIN``).

Hold repair after routing, tried and left out
---------------------------------------------

The hold margin at the SRAM data inputs shrinks between the last repair, after global routing, and sign-off (the
record *Hold margin at the SRAM inputs*). We tried a stage that repairs hold again on the routed database with
extracted parasitics, holding every base cell in place and routing only the split nets. With a margin of 0.08 ns
it found one endpoint 1 ps short, inserted 1,016 buffers and resized ten locked cells, and the legalization then
failed with overlaps. At 0.05 ns it found no violation but padded 153 endpoints with 127 buffers, and failed the
same way. The repair pads endpoints that it judges narrow whatever the margin, so the stage was taken out. Sign-off
hold is +0.078 ns without it.

Sign-off subsets
----------------

=================================== ============= ============ ============ ===========================================
layout                              setup (ns)    hold (ns)    electrical   first failure
=================================== ============= ============ ============ ===========================================
tie cells of six, commit bfd0f6f    +1.105        +0.057       fail         15 byte-mask pins, 0.663 ns slew (0.38)
macro tie groups                    -0.921        +0.0002      fail         shift recovery from ``rst_n``; 304.8 fF
reset bypass timed, cap margin      +0.571        +0.073       fail         2.85 ns slew at a clock-gate enable
slew margin, commit dad60db         +1.155        +0.078       pass         none
=================================== ============= ============ ============ ===========================================

Setup is the worst of both modes at the slow corner, and hold the worst at the fast corner, from
``signoff run signoff/oropesa_isp.toml --only electrical,slack``.

Fill
----

``flow/fill.py`` fills Metal1 to Metal5 and TopMetal1 in the block's top cell of the streamed GDS. Kept off the
macros, Metal5 fill leaves the window from (1200, 1365.94) to (2000, 2165.94) um, over the north macro row, at 23.6%
on the final layout (rule MFil.h, at least 25%; 23.0% on the first layout with the macro tie groups). Metal5 fill over the
SRAMs, whose layout ends at Metal4, at the full grid took the layer to 63.2% over the die on the layout before the
slew margin, above its 60% limit. A sparse grid of 3 um squares at 5.42 um over the macros gives 46.6% on the final
layout, with windows from 35.5% to 62.9%:

.. code-block:: text

   layer        shapes          global   lowest window  highest window
   Activ             0   38.0 ->  38.0   36.8 ->  36.8   40.5 ->  40.5
   GatPoly           0   26.7 ->  26.7   22.9 ->  22.9   31.7 ->  31.7
   Metal1         7953   40.2 ->  41.1   39.1 ->  40.0   42.2 ->  42.8
   Metal2       194076   16.5 ->  41.2    8.3 ->  28.8   20.9 ->  57.6
   Metal3       163851   19.1 ->  43.2   10.2 ->  31.4   25.1 ->  57.2
   Metal4       181044   20.6 ->  47.4    9.4 ->  33.1   26.8 ->  60.9
   Metal5       245772    6.8 ->  46.6    3.4 ->  35.5   11.8 ->  62.9
   TopMetal1     19025    5.8 ->  33.4    5.4 ->  29.4    6.0 ->  43.2
   TopMetal2         0    0.0 ->   0.0    0.0 ->   0.0    0.0 ->   0.0

These are ``flow/fill.py``'s own figures over the kit's 800 um windows. The kit's deck judges them in the whole
sign-off run below.

Whole sign-off run
------------------

The whole run on the layout of commit dad60db (``make signoff-base``, with ``--record``) passed 28 checks and
failed one:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 3782 s
           fail rule/M3Fil.b: 2 of 'Min. Metal3:filler space = 0.42' at (1083.46, 715.05) in oropesa_isp, ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1507.68, 1082.97) ...
   figures: ... power_mw=67.281 period_ns=9.708 setup_slack_ns=1.1549 hold_slack_ns=0.077727 ...
   SIGNOFF FAIL oropesa_isp (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels,
   faults, record

The density deck passed every rule but TM2.c, with the global figures that ``flow/fill.py`` gives (Metal5 46.62%,
TopMetal1 33.43%, TopMetal2 0.00%). The two M3Fil.b markers are one pair of Metal3 fill pieces, corner to corner
0.40 um apart. Both are pieces of one 5 um grid cell that the end of a Metal3 wire cut in two, and the fill kept
every rectangle of the cut without checking the pieces against each other. ``flow/fill.py`` now drops both pieces
of any such pair (commit 2e33004). A space check of every fill layer of the new GDS in KLayout found no pair under
0.42 um (3 um on TopMetal1), where the old GDS had the two. TopMetal2 stays empty, since it belongs to the chip,
and TM2.c is listed in ``signoff/pending``. The DRC check run alone on the new GDS, with the same main, extra and
density rules (``signoff run signoff/oropesa_isp.toml --only drc``, 66 minutes), left only the listed rule:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3976 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1507.68, 1082.97) in
           oropesa_isp [open: TopMetal2 global density 0.00% against the kit's 25%: ...]

=================================== ===================== =====================
check                               whole run, dad60db    after the fill fix
=================================== ===================== =====================
drc, main and extra rules           2 markers (M3Fil.b)   0
drc, density rules                  TM2.c                 TM2.c (listed)
every other check                   28 passed             29 passed (release)
=================================== ===================== =====================

The release run on the new GDS (``make signoff-base`` with ``--release``, 31 minutes) leaves out the extra rules,
which the DRC run above covered, and compares the figures with ``runs/signoff.csv``:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1786 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL oropesa_isp (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the listed TM2.c fails it. The scan shift simulation, the four-state reset run
and the outline check passed again.

The scan shift simulation shifted every one of the eight chains with no mismatch and failed, as it must, on chains
one flop longer than they are. The four-state reset run left no handshake output unknown, and the outline check
gave 52.0% starting utilization.
