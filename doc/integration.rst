Integration notes
=================

Oropesa-ISP is delivered as one hardened block, ``oropesa_isp``, signed off
flat. This page lists what the chip top must provide and what it can rely on.
Ports, registers and the behaviour at each port are in the interface
specification; the floorplan is in the plan.

Every design carries the strip buffer's slot-release mend, by which an
on-frame band's line slots are released only when the band's last IR beat is
taken; before it, the IR output could take pixels of a later line while
``ir_ready`` held that beat. The base, the late change and the compact
derivative were laid out again with it, and the fast grade's layout is release
1.3's with the mend wired from one spare cell in metal alone. The README gives
the sign-off figures, ``runs/slot-release.rst`` and ``runs/fast-mend.rst``
the runs. The figures on this page are those of the mended layouts: the base
of commit e1cda1a, the late change of commit 32af168, the compact derivative
of commit 64acfc5 and the fast grade of commit fbca5c1. Where a figure names
release 1.0, 1.1 or 1.2, it is that release's, made on a layout that carries
the fault.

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
at 25 MHz. ``ft_clk`` may be idle, also from power-up, and ``cfg_clk`` may stop
between requests. The image path needs neither. Port budgets count from the mean clock arrival at the block's port
registers, so the top balances its own registers at these ports to that
arrival.

Revisions
---------

The block comes in two revisions with the same name, pins, outline, power grid
and clock tree: the base revision, and the late-change revision, in which the
motion search keeps the centre candidate unless another candidate's SAD is
lower by more than one eighth of the centre's (block specification,
Selection). The late change was made as an ECO on the base's routed database,
so its macros, pins, grid and clock tree are those of the base. The two differ
only in 91 cells and the routing of the nets that they touch: 84 beside the
best-candidate register (the 77 cells of the threshold and 7 buffers that keep
the centre SAD's fanout within the library's 8) and 7 beside the register
port, which set the revision field of ``ID``.

=========== ============ ================================================
``ID``      revision     the centre candidate is replaced by one whose SAD
=========== ============ ================================================
0x4F490100  base         is below the centre's
0x4F490101  late change  is below the centre's less one eighth of it
=========== ============ ================================================

The chip picks a revision by taking that revision's folder of views
(``build/views/base`` or ``build/views/eco``); both cannot be instantiated in
one chip, since they share the module name. The choice is made at the chip's
netlist freeze, and software reads which one it got from ``ID``. The port
timing and clock latencies below hold for both. The two revisions' timing
models agree at the ports to 26 ps, on the clock-to-output arcs of
``axi_awaddr[26]`` (Views).

Hold margins
------------

Every port has a ``-min`` delay of 0 ns against the mean clock arrival at the
block's port registers. The sign-off's fast corner (1.32 V, -40 C, minimum RC,
5% derate early and late, 0.05 ns hold uncertainty) leaves the hold slack
below on top of that. An input may therefore change up to this much before
the mean arrival, and an output changes at least this much after it, before
the top's own skew and hold time are counted.

=================== ====================== ======================= ===============================
interface           inputs (ns)            outputs (ns)            worst path
=================== ====================== ======================= ===============================
pixel input         +0.411                 +0.637                  ``pix_data[20]``, ``pix_ready``
RGB and IR          +0.196                 +0.311                  ``rgb_ready``, ``rgb_data[45]``
AXI4                +0.079                 +0.280                  ``axi_arready``, ``axi_arid[2]``
feedthrough         +0.209                 +0.330                  ``ft_in_valid``,
                                                                   ``ft_out_data[71]``
register port       +0.423                 +0.523                  ``cfg_wdata[9]``, ``cfg_rdata[11]``
scan                +0.064                 +0.215                  ``scan_in[2]``, ``scan_out[0]``
=================== ====================== ======================= ===============================

The resets have no hold check, and the register-port crossing none between
its clocks. Scan ports are timed in the functional mode too, with the pixel
budget on their chain's clock.

At the SRAM inputs, which the macro clocks reach ahead of their registers,
these are the worst pins of each kind over all nine macros at the same
corner:

=============== ======= ========== =================================================
pins            count   hold (ns)  worst pin
=============== ======= ========== =================================================
``A_DIN``       512     +0.084     ``u_strip_buf.u_sram[2]`` ``A_DIN[8]``
``A_ADDR``      88      +0.099     ``u_ir_diff.u_sram[0]`` ``A_ADDR[3]``
``B_ADDR``      18      +0.107     ``u_ir_diff.u_sram[1]`` ``B_ADDR[4]``
``A_REN``       9       +0.231     ``u_strip_buf.u_sram[4]``
``A_WEN``       9       +0.231     ``u_strip_buf.u_sram[1]``
``A_MEN``       9       +0.249     ``u_strip_buf.u_sram[1]``
``B_REN``       2       +0.631     ``u_ir_diff.u_sram[1]``
``B_MEN``       2       +0.643     ``u_ir_diff.u_sram[1]``
=============== ======= ========== =================================================

The bit masks, delay and BIST pins are tied and have no timing check.

The flow repairs hold with a margin of 0.1 ns, yet the SRAM data and address
pins end below it. The repair runs last after global routing, and the routed
wires carry less capacitance than its estimate, so the data arrives earlier.
The sign-off's own extraction, with via resistance and minimum RC, takes a few
picoseconds more. The run record *Hold margin at the SRAM inputs* gives the
path line by line for an earlier layout, and *Closure with decap and fill*
the hold repair after routing that was tried and left out. The figures in
this section are from ``make margins`` (``flow/hold_compare.tcl``) at commit
f5292c9 on the base revision's layout of commit e1cda1a, with the fast-corner
parasitics of its whole sign-off run; the worst of them, +0.064 ns at
``scan_in[2]``, equals the sign-off's own hold slack.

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

The block is delivered filled, because the chip's fill does not enter its
cell. ``flow/fill.py`` adds plain rectangles to the top cell of the streamed
GDS on the kit's filler datatype (22) of Metal1 to Metal5 and TopMetal1.
TopMetal2 belongs to the chip (block implementation specification, Floorplan
and layers), so the block draws nothing there, fill included. The kit's rule
TM2.c (global TopMetal2 density at least 25%) is a whole chip's rule: it reads
0.00% on the block alone and is met by the chip's own TopMetal2. The block is
therefore signed off as a block. Its sign-off runs the kit's main and extra
DRC rules with no waiver and leaves the density deck out, as the sign-off does
for a block by default. ``make density`` runs the sign-off's DRC check again
on each revision's filled GDS with the kit's density deck added (the
configurations ``oropesa_isp_density`` and ``oropesa_isp_eco_density``, and
``oropesa_isp_compact_density`` and ``oropesa_isp_fast_density`` for the
compact derivative and the fast grade), where
TM2.c is the one rule listed as open, and prints the deck's global figure for
each layer. Activ and GatPoly need no fill, since the decap cells in the rows
bring Activ to 38.0% (35% to 55%, every 800 um window between 36.8% and 40.6%)
and GatPoly to 26.7% (at least 15%).

On each layer the free area is cut by a grid fixed to the die origin, and every
piece that is a whole rectangle at least as wide as the kit's least fill width
is kept. Two finer grids then take what the first left beside the wires. The
Metal1 grid follows the standard-cell rows with its gaps on the rails. The
decap cells cover their rows with Metal1, so Metal1 fill lies only between the
rails of the plain fill cells and in the macro halos.

=========== ================ ================ ============== ===========
layer       largest piece    grid pitch       later grids    space to
                                                             drawn metal
=========== ================ ================ ============== ===========
Metal1      5.0 x 3.18 um    5.6 x 3.78 um    2.0 um wide    1.0 um
Metal2-4    5.0 x 5.0 um     5.6 um           2.0, 1.2 um    0.6 um
Metal5      5.0 x 5.0 um     5.42 um          2.0, 1.2 um    0.42 um
TopMetal1   10 x 10 um       13 um            6 um           3.0 um
=========== ================ ================ ============== ===========

Pieces of different grids keep the same space as those of one grid, 0.6 um
(0.42 um on Metal5 and 3 um on TopMetal1). The least width is 1 um (5 um on
TopMetal1). Fill is also kept off the following:

- every macro (each instance of an ``RM_IHPSG13_*`` cell) with a margin of
  2 um, on Metal1 to Metal4 and TopMetal1
- a band of 5 um along the die edge, on every layer
- a zone of 10 um round each signal pin, on the pin's layer (Metal2 on the
  north and south edges, Metal3 on the east and west edges)
- the TopMetal1 supply pins, by 5 um
- the kit's no-fill datatype (23) of each layer, which the block does not use

Metal5 is the one layer filled over the SRAMs, whose layout ends at Metal4.
There it takes a sparser grid of 3 um squares at 5.42 um, between the block's
own Metal5 supply straps. Without it, the window from (1200, 1365.94) to
(2000, 2165.94) um stays at 23.6% against the kit's 25% (MFil.h). That
window is 42% north-row macros, which carry only the supply straps, and the
logic band below them is crowded with Metal5 routing. The full grid over the
macros took Metal5 to 63.2% over the die, above its 60% limit.

The chip's router keeps only its own wire spacing from the block's outline,
0.21 um on Metal2 to Metal5 and 1.64 um on TopMetal1, while fill must stand
0.42 um and 3 um from other metal. The 5 um band covers both with room, and
the zones round the signal pins leave the chip free to reach each pin from any
side.

Figures
~~~~~~~

``make density``'s configurations ran the kit's density deck through the
sign-off's DRC check on each revision's filled GDS at commit f5292c9, on the
base's layout of commit e1cda1a and the late change's of commit 32af168. Both
pass every density rule but TM2.c, which stands open under the density
configurations alone, and the main DRC rules that run beside the deck leave no
marker. The deck's global figures after fill are below. It reports a window
only when it fails, so the figures before fill and those of the windows are
from ``flow/fill.py``'s own report, which takes the same 800 um windows at a
400 um step with the last row and column on the die's upper and right edges.
Its global figures agree with the deck's to 0.1%, and its window figures of
the two revisions differ by 0.1% at most.

=========== ============= ============ ============ =============== ====================
layer       global before base, after  late change, worst window    rule, global and
                                       after        after           window
=========== ============= ============ ============ =============== ====================
Activ       38.0%         37.97%       37.97%       36.8%, 40.6%    35 to 55%, 25 to 65%
GatPoly     26.7%         26.65%       26.65%       22.7%           at least 15%
Metal1      40.2%         41.12%       41.12%       39.9%, 43.0%    35 to 60%, 25 to 75%
Metal2      16.6%         41.30%       41.29%       29.3%, 59.8%    35 to 60%, 25 to 75%
Metal3      19.2%         42.99%       42.98%       30.9%, 58.6%    35 to 60%, 25 to 75%
Metal4      20.6%         46.99%       46.99%       33.3%, 62.0%    35 to 60%, 25 to 75%
Metal5      7.0%          46.23%       46.22%       33.5%, 61.6%    35 to 60%, 25 to 75%
TopMetal1   5.8%          33.43%       33.43%       29.4%, 43.2%    25 to 70%
TopMetal2   0.0%          0.00%        0.00%                        25 to 70%, the chip's
=========== ============= ============ ============ =============== ====================

A worst window is given as its lowest and highest figure, from the base's
report. The lowest Metal2 window, 29.3%, is the margin that the block has
least of. The fill of the base took 8 minutes in its build, beside the other
layouts, and 1.0 GB in its largest process.

Timing and coupling
~~~~~~~~~~~~~~~~~~~

The flow's timing and the static IR drop are computed without fill, on the
routed database, which the fill never enters. Fill is floating and carries no
current, so the IR figures hold. It does add capacitance to the wires beside
it. ``scripts/fill_coupling.py`` solves the field round a 0.2 um Metal2 wire in
the stack of the kit's typical interconnect description (Metal2 from 2.40 to
2.89 um above the substrate, oxide of permittivity 4.1), with a grounded 5 um
fill piece on each side, on a 0.02 um grid. Floating fill adds somewhat less
than grounded fill.

======================= ============== ============= =============== ===============
wire                    alone          fill at 0.42  fill at 0.6 um  fill at 1.0 um
                                       um, two sides two sides       two sides
======================= ============== ============= =============== ===============
no metal above or below 0.066 fF/um    +0.095        +0.066          +0.037
Metal1 and Metal3 full  0.142 fF/um    +0.038        +0.017          +0.003
======================= ============== ============= =============== ===============

Fill on one side adds about half of these. Metal3 and Metal4 sit in the same
stack and give nearly the same figures.

``make fill-timing`` measures the fill's effect on each revision. It adds
every fill rectangle of the final GDS (806,734 on the base and 806,412 on the
late change) to the final layout as grounded wires, extracts it with the
sign-off's rules and via resistances, and times both modes at both corners on
that extraction and on the same extraction without fill. The capacitance of
each corner is scaled as the sign-off's is (1.12 at the slow corner, 0.88 at
the fast one). The extraction without fill equals the sign-off's own SPEF of
the base's whole run (nets, resistances and capacitances), so the difference
is the fill's alone. Grounded fill gives an upper bound, and it shields part
of the coupling between signal nets.

======== ====== ====== ============= ============= ============= =============
corner   mode   check  base, no fill base, fill    late change,  late change,
                                                   no fill       fill
======== ====== ====== ============= ============= ============= =============
slow     func   setup  +1.225        +0.790        +1.225        +0.790
slow     func   hold   +0.219        +0.261        +0.219        +0.261
slow     shift  setup  +3.133        +2.797        +3.133        +2.797
slow     shift  hold   +0.219        +0.261        +0.219        +0.261
fast     func   setup  +3.029        +3.011        +3.029        +3.011
fast     func   hold   +0.064        +0.061        +0.064        +0.061
fast     shift  setup  +7.060        +6.955        +7.060        +6.955
fast     shift  hold   +0.064        +0.061        +0.064        +0.061
======== ====== ====== ============= ============= ============= =============

Slack in ns, worst over all three clocks, from ``make fill-timing`` on the
base's layout of commit e1cda1a and the late change's of commit 32af168
(``build/*/fill_timing/summary.txt``). Every check stays met with the fill.
The fill costs 0.435 ns of setup at the slow corner, on the strip buffer's
write stream (``u_strip_buf.u_write_stream.return_sram[2][2]`` to
``queue_data[1][32]``), which leaves +0.790 ns. Hold at the fast corner falls
by 3 ps, to +0.061 ns, and its worst path moves from ``scan_in[2]`` to a scan
input of the luma-block register (``u_motion_search.g_block[1].g_slot[5]``
``slot_data[37]`` to ``u_strip_buf.u_luma_blocks.lb_data[37]``). The margin
that the fill leaves is therefore +0.790 ns of setup and +0.061 ns of hold.

Views
-----

Each revision of the block reaches the chip as one folder of views, which
``make views`` builds under ``build/views/REVISION`` from the revision's final
database, netlist, DEF and GDS. A later revision is one more line in the make
fragment of the views. Every file is named after the block. The figures in
this section come from ``make views`` and ``make views-compare`` at commit
f5292c9, on the base's final layout of commit e1cda1a and the late change's of
commit 32af168:

=============================== ==================================================
file                            content
=============================== ==================================================
``oropesa_isp.gds``             layout with its metal fill
``oropesa_isp.def``             final DEF
``oropesa_isp.lef``             abstract for the chip's floorplan and router
``oropesa_isp.v``               signal netlist, for timing and simulation
``oropesa_isp_pg.v``            netlist with supply connections, for LVS
``oropesa_isp_slow.lib``        timing model at slow_1p08V_125C
``oropesa_isp_typ.lib``         timing model at typ_1p20V_25C
``oropesa_isp_fast.lib``        timing model at fast_1p32V_m40C
``oropesa_isp_slow.spef``       parasitics at maximum capacitance
``oropesa_isp_typ.spef``        parasitics at nominal capacitance
``oropesa_isp_fast.spef``       parasitics at minimum capacitance
``oropesa_isp_func.sdc``        constraints of the functional mode
``oropesa_isp_shift.sdc``       constraints of scan shift
=============================== ==================================================

``make views-compare`` compares the two revisions' models table by table
(``scripts/compare_views.py``). Of the 2,369 timing tables at each corner, the
largest difference is 26.0 ps at the slow corner, 15.0 ps at typical and
8.5 ps at fast, on the clock-to-output arcs of ``axi_awaddr[26]``, then of
``axi_awaddr[27]``; the cause was not traced on these layouts. One table at
the slow corner (the fall transition of ``ft_out_data[35]``) and two at the
fast corner (the fall transitions of ``axi_wdata[17]`` and ``axi_wdata[56]``)
have index points of their own in one model and are not compared value by
value.

The abstract has the 798 signal pins at the die edge, 580 on Metal2 and 218
on Metal3, and VDD and VSS as the vertical TopMetal1 straps. Metal1 to
TopMetal1 are obstructed over the whole die, so the chip routes over the
block on TopMetal2 only. The build checks that the abstract has as many pins
as the DEF and that both supplies are on TopMetal1 alone.

The chip needs both netlists. The signal netlist is the revision's final
netlist with its antenna diodes put back (3,111 in the base revision), because
the SPEF names them.
Over the flow's netlist, which leaves them out, OpenSTA gave 18,325 warnings
while reading the SPEF and lost the diodes' input capacitance (about 1 fF
each, most of them on the nets into and out of the SRAMs). The build checks
that the signal netlist without the diodes equals the revision's netlist line
for line. The netlist with supply pins holds every instance, fill cells
included, for the chip's LVS. It is not meant for timing, since the kit's
Liberty has no supply pins.

Parasitics
~~~~~~~~~~

The platform has one set of extraction rules, a nominal one, which is also
the kit's reference set. The kit has min, nom and max sets as well, but its
own flow set-up leaves them unused, and the sign-off uses the reference set.
We extract once from the final database with that set and the via resistance
of the technology LEF (20 ohm a cut from Via1 to Via4). The flow's final SPEF
has 2 ohm there, from the platform's RC settings, and its first 3,000 nets
have less than a third of the resistance of ours, so it is not one of the
views. As in the sign-off, the slow SPEF scales every capacitance by 1.12 and
the fast one by 0.88, through the ``*C_UNIT`` line of the header, and the
three corners have the same resistance. OpenSTA reads the scaled unit as
intended (``rgb_valid`` has 1.16 fF of wire at slow and 1.04 fF at typical).

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only its corner's cell
and SRAM libraries, its SPEF and the functional constraints. The SRAM views
have no -40 C corner, so the fast model uses their fast_1p32V_m55C views.
With several corners loaded in one session, the fast model would get the slow
corner's clock-to-output and hide hold misses at the top. The constraints are
read without ``set_driving_cell``, because the model would otherwise count
the clock port's driver into every arc.

The models contain the block's clock trees: every arc from a clock pin
includes the insertion delay, and the clock pins carry it as clock-tree paths.
The chip must time the block with propagated clocks. With ideal clocks OpenSTA
takes the block's tree off each arc, so that every clock-to-output reads
short by the insertion delay (on an earlier layout, 0.66 ns in place of 3.35 ns
for ``rgb_valid`` at the slow corner). The port budgets count from the
mean clock arrival at the block's registers, which the models assume to be:

=========== ========= ========= =========
clock       slow      typical   fast
=========== ========= ========= =========
``clk``     2.046 ns  1.320 ns  0.911 ns
``ft_clk``  0.669 ns  0.436 ns  0.307 ns
``cfg_clk`` 0.636 ns  0.420 ns  0.299 ns
=========== ========= ========= =========

The top balances its own registers at the block's ports to these latencies,
measured from the block's clock pins.

Each model is read back on its own in OpenSTA, with the block as the only
instance of a small top, the three clocks propagated and 20 fF on every
output. The arcs below are the clock-to-output of one output of each clock,
and the setup and hold that one input of each clock needs at the block's pins:

======= =================================== ====== ====== ====== ======
corner  output / input                      late   early  setup  hold
======= =================================== ====== ====== ====== ======
slow    ``rgb_valid`` / ``pix_valid``       3.439  3.436  0.518  0.870
slow    ``ft_out_valid`` / ``ft_in_valid``  2.160  2.030  1.272  0.047
slow    ``cfg_ack`` / ``cfg_req``           2.844  2.619  4.195  -0.953
typical ``rgb_valid`` / ``pix_valid``       2.152  2.142  0.295  0.564
typical ``ft_out_valid`` / ``ft_in_valid``  1.336  1.246  0.759  0.060
typical ``cfg_ack`` / ``cfg_req``           1.714  1.550  2.487  -0.487
fast    ``rgb_valid`` / ``pix_valid``       1.437  1.434  0.173  0.395
fast    ``ft_out_valid`` / ``ft_in_valid``  0.874  0.831  0.468  0.059
fast    ``cfg_ack`` / ``cfg_req``           1.074  0.995  1.494  -0.253
======= =================================== ====== ====== ====== ======

All figures are in ns. The build fails unless each clock-to-output falls from
slow to typical to fast, and ``make views-check-bad`` passes only when the
check rejects the slow model against the fast model's figures.

Constraints
~~~~~~~~~~~

The constraints of each mode are the block's own, written out plainly so that
the chip can read them without the sign-off's helper. Each port budget names
its reference register directly, the one whose clock arrival is nearest the
mean at all three corners. The clocks are propagated, and the 20 fF port loads
stay. The driving cells are left out, since the written form names the slow
library, and at the chip real cells drive the ports.

Not checked
~~~~~~~~~~~

- The models are of the functional mode only. ``scan_en`` and ``test_mode``
  are held at 0 there, so the models have no arcs from them and no shift
  paths. Scan at the chip needs models made from the shift constraints.
- The model writer leaves out exceptions with ``-to``. In these constraints
  they are the register port crossings between ``clk`` and ``cfg_clk``, which
  stay inside the block.
- The abstract has not been read into a chip floorplan or routed to, and
  the netlist with supply pins has not been compared with the GDS.
- The models have not been compared with flat timing of the block inside a
  chip.

Compact derivative
------------------

``oropesa_isp_compact`` is the late change's function in a smaller outline: the same module name, ports, clocks,
registers and ``ID`` (0x4F490101) as the late-change revision, laid out anew. Its views are in
``build/views/compact`` (``make views``). A chip takes one of the three folders of views.

=============================== ==================================================================================
item                            compact derivative
=============================== ==================================================================================
die                             2704.32 x 1931.58 um (5,223,610 um2, 80.0% of release 1.0's)
pins                            the block's edges and regions, and release 1.0's order along each edge
                                (``flow/compact_pin_order.txt``); places along an edge differ
supply                          TopMetal1 straps at 75.6 um; 684 VDD and 684 VSS feed points from straps at 100 um
static IR drop                  0.209% VDD, 0.224% VSS at 67.65 mW (typical, workload activity)
worst setup, hold               +1.468 ns (slow), +0.057 ns (fast) over both modes
=============================== ==================================================================================

Hold margins at the ports, on the fast-corner parasitics of the derivative's whole sign-off run
(``make compact-margins``), as for the block above:

=================== ====================== ======================= ===============================
interface           inputs (ns)            outputs (ns)            worst path
=================== ====================== ======================= ===============================
pixel input         +0.360                 +0.653                  ``pix_valid``, ``pix_ready``
RGB and IR          +0.171                 +0.248                  ``rgb_ready``, ``rgb_data[27]``
AXI4                +0.143                 +0.229                  ``axi_rdata[27]``, ``axi_rready``
feedthrough         +0.273                 +0.169                  ``ft_out_ready``,
                                                                   ``ft_out_data[96]``
register port       +0.504                 +0.541                  ``cfg_addr[5]``, ``cfg_rdata[27]``
scan                +0.057                 +0.266                  ``scan_in[3]``, ``scan_out[0]``
=================== ====================== ======================= ===============================

The worst of these, +0.057 ns at ``scan_in[3]``, is the sign-off's own hold slack. At the SRAMs the data inputs
are tightest, +0.074 ns at ``u_strip_buf.u_sram[4]`` ``A_DIN[9]``, then the address pins, +0.119 ns at ``B_ADDR[7]``
of ``u_ir_diff.u_sram[1]``. The figures are from ``make compact-margins`` at commit f5292c9.

The timing models are not those of the late change. ``make views-compare`` at commit f5292c9 finds 411, 360 and 389
of the 2,369 tables with other index points at the slow, typical and fast corners, and values up to 2.28 ns apart at
the slow corner, the largest on the setup constraint of ``rst_n``, so a chip that moves from the late change to the
derivative times it again with the derivative's own models.

The derivative's metal fill is drawn by the same script as the block's, with Metal2 on Metal5's denser grids
(``--dense Metal2``): 576,868 rectangles. Its macros cover 36.8% of its die against 29.4% of the block's, and
with release 1.0's Metal2 grids the layer reached 34.4%, under the kit's global 35% (``runs/compact.rst``,
Density and fill). The compact part of ``make density`` at commit f5292c9 gives every rule of the kit's density deck passing but
TM2.c, as for the block, with these global figures:

======== ======== ======== ======== ======== ======== ======== ========= =========
Activ    GatPoly  Metal1   Metal2   Metal3   Metal4   Metal5   TopMetal1 TopMetal2
======== ======== ======== ======== ======== ======== ======== ========= =========
37.07%   23.44%   40.09%   35.38%   36.82%   43.20%   40.89%   29.76%    0.00%
======== ======== ======== ======== ======== ======== ======== ========= =========

``make fill-timing`` times it as for the block above. The extraction without fill equals the SPEF of the
derivative's whole sign-off run:

======== ====== ====== ============= ============= ========
corner   mode   check  no fill       fill          change
======== ====== ====== ============= ============= ========
slow     func   setup  +1.468        +1.287        -0.182
slow     func   hold   +0.112        +0.074        -0.038
slow     shift  setup  +4.201        +3.950        -0.251
slow     shift  hold   +0.112        +0.074        -0.038
fast     func   setup  +2.924        +2.907        -0.017
fast     func   hold   +0.057        +0.070        +0.013
fast     shift  setup  +7.535        +7.458        -0.077
fast     shift  hold   +0.057        +0.070        +0.013
======== ====== ====== ============= ============= ========

Slack in ns, worst over all three clocks, from the compact part of ``make fill-timing`` on the layout of commit
64acfc5. Every check stays met with the fill. The worst setup path with fill is in the motion search
(``u_motion_search.select_row[3]`` to ``g_engine[1].u_sad_engine.picked[6]``), at +1.287 ns; the worst hold is at a
scan input (``scan_in[3]`` to ``u_motion_search.g_window[2].row_data[198]``), at +0.070 ns.

Fast grade
----------

``oropesa_isp_fast`` is the late change's function at 115 MHz: the same module name, ports, registers and ``ID``
(0x4F490101) as the late-change revision, in release 1.0's outline and with every pin at release 1.0's place. Its
layout is release 1.3's, with the slot-release mend made of one spare OR2 and five nets routed again; cells, places,
pins, clock tree and the top metals are release 1.3's (the sign-off's frozen check against release 1.3's final DEF).
Its views are in ``build/views/fast`` (``make views``), and its constraints set ``clk`` to 8.695 ns and the
register-port crossing to the same bound. ``ft_clk`` and ``cfg_clk`` and every port budget are the block's.

=============================== ==================================================================================
item                            fast grade
=============================== ==================================================================================
die                             3015.36 x 2165.94 um (6,531,089 um2), release 1.0's
pins                            release 1.0's places, layers and sizes (``flow/fast_pin_places.txt``)
supply                          release 1.0's grid and feed points
static IR drop                  0.158% VDD, 0.178% VSS at 76.77 mW (typical, workload activity at 115 MHz)
worst setup, hold               +0.674 ns (slow), +0.010 ns (fast) over both modes, at 8.695 ns
=============================== ==================================================================================

The figures are the sign-off's, from the grade's whole runs at commits c432efc and 6bd7c2c, which give the same
figures (``runs/slot-release.rst``).

Setup at 115 MHz by interface, at the slow corner on the extraction of ``make fast-endpoints``, without and with the
fill, on the grade's layout at commit c432efc. The block's share of each ``clk`` port path is 1.013 ns shorter than
at 103 MHz (*Floorplan and clocking*, Fast grade):

=================== ============= ============= =========================
interface           no fill (ns)  fill (ns)     inside the block (ns)
=================== ============= ============= =========================
pixel input         +1.401        +1.167        4.495
``pix_ready``       +2.580        +2.242        4.495
RGB and IR outputs  +2.255        +1.672        3.995
RGB and IR ready    +1.649        +1.568        3.995
AXI4 inputs         +0.925        +0.891        3.095
AXI4 outputs        +1.246        +1.082        3.095
feedthrough         +1.425        +1.315        3.892 (``ft_clk``)
register port       +15.058       +14.866       18.8 (``cfg_clk``)
=================== ============= ============= =========================

The ``ft_clk`` and ``cfg_clk`` rows are the worst of all paths of those clocks. The block's worst setup path, +0.674
ns without fill and +0.640 ns with it, is an internal one: the read of ``u_strip_buf.u_sram[0]``, whose read slack
with the fill is +0.640 ns, the lowest of the nine SRAMs (+0.784 to +1.398 ns for the others). Hold margins at the
ports, on the fast-corner parasitics of the grade's whole sign-off run (``make fast-margins`` at commit c432efc), as
for the block above:

=================== ====================== ======================= ===============================
interface           inputs (ns)            outputs (ns)            worst path
=================== ====================== ======================= ===============================
pixel input         +0.331                 +0.551                  ``pix_valid``, ``pix_ready``
RGB and IR          +0.140                 +0.225                  ``rgb_ready``, ``rgb_data[6]``
AXI4                +0.157                 +0.204                  ``axi_rdata[28]``, ``axi_rready``
feedthrough         +0.210                 +0.359                  ``ft_in_ctrl[7]``,
                                                                   ``ft_out_data[24]``
register port       +0.440                 +0.506                  ``cfg_req``, ``cfg_rdata[25]``
scan                +0.277                 +0.204                  ``scan_in[1]``, ``scan_out[1]``
=================== ====================== ======================= ===============================

Inside the block the tightest hold is at the SRAM data inputs, +0.010 ns at ``u_strip_buf.u_sram[4]``
``A_DIN[12]`` (the sign-off's own hold slack), whose clock pin leads its registers by only 0.509 ns
(``signoff/pending``), then +0.080 ns at the address pins (``A_ADDR[1]`` of the same SRAM).

The timing models are not the late change's. ``make views-compare`` at commit c432efc finds 423, 320 and 366 of the
2,369 tables with other index points at the slow, typical and fast corners, and values up to 1.80 ns apart at the
slow corner, the largest on the setup constraint of ``cfg_wdata[9]``, so a chip that takes the grade times it with
the grade's own models. Against release 1.3's own views (made by ``make views-fast`` in release 1.3's tree,
``make fast-views-compare FAST_VIEWS_BEFORE=build/oropesa_isp_fast_release/src/build/views/fast``), all 2,369
tables match at all three corners and no value moves by more than 0.5 ps, so a chip that integrated release 1.3
keeps its timing.

The grade's power with the workload's activity at 115 MHz is 76.77 mW at the typical corner, against 67.70 mW for
the late change at 103 MHz: 60.25 mW internal, 16.33 mW switching and 0.19 mW leakage, of which the clock trees take
18.24 mW and the SRAMs 11.75 mW. The figures are the sign-off's, from both designs' whole runs
(``runs/slot-release.rst``).

The grade's metal fill is drawn by the same script with the block's settings. The fast part of ``make density`` at
commit 6bd7c2c gives every rule of the kit's density deck passing but TM2.c on the mended layout, as on release 1.3,
with release 1.3's global figures to 0.01 points: Activ 38.00%, GatPoly 26.50%, Metal1 41.10%, Metal2 40.86%,
Metal3 42.55%, Metal4 46.86%, Metal5 46.16%, TopMetal1 33.43% and TopMetal2 0.00% (``runs/fast-mend.rst``).

``make fast-endpoints`` at commit c432efc times the grade with the fill extracted, at 8.695 ns:

======== ====== ====== ============= ============= ========
corner   mode   check  no fill       fill          change
======== ====== ====== ============= ============= ========
slow     func   setup  +0.674        +0.640        -0.033
slow     func   hold   +0.074        +0.128        +0.054
slow     shift  setup  +3.363        +3.027        -0.336
slow     shift  hold   +0.074        +0.128        +0.054
fast     func   setup  +2.202        +2.188        -0.013
fast     func   hold   +0.010        +0.029        +0.019
fast     shift  setup  +6.563        +6.455        -0.108
fast     shift  hold   +0.010        +0.029        +0.019
======== ====== ====== ============= ============= ========

Slack in ns, worst over all three clocks. The worst hold at the fast corner stays at the SRAM data input above,
which the fill slows to +0.029 ns. The fill loads the clock nets as well as the data nets, so a path's slack can rise
where its capture clock is slowed more than its launch; the paths were not broken down.

Clock tree
~~~~~~~~~~

The grade has a ``clk`` tree of one tree per macro-row region under a trunk of the block's own, and spare cells
(*Floorplan and clocking*, Fast grade, tape-out revision), both release 1.3's and unchanged by the mend.

The chip's clock trees see the block's clock pins through these insertion delays, on the sign-off's extraction of
the grade's whole run at commit c432efc, registers only (``make clock-arrivals``):

=========== ========= ==================== ================ ==================== ================
clock       corner    earliest to latest   spread           median insertion     SRAM clock pins
=========== ========= ==================== ================ ==================== ================
``clk``     slow      2.031 to 2.200 ns    0.168 ns         2.126 ns             1.410 to 1.614 ns
``clk``     fast      0.907 to 1.008 ns    0.101 ns         0.953 ns             0.633 to 0.736 ns
``ft_clk``  slow      0.652 to 0.675 ns    0.022 ns
``ft_clk``  fast      0.310 to 0.327 ns    0.017 ns
``cfg_clk`` slow      0.765 to 0.782 ns    0.017 ns
``cfg_clk`` fast      0.341 to 0.349 ns    0.008 ns
=========== ========= ==================== ================ ==================== ================

These are release 1.3's arrivals. The slow-corner spread (over the plan's 0.15 ns), the lead of
``u_strip_buf.u_sram[4]``'s clock pin (0.509 ns, under the plan's 0.6 ns; the other ten pins lead by 0.617 to
0.728 ns) and the clock trees' 18.24 mW (over release 1.2's 18.03 mW) miss the plan's targets for this tree
(``signoff/pending``); the fast-corner spread and the median insertion delay meet them.

Spare cells
^^^^^^^^^^^

The layout holds release 1.3's 98 groups of spare cells for later changes made in metal alone, 1,862 cells and
23,471 um2, of which the mend uses one, ``spare_g046_or2_1``. Each group has two ``sg13g2_inv_1``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_and2_1``, an ``sg13g2_or2_1``, two ``sg13g2_xor2_1``, an
``sg13g2_mux2_1``, two ``sg13g2_buf_4`` and an ``sg13g2_sdfrbp_1``, with one ``sg13g2_tiehi`` and four
``sg13g2_tielo`` of at most six loads. The instances are named ``spare_gNNN_KIND_N``, the ties
``spare_gNNN_tie_N`` and their nets ``spare_gNNN_low_N`` and ``spare_gNNN_high_1``. Every standard cell has a
group within 200 um with no macro in between (``make fast-spares``: 0 cells out of reach). The spare flops are sinks
of the ``clk`` tree with their reset held off and their scan enable low, and are in no scan chain.

``make fast-spares`` writes the list of every spare cell (group, instance, master, place, orientation, tie nets and
clock net) to ``build/oropesa_isp_fast_mend/spares.csv``; a used spare has no tie nets. A copy stands in
``runs/fast-spares.csv``, and release 1.3's own in ``runs/fast-1.3-spares.csv``. A change made with them is judged
by the sign-off's frozen check against the final layout that it starts from, with the base layers kept, as the mend
(``runs/fast-mend.rst``) and the trial in ``runs/fast-spare-trial.rst`` were.
