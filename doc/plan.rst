Floorplan and clocking
======================

The block is laid out flat as one core with nine SRAM macros in three rows of three. Each macro faces its pin edge
into a logic band, so that the flops which capture the read data sit right at the pins. One vertical channel runs
through all three rows at the west column, and the interfaces sit on the edge next to the band or gap that holds
their logic. The sizes below are derived from the first synthesis of the full RTL.

Outline
-------

Starting utilization is the standard-cell area plus the macro area over the core area, taken on the netlist at the
floorplan, after the ABC buffers are removed and every flop is swapped to its scan twin. The target is 52% with a
core of about 1.4:1, wide east-west. The core is snapped to the site grid (0.48 um by 3.78 um) and the die leaves a
margin of 10.08 um east and west and 11.34 um north and south for the pins.

============================== ==================
quantity                       value
============================== ==================
macro area (7 + 2 macros)      2.149 mm2
standard cells at floorplan    1.183 mm2
core                           2995.20 x 2139.48 um (6.408 mm2)
rows                           566 rows of 6240 sites
aspect                         1.400
starting utilization           52.0%
die                            3015.36 x 2165.94 um
============================== ==================

The plan assumed about 0.6 mm2 of standard cells, which gave a 2.72 x 1.94 mm core. The current netlist has
61,315 cells after synthesis, and 1.183 mm2 of standard cells at the floorplan once the 5,615 synthesis buffers are
removed and the 12,313 flops are swapped to their scan twins. With the macros that is 3.332 mm2, so 52% asks for a
core of 6.408 mm2. At 1.4:1 that is 2995.2 um wide (6240 sites) and 2139.5 um high (566 rows), and the die adds the
pin margins. ``scripts/check_outline.py`` measures the floorplan against these targets in ``make signoff``.

Search rate
-----------

The block is built with two SAD engines. At sensor timing a line takes 1,300 cycles, so a band of 8 lines arrives
in 10,400 cycles and each of its 50 blocks must be searched in 208 cycles. The 80 candidates take 4 engine cycles
each, 320 in all, which two engines share in 160 cycles. The search unit test at full rate measures 181 cycles a
block on average, so 21 cycles of every block go to work outside the candidate rows. The schedule of
``motion_search`` gives them, for a left vector of (3, -1), where each window row takes three 16-byte reads and the
first group needs window rows 0 to 4:

=============================== ====== ==================================================================
step                            cycles source in the schedule
=============================== ====== ==================================================================
vector hand-off                 3      the vector's own cycle, in which the left vector is taken and the
                                       block register swaps halves, the plan cycle that loads the window
                                       plan, and the registered read address, so the first window read
                                       comes 3 cycles after the vector
window fill before the first    13     rows 0 to 4 are 15 reads, one a cycle, and engine 0 starts 2 cycles
SAD                                    before the last of them (``plan_start_delay`` of 15 less 2), since
                                       engine 0 reaches the centre's last row 3 cycles after its first,
                                       just as that row lands in the window
candidate rows                  160    40 groups of 2 candidates, 4 rows each
pipeline drain                  5      engine 1 runs a cycle behind engine 0, then the select register,
                                       the byte pick, the quad sums and the row accumulation. The best
                                       register loads in the next block's vector cycle.
total                           181
=============================== ====== ==================================================================

The block register swap costs no cycle of its own, because the next block was loaded into the other half while
the previous one was searched. The unit test prints these four parts for its full-rate frame, and they come out
as 3, 13, 160 and 5 at 2 engines (13 and 5 at 3 and 4 engines as well). Its longest block, 184 cycles, is the
first block of a band. That block starts from a left vector of (0, 0), whose centre rows need window rows 0 to 5,
so the fill takes three reads more. The window needs four reads a row when its column offset is 14 or 15, which
adds one cycle for every row that the first group needs, and a centre at ``ly = 1`` needs all seven rows. The
slowest case, both together, takes 194 cycles and still fits in 208.

The top-level testbench measures 184.7 cycles a block at the IR output in its ``fullrate`` run (211 longest). Its
image moves the vectors from block to block, so the window reads vary. Both figures fit the 208-cycle budget, with
27 cycles to spare in the unit test.

Room for the late change
------------------------

The late change replaces the threshold on ``best_update``'s load path by ``c - floor(c/8)``, a 14-bit subtract of
about 50 cells. On the routed base, timed with the sign-off's slow-corner parasitics and derates, the load path from
engine 0's SAD registers into ``best_sad`` keeps 7.76 ns of setup slack (bit 3, an inverter, a repair buffer and the
two cells of the register's input multiplexer). The compare path into the same register keeps 4.17 ns, and the worst
path into any best register 3.87 ns (``best_tag[4]``). Synthesis merged the threshold with engine 0's winner data,
so both enter the register through the same multiplexer input. The change must give the threshold an input of its
own, because a subtract in front of the shared input would reduce the winner's SAD as well.

The best-candidate logic is the 21 best registers (14 of ``best_sad`` and 7 of ``best_tag``, whose centre flag
synthesis dropped) and the 170 gates of their input cone, 2,883 um2 in all. It lies in the south logic band:

=========================== ====== =================================== ==================
cells                       count  bounding box (um)                   centroid (um)
=========================== ====== =================================== ==================
best-candidate logic        191    (1174.1, 468.7) to (1920.5, 695.5)  (1310.6, 611.6)
``best_sad`` registers      14     (1174.1, 570.8) to (1304.2, 638.8)  (1251.2, 612.1)
engine 0 SAD registers      14     (1223.0, 623.7) to (1299.4, 695.5)  (1258.6, 658.0)
=========================== ====== =================================== ==================

A few gates of the compare cone stretch the box far to the east. Round the centroid the rows are a little over half
full, with fill and decap cells counted as free sites:

=============== ============= ============== ======= ==========
square          row area um2  cell area um2  density free sites
=============== ============= ============== ======= ==========
60 um           3,600         2,061          57.3%   848
120 um          14,400        9,074          63.0%   2,935
=============== ============= ============== ======= ==========

At the cone's mean gate area of 9.1 um2, 50 cells take about 460 um2, or 250 sites. The threshold cone that
synthesis now gives for the change has 77 cells and 748 um2 (412 sites), and the 60 um square holds it twice over.
The final ECO adds 92 cells: those 77, 8 fanout buffers beside them, and a 7-cell cone beside the register port that
sets the revision field of ``ID``.
The figures come from ``make margins`` (``flow/eco_site_report.tcl``) on the final DEF of commit dad60db, with the
slow SPEF of its whole sign-off run. Its worst setup slack, 1.155 ns, equals the sign-off's. The count does not check that the free sites are contiguous, nor how crowded the routing
is there.

Macro rows
----------

The 1024x64 macros are 784.48 x 336.46 um and the 512x32 macros 685.49 x 219.77 um. Their signal pins are all on
the bottom edge in Metal2, so orientation N faces the pins south and FS faces them north. The two logic bands
between the rows are of equal height, 565.0 um each. East of the rows a column of about 400 um joins the two bands.

====== ===================================== ====================== ========== ==============
row    west                                  gap                    east       orientation
====== ===================================== ====================== ========== ==============
north  SB0 (``u_strip_buf`` 0)               x 784 to 1024          SB1, SB2   N, pins south
middle RR0 (``u_ref_rows`` 0), N             x 784 to 1024 channel  SB3, SB4   east FS
south  RR1 (``u_ref_rows`` 1)                x 784 to 1240          TB0, TB1   FS, pins north
====== ===================================== ====================== ========== ==============

The x positions count from the core's west edge. TB0 and TB1 are the two ``u_ir_diff`` macros. Each macro has a
hard placement blockage 10 um round it. The middle row's channel has a soft blockage, so that global placement
leaves it to the buses between the bands while repair can still put buffers there. The north gap holds the first
feedthrough slice behind the ``ft_in_*`` pins, and the south gap the AXI manager and the second slice.

Pins
----

============================================== ====== ======================================
interface                                      edge   place
============================================== ====== ======================================
``pix_*``, ``clk``, ``rst_n``                  west   north band
``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, scan    west   south band
``rgb_*``                                      east   north band
``ir_*``                                       east   south band
``ft_in_*``, ``ft_clk``, ``ft_rst_n``          north  gap between SB0 and SB1
``axi_*``, ``ft_out_*``                        south  gap between RR1 and TB0
============================================== ====== ======================================

Signal pins are on Metal2 (north and south) and Metal3 (east and west), 12 um clear of the macro edges. Each input
port has a buffer of its own. After the clock tree, every buffer that alone loads or drives a port (750 of them) is
moved beside its pin, so that the long wire to the logic is one that repair may buffer. Every constant output (the fixed AXI fields) has
a tie cell of its own beside its pin, because outputs that share a net are shorted together at the chip.

Clocks and port budgets
-----------------------

The three clocks are asynchronous to each other. The only paths between ``cfg_clk`` and ``clk`` are the register
port crossing, which is bounded to one ``clk`` period without a hold check, and ``ft_clk`` has no path to either.
Port budgets count from the mean clock arrival at the registers, so the time left inside the block is the period
less the budget and the setup uncertainty.

=============== ========= ======== =========== =============== ==========================
interface       clock     period   uncertainty budget in, out  left inside
=============== ========= ======== =========== =============== ==========================
pixel input     clk       9.708    0.3         3.9             5.508
RGB and IR      clk       9.708    0.3         4.4             5.008
AXI4            clk       9.708    0.3         5.3             4.108
feedthrough     ft_clk    7.518    0.226       3.4             3.892
register port   cfg_clk   40.0     1.2         20.0            18.8
=============== ========= ======== =========== =============== ==========================

In the shift mode every clock runs at 40 ns and every port has 20 ns. Both modes derate cells and nets by 5% early
and late, drive every input from ``sg13g2_buf_4`` and load every port with 20 fF.

SRAM read and hold
------------------

The SRAM read path binds the main clock. Read data leaves a 1024x64 macro 7.66 ns after the clock edge at the slow
corner, derate included, and the capture flop's setup takes 0.35 ns, which leaves 1.23 ns of the 9.708 ns period on
the placed design with ideal clocks. No logic may stand between an ``A_DOUT`` pin and its flop, and the data pins
can drive only 64 fF. Each capture flop is therefore kept to a strip 30 um deep along its macro's pin edge.

Hold into the macros is the opposite problem. ``A_DIN`` of the 512x32 macro needs 0.87 ns of hold at the slow corner
and 0.33 ns at the fast one, so a flop next to the pin misses hold by 0.55 ns and 0.22 ns with ideal clocks. The
clock tree should reach the macro clock pins about 0.7 ns ahead of their flops, which removes most of that hold
repair and adds the same to the read slack.

Clock trees
-----------

Each clock has its own tree, built after placement. A leaf buffer drives at most eight sinks, since the library's
fanout limit of 8 holds on clock nets too, and the skew of each tree is bounded to 0.15 ns. The branches behind the
clock gates are balanced against the free ones. Both feedthrough slices hang on the one ``ft_clk`` tree, so the
north and south slices see the same arrival. No clock has ten registers or fewer, so every clock gets a tree.

============ ======= ======== ======= ============== ==========
clock        sinks   buffers  levels  latency (ns)   skew (ps)
============ ======= ======== ======= ============== ==========
``clk``      11,598  2,074    12-14   2.30-2.43      127
``ft_clk``   640     98       5       1.01-1.04      30
``cfg_clk``  86      19       5       0.71           3
============ ======= ======== ======= ============== ==========

The figures are the tree builder's, at the slow corner on placement parasitics, for the layout of the first full
pass (``runs/first-pass.rst``). A buffer distance for the root is left out: on an earlier core it forced a repeater
every 150 um and gave ``clk`` 33 levels and 0.9 ns of skew.

The tree gives every SRAM clock pin a leaf buffer of its own. After the tree is built, we move that buffer's input
up the tree to the ancestor net whose arrival lies nearest 0.7 ns ahead of the mean arrival at the registers that
feed and capture the macro (``flow/macro_clock.tcl``). The moves are made in up to three rounds on fresh
parasitics, because the new input wire changes the buffer's delay, and the moved buffers are kept from later repair.
The eleven macro clock pins end 0.60 to 0.76 ns ahead of their registers.

The functional constraints are then read again with the tree built, so that the port delays count from the mean
arrival at the port registers. Setup and hold are repaired with the slow and fast corners loaded and a hold margin
of 0.1 ns. With the macros clocked early, hold into the 618 ``A_DIN``, ``A_ADDR`` and ``B_ADDR`` pins is met after
routing at both corners with 48 hold cells at those pins, out of 1,113 hold and delay cells in the block.

Power grid
----------

============ ============ ======= ========= ================================================
layer        direction    width   pitch     role
============ ============ ======= ========= ================================================
Metal1       east-west    0.44    3.78      cell rails, joined by via stacks to TopMetal1
Metal5       east-west    2.0     100, 87.5 over the macros only, crossing their Metal4 pins
TopMetal1    north-south  2.2     75.6      straps and block supply pins
============ ============ ======= ========= ================================================

Metal1 and Metal5 both run east-west, so the rails cannot reach Metal5 and are joined straight to TopMetal1. Each
1024x64 macro gets four VDD and VSS pairs on Metal5 and each 512x32 three, placed so that one pair crosses the
periphery (``VDD!``) and the rest the array (``VDDARRAY!``). Metal5 is the only signal layer over the macros, which
is why the straps there are as few as the pins need. TopMetal2 is left to the chip. Each supply net passes the
grid's connectivity check after the grid step.

Each rail's static drop is judged with the block fed at the points where the chip's own grid would reach it. We
take the chip's TopMetal2 straps to run east-west, VDD and VSS in turn, with each net's straps 100 um apart, and
feed the block wherever a strap of a net crosses a TopMetal1 strap of the same net. That gives 880 feed points on
VDD and 840 on VSS, which ``flow/feed_points.py`` writes into the sign-off configuration from the floorplan's
straps (``make feed-points``). The limit of 3% a rail holds for the chip as a whole, and the drops of the levels
add, so the block takes half of it, 1.5%, and leaves the rest to the chip's grid.

Decap and fill
--------------

Decap cells fill the free row sites before detailed routing, so that the router keeps clear of their Metal1 and the
rows reach the kit's Activ and GatPoly densities without fill on those layers. The gaps of one to three sites that
decaps leave take plain fill cells after routing. Metal fill on Metal1 to Metal5 and TopMetal1 is added to the
streamed GDS alone, in the block's top cell, because the chip's fill does not enter the block. TopMetal2 gets none,
so its density rule fails at block level and is met by the chip's TopMetal2. The integration notes give the rules,
the keep-outs and the figures.

Timing and static IR drop were judged on the routed database, which holds no metal fill, so neither saw it. Fill
carries no current and does not change the drop. Its coupling, computed for a Metal2 wire with fill on both sides,
is at most 0.066 fF/um where fill keeps its 0.6 um from drawn metal on Metal2 to Metal4, and up to about twice a
lone Metal5 wire's own capacitance at 0.42 um. It is left out because the extraction reads only the database. The
integration notes give the figures.

Scan
----

Every flop is swapped to its scan twin after the floorplan and before the grid. After a first global placement the
flops are stitched by location into eight chains, six on ``clk`` in bands of equal count from the south, one on
``ft_clk`` and one on ``cfg_clk``, so no chain crosses clocks. No chain ends on a synchronizer's first stage.
``scan_en`` gets its buffer tree in the repair step, and each group of up to six tied pins gets its own tie cell.
A macro's tied pins are grouped apart from the cells' pins, because cells still move in the later placement and
would pull a shared tie cell away from the macro.
Placement is timing driven.

Compact derivative
------------------

The compact derivative, ``oropesa_isp_compact``, lays out the late change's netlist in at most four fifths of
release 1.0's die, 5,224,871 um2. Release 1.0 left a column of about 400 um east of the macro rows nearly empty, and
its bands were 565 um high for 1.35 mm2 of cells. The derivative drops the column, lowers the bands and sets the
east macros of each row against the core's east edge. The synthesis settings, the scripts and every setting of the
flow but those in ``flow/compact.mk`` are the block's, so the layout differs from release 1.0 only in its outline,
its macro columns and its pin places.

Outline
~~~~~~~

The die keeps release 1.0's pin margins, 20.16 um in width and 22.68 um in height. The largest core of about 1.4:1
on the site grid that then fits the goal is 505 rows of 5,592 sites:

=============================== ===================== =====================
quantity                        release 1.0           compact
=============================== ===================== =====================
die                             3015.36 x 2165.94 um  2704.32 x 1931.58 um
die area                        6,531,089 um2         5,223,610 um2
core                            2995.20 x 2139.48 um  2684.16 x 1908.90 um
rows                            566 of 6,240 sites    505 of 5,592 sites
macros, share of the core       2.149 mm2, 34%        2.149 mm2, 42%
standard cells at floorplan     1.183 mm2             1.183 mm2
starting utilization            52.0%                 65.2%
band height                     565.05 um             449.76 um
=============================== ===================== =====================

The starting utilization is measured on the span of the rows, as in the block's outline check
(``scripts/check_outline.py``, which ``make signoff-compact`` runs with a target of 65% and the die goal).

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

Every row holds at least one 1024x64 macro, so the three rows take 1,009.38 um of the core's height and leave two
bands of 449.76 um. The rows keep release 1.0's order and orientations. The west macros stand at the core's west
edge, and the east macros about a micron inside its east edge, so that the gaps take all the width that the rows
leave. In the middle row the two strip buffers stand apart, which opens a second channel. The x positions below
count from the die's west edge.

====== =================== ================================ ==================== =========================
row    west                gap                              middle               east
====== =================== ================================ ==================== =========================
north  SB0, 10 to 795      795 to 1,119, ``ft_in_*`` pins   SB1, 1,119 to 1,904  SB2, 1,908 to 2,693
middle RR0, 10 to 795      795 to 985, west channel         SB3, 985 to 1,769    east channel 1,769 to 1,908;
                                                                                 SB4, 1,908 to 2,693
south  RR1, 10 to 795      795 to 1,318, ``axi_*`` and      TB0, 1,318 to 2,003  TB1, 2,008 to 2,693
                           ``ft_out_*`` pins
====== =================== ================================ ==================== =========================

Every net between the two bands crosses the middle row, and over the macros only Metal5 is free, which runs
east-west. The crossings must therefore use Metal2 and Metal4, both north-south at a pitch of 0.48 um, in the
middle row's gaps. The first placement had 549 nets with pins in both bands (release 1.0 had 577). About 350 of them
lie west of x 1,400, among them the feedthrough between its two slices, the strip-buffer reads for the search and
the raw and luma data for the AXI manager. About 200 lie east of it: the strip-buffer reads for the differencing
unit and the colour path's coefficient and window buses. The router keeps 65% of Metal2 and 15% of Metal4 for the
detailed router, which leaves these crossing tracks:

===================== ======== ======================= ========================== =============
channel               width    clear of the keep-outs  Metal2 and Metal4 tracks   left to the
                                                                                  global router
===================== ======== ======================= ========================== =============
west, 795 to 985      190 um   170 um                  708                        425
east, 1,769 to 1,908  139 um   119 um                  496                        298
===================== ======== ======================= ========================== =============

We first kept release 1.0's single channel and put both middle strip buffers against the east edge, which gave a
channel of 324 um. Global routing then left 1,472 tracks over the adjusted capacity on 483 edges, 1,414 of them
north-south. They sat in the 4.8 um between SB3 and SB4 and in the 11 um between SB4 and the die's edge, because the
nets east of x 1,400 took those slits rather than a detour of up to 2 mm through the channel. With the second
channel the same netlist left 20 tracks over on 19 edges, all east-west and all with free tracks, as release 1.0
did (``runs/compact.rst``).

Each gap has the soft blockage of release 1.0's channel, so that global placement leaves it to the buses while
repair can still put buffers there. The north gap holds the first feedthrough slice, and the south gap, 523 um
wide, holds the second slice and the AXI manager's read side. The strip of 117 um above TB0 and TB1 holds the
differencing unit's fetch side.

Bands
~~~~~

The bands alone would hold the cells at about 56%, so the south gap and the strip above TB0 and TB1 take logic
too. The budget below gives each unit its area at placement and where it is placed. The figures are
``scripts/band_density.py --by-unit`` on the placed design of the run that was signed off, in mm2, with each area's
room less the macros and their keep-outs:

=========================== ============== ============== ============ =====================
unit                        north band     south band     north gap    south gap and over
                                                                       TB0 and TB1
=========================== ============== ============== ============ =====================
``u_motion_search``         0.005          0.361                       0.043
``u_strip_buf``             0.252          0.048          0.009
``u_axi_mgr``               0.098          0.031                       0.039
``u_color_path``            0.112          0.004
``u_ft_pipe``               0.020          0.004          0.027        0.004
``u_ir_diff``                              0.026                       0.027
``u_pix_in``                0.010          0.015
``u_ref_rows``, ``u_cfg_*`` 0.000          0.042                       0.001
buffers and ties outside    0.050          0.042          0.004        0.012
the units
total                       0.547          0.574          0.040        0.125
room                        1.159          1.175          0.102        0.317
density                     47.2%          48.9%          39.0%        39.4%
=========================== ============== ============== ============ =====================

Cells grow by 5% from placement to routing (1.287 to 1.350 mm2), which puts the bands at 49% and 51%, under the
placer's target density of 60%. ``make compact-check-floorplan`` prints the same table and fails where an area
goes above 60%.

Pins
~~~~

The pins keep release 1.0's edges and regions, which ``flow/pins.tcl`` derives from the placed macros. Each edge
also keeps release 1.0's order, so that the chip wires the same interfaces in the same order. ``make pin-order``
writes that order from release 1.0's final DEF into ``flow/compact_pin_order.txt``, and the flow places each
region's pins as one group in that order. The south edge's 418 pins take 350 um at the placer's spacing, inside
the gap's 499 um clear of its keep-outs.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is the block's, on the smaller core: TopMetal1 straps at 75.6 um, Metal5 straps over the macros only. The
feed points of the chip's TopMetal2 straps at 100 um are 684 on VDD and 684 on VSS (``make feed-points``), 78% and
81% of release 1.0's. The block's power is unchanged, so each feed point carries about a quarter more current over
the same distances, and we expect about 0.3% on each rail against release 1.0's 0.23% and 0.27%. That is well
inside the project's own budget of 1.5% a rail and the specification's 3%.

Cell counts
~~~~~~~~~~~

Synthesis of the late change's sources gives 61,364 cells, as for release 1.0's late change. At release 1.0's
overheads the plan expects about 70,000 after placement and 72,900 after routing. The flow's counts
(``flow/count_cells.py``, without fill and tap cells) were 69,968 after placement, 71,951 after the clock tree and
72,542 after routing.

Fast grade
----------

The fast grade, ``oropesa_isp_fast``, runs the late change at 115 MHz (8.695 ns) in release 1.0's outline, with
release 1.0's macro rows, power grid and pins. The sources are the late change's and are synthesized afresh at the
new period. The flow is the block's with the settings of ``flow/fast.mk``: the period, the parasitics of
``flow/layer_rc.tcl``, a setup margin and the pin places. Every port budget keeps its figure in ns, so the block's
share of each ``clk`` port path shrinks by the 1.013 ns that the period loses:

=============== ========= ======== =========== =============== ============
interface       clock     period   uncertainty budget in, out  left inside
=============== ========= ======== =========== =============== ============
pixel input     clk       8.695    0.3         3.9             4.495
RGB and IR      clk       8.695    0.3         4.4             3.995
AXI4            clk       8.695    0.3         5.3             3.095
feedthrough     ft_clk    7.518    0.226       3.4             3.892
register port   cfg_clk   40.0     1.2         20.0            18.8
=============== ========= ======== =========== =============== ============

The register-port crossing is bounded to one main-clock period, 8.695 ns. The shift mode is unchanged.

Why the flow reads high
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's late change reads +1.58 ns in the flow's final timing, +1.155 ns in the sign-off and +0.671 ns with
the fill extracted. We timed its final layout both ways to find the 0.43 ns between the first two. The flow's
platform gives each via 2 ohms, a tenth of the technology LEF's 20 ohms, which the sign-off takes. With the LEF's
figure the flow's extracted slack moves from +1.58 to +1.57 ns, and at 8.695 ns from +0.57 to +0.56 ns, so the via
resistance is not the cause. The sign-off times the slow corner with every extracted capacitance 1.12 times the
nominal one (its note: the rules are nominal only, and max and min RC are 1.12 and 0.88 times their capacitance).
The flow times the nominal extraction at both corners. The sign-off's own extraction read at the nominal
capacitance gives +0.570 ns at 8.695 ns, the flow's figure, and at 1.12 times it +0.142 ns, the sign-off's. The
capacitance scale is the whole difference.

The grade's flow therefore gives each corner the platform's wire figures with the sign-off's capacitance scale, 1.12
at the slow corner and 0.88 at the fast one, and the LEF's via resistance, in every estimate that placement, the
clock tree, repair and global routing use. On release 1.0's global-routing database the slow-corner slack so
estimated falls from +1.73 to +0.70 ns. The flow's extraction after routing stays nominal, so its final figure is
read beside the sign-off's and the filled one, never alone.

The fill is not seen by the flow at all. At 8.695 ns it takes 0.484 ns of setup from the late change and 0.238 ns
from the compact derivative. Repair of the grade keeps a setup margin of 0.5 ns (``SETUP_SLACK_MARGIN``), the larger
of the two.

Released layouts at 8.695 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both released layouts were timed at 8.695 ns on the sign-off's extraction, without and with their fill
(``make fast-released-timing``), while the grade's first layout ran. Setup at the slow corner and hold at the fast one, functional
mode:

======================== ============= ============= ============= =============
layout                   setup,        setup,        hold,         hold,
                         no fill       fill          no fill       fill
======================== ============= ============= ============= =============
late change (release     +0.142        -0.342        +0.078        +0.082
1.0's outline)
compact derivative       +0.011        -0.228        +0.053        +0.075
======================== ============= ============= ============= =============

Few endpoints lie near the worst. Without fill one endpoint of each layout is below +0.2 ns, and with fill 40 of
the late change's and 20 of the compact derivative's. By class, with fill:

=========================================== ============= ============= ============================================
class                                       late change   compact       worst path
=========================================== ============= ============= ============================================
strip-buffer read and luma binning          26, -0.342    13, -0.200    ``read_data`` to ``u_luma_blocks.lb_data``
search window select to the engines         none          7, -0.228     ``select_row`` to an engine's ``picked``
strip-buffer writes to the AXI manager      14, +0.019    none          ``u_write_stream.queue_head`` to
                                                                        ``u_axi_mgr.write_outstanding``
=========================================== ============= ============= ============================================

Each entry gives the endpoints below +0.2 ns and the worst slack. Every other class keeps more than +0.2 ns with
fill. Its worst slack, late change and compact derivative:

=========================== ============= =============
class                       late change   compact
=========================== ============= =============
SRAM reads, nine macros     +0.80         +0.59
best-candidate update       +2.47         +2.94
clock-gate enables          +2.70         +2.61
AXI inputs                  +0.58         +0.49
AXI outputs                 +0.92         +0.67
pixel input                 +1.01         +1.32
RGB and IR outputs          +1.78         +1.38
``ft_clk``                  +1.49         +1.25
=========================== ============= =============

The SRAM read leaves 8.695 - 7.67 - 0.3 - 0.35 = 0.375 ns before the macro clock advance. The advance of 0.60 to
0.76 ns, which the flow builds for hold, adds to it, and the nine read paths keep +0.59 to +1.37 ns at 8.695 ns. The
advance moves only macro clock pins, so it gains nothing on the other classes. Hold into ``A_DIN`` and ``A_ADDR`` at
the fast corner is repaired afresh on the grade's tree and measured by ``make fast-margins``.

Budgets and levers
~~~~~~~~~~~~~~~~~~

A class whose filled slack is below zero at 8.695 ns must gain that much and keep the margin of the flow's estimates.
We take the levers in order of cost and count on each as follows:

================================== ========== ======================================== ===================
class                              to gain    lever                                    expected gain
================================== ========== ======================================== ===================
strip-buffer read and luma         0.34 ns    repair on the sign-off's capacitance      0.5 ns or more
binning                                       with a margin of 0.5 ns; the binning
                                              logic placed by timing beside the strip
                                              buffer's pins
search window select to the        0.23 ns    the same repair; duplicated select       0.5 ns or more
engines                                       drivers by the repair's rebuffering
strip-buffer writes to the AXI     none       the same repair                          kept above 0.2 ns
manager, AXI inputs
SRAM reads                         none       the capture regions and the macro        none needed
                                              clock advance as built
fill near the worst nets           reserve    1.0 um from the nets of the worst         at most 0.2 ns
                                              paths instead of 0.6 um
one more engine stage (RTL)        reserve    a second patch, ``ID`` 0x4F490102        about half the
                                                                                       path that it cuts
================================== ========== ======================================== ===================

The fill lever has a spacing, a net list and a budget. Fill 1.0 um from a lone Metal2 wire instead of 0.6 um adds
0.037 fF/um instead of 0.066 fF/um (*Integration notes*, Fill), so it wins at most about 0.2 ns of a path's fill
cost. The nets to treat are those of the filled endpoints below +0.2 ns, about 40 nets of the luma binning and the
window select. Each um of treated net gives up about 0.8 um2 of Metal2 fill, and an 800 um window of 640,000 um2
loses one point of density for every 8 mm of treated net. The fill's window report gives the grade's worst Metal2
window 28.5% after fill, so keeping it at 26% or more leaves about 20 mm of treated net in that window.

The register lever is the last: a second patch on the late change's sources, applied to a copy, with its own
``ID``. One more engine stage costs one drain cycle a block (about 182 of the 232 cycles a block at 115 MHz), keeps
two pixels a cycle and leaves the vector hand-off within 5 cycles. It is taken only where a report shows a path that
the other levers cannot close.

The first two levers closed the grade (``runs/fast.rst``): its sign-off reads +0.78 ns and its filled timing +0.81
ns, no endpoint lies below +0.2 ns with fill, and neither the fill lever nor the register lever was taken. The
grade's fill is release 1.0's, and its RTL is the late change's.

Clock trees
~~~~~~~~~~~

The trees are built by the block's script with the same bound of 0.15 ns a tree. The tree builder gave ``clk`` 119.9
ps, ``ft_clk`` 9.0 ps and ``cfg_clk`` 5.6 ps at the slow corner on placement parasitics. On the sign-off's
extraction at the slow corner, the registers' clock arrivals spread further (``make clock-arrivals``): figures are
in ``runs/fast.rst``.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power grows with the clock, about 75 mW typical against 67.3 mW, and the static IR drop to about 0.3% a
rail, within the specification's 3% and the plan's 1.5%. The sign-off measures both with the workload's activity at
115 MHz.

Fast grade, tape-out revision
-----------------------------

Release 1.3 lays the fast grade out again for tape-out from the same netlist, outline, pins, macro places, power
grid, fill settings and limits as release 1.2, with a planned ``clk`` tree and spare cells for later changes in
metal alone. Release 1.2's tree reads 119.9 ps in the tree builder's own figure, but on the sign-off's extraction its
11,587 registers spread over 0.787 ns at the slow corner. One branch causes the tail: ``clkbuf_10_30__f_clk`` stands
south of the middle macro row and two of its six leaves stand north of it, so both its wire and its parent's go
round through the channel, 3.4 and 3.6 times their straight length (2,361 and 2,081 um, mostly on Metal5 and
Metal4). The builder priced those nets at 0.10 and 0.09 pF and saw the leaves 0.09 ns late; extracted they are 0.29
and 0.28 pF, and the 46 registers below the two northern leaves come 0.55 ns after their neighbours. Without them
the tree still spreads 0.25 ns (``runs/fast-clock.rst``).

Regions and their trees
~~~~~~~~~~~~~~~~~~~~~~~

``flow/clock_regions.tcl`` finds the regions from the macro rows by query. Everything above the middle row is the
north band, with the north row's gaps open to it. The middle row has two gaps, the channel (x 795 to 1,034 um) and
the east column (east of x 2,608 um). The south band below it is one open area, cut at the channel's sides for
reporting. The trees take the regions as follows, with the counts of release 1.3's layout (gates that drive
registers, the copies included):

============== ========================================== ============ ============= ===========
tree           regions                                    sinks on the registers      clock gates
                                                          port net     below it
============== ========================================== ============ ============= ===========
north          north band, channel, east column           2,974        3,742         8
south_west     south band west of the channel's east side 501          3,016         13
south_east     south band east of it                      3,553        4,927         19
============== ========================================== ============ ============= ===========

The channel and the east column hold five spare flops and no other register, so they join the north tree, which
they open on. One tree over the whole south band took ten levels and 1.52 to 1.58 ns; cut at the channel's east
side the two trees take eight and nine levels and 0.94 to 1.05 ns, and the north tree eight levels and 1.05 to
1.11 ns, on the builder's estimate.

Before the tree builder runs, ``flow/clock_region_roots.tcl`` moves every sink of the port net (registers, clock
gates and SRAM clock pins) to a root buffer of its tree at the middle of its sinks, and declares each root's output
a clock of its own for the builder alone. The builder then builds each tree over its own sinks and balances the
gated branches inside it against the free ones, as it does for a whole clock, to a skew of 0.07 ns. A clock gate
whose flops stand in two regions is copied into the second region with the same enable and test enable, and those
flops move to the copy: seven window-row gates of the search have 4 to 12 flops each at the strip buffer's read
pins in the north band, and the staged, engine and differencing gates have flops on both sides of the south cut,
13 copies in all. The equivalence proof folds each copy back into its original, after a check of the netlist's
structure that both take the same enables and the same clock through buffers alone (``scripts/merge_gate_copies.py``).
The builder's own non-default rule on the upper levels is left off, because its estimates do not
see the wider wire.

Trunk
~~~~~

``flow/clock_trunk.tcl`` builds the trunk after the trees: a ``sg13g2_buf_16`` beside the ``clk`` pin on the west
edge (y 1,741 um), a junction buffer above the channel's middle (929, 1,295 um), then a straight way to the north
root and a way down the channel and along the south band to each south root, with one more buffer where a way is
longer than 1,700 um (before the south-east root). Every trunk net stands in the north band, the channel or the
south band, so none needs to cross a macro, and each gets a non-default rule of double width and spacing on Metal3
and Metal4. The trunk takes 0.56 ns to the junction and 0.84 ns to the south-east root's way at the slow corner on
placement estimates.

The trees differ in depth, so the trunk is balanced last. Each early root is padded at its input with buffers
whose delays, measured in place by a trial, add up closest to its shortfall against the latest tree's mean
arrival, in two rounds on placement parasitics, and the root's own size corrects what is left. After routing, a
scripted stage (``make fast-gds`` runs it as ``balanced.def``) extracts the layout as the sign-off does, with
the slow corner's capacitance scale, and pads every branch of at least 100 registers whose registers all come more
than 0.10 ns before the latest register, the highest such branch first, with only the pads placed and only the
changed nets routed again.

SRAM clocks
~~~~~~~~~~~

Every SRAM clock pin keeps its lead of 0.6 to 0.8 ns ahead of the registers that feed and capture it. The leaf
buffer of each macro moves up its own region's tree, never above the root, and a pin still more than 0.05 ns early
after the moves gets pads ahead of its leaf buffer, while one more than 0.05 ns late gets the leaf size that brings
it nearest (``flow/macro_clock.tcl``, with settings that the released designs do not give).

Spare cells
~~~~~~~~~~~

Each group holds two inverters, two NAND2, two NOR2, an AND2, an OR2, two XOR2, a MUX2, two 4x buffers and a scan
flop with reset, all of the smallest size but the buffers. The mix has 27 inputs to hold, so four tie cells at six
loads cannot take them: each group has five, one high tie for the flop's ``RESET_B`` and both NAND2s, and four low
ties for the flop's D, SCD and SCE and the other gates. Every input is inactive, the reset off and scan enable low.
A group takes 19 cells and about 240 um2.

``flow/spare_cells.tcl`` places the groups after global placement. A lattice of about 250 um covers the core, less
the sites on macros, with one more group in each lattice square crowded with the motion search (700 cells) or the
strip buffer's read logic (250 cells, traced four levels from the ``A_DOUT`` capture flops), and more where any free
row is still out of reach. Groups are planned to reach 175 um, so that legalization stays within 200 um. The gates
and ties are ``dont_touch``. The spare flops are left free for the tree builder and hang on ``clk`` as sinks of their
region's tree, and the scan stitch skips every instance named ``spare_*``, so the chains keep their lengths.

======================= ===================================
figure                  release 1.3
======================= ===================================
groups                  98 (82 lattice, 9 search, 3 read
                        logic, 4 cover)
spare cells and ties    1,862, 23,471 um2, 0.37% of the core
worst reach             176.9 um
======================= ===================================

``make fast-spares`` checks that every standard cell has a group within 200 um whose straight way to it crosses no
macro, and writes the hand-off list (``build/oropesa_isp_fast_mend/spares.csv``). The largest change the spares must
carry is a 4-bit equality of two signals, a register bit and a mux select, from groups within reach. The trial of
such a change has its own flow variant (``make fast-spare-trial``) and is judged by the sign-off's frozen check
with the base layers kept.

Targets
~~~~~~~

============================================= ================= =========================================
target                                        bound             derivation
============================================= ================= =========================================
register arrivals of each tree, slow and      0.15 ns           the plan's bound a tree, on the sign-off's
fast corner, whole, by region and by gate                       extraction
region trees on the builder's estimate        0.07 ns           extraction widened release 1.2's tree by
                                                                about 0.08 ns beyond the builder's figure
median ``clk`` insertion delay                2.23 ns           release 1.2's
clock-tree power with the workload            18.03 mW          release 1.2's
SRAM clock lead                               0.6 to 0.8 ns     hold into ``A_DIN`` and ``A_ADDR``
spare reach                                   200 um            no macro between a cell and its group
============================================= ================= =========================================

Release 1.3 meets every target but two (``runs/fast-clock.rst``): ``clk`` spreads 0.168 ns at the slow corner
(0.101 ns at the fast one), and ``u_strip_buf.u_sram[4]`` leads by 0.509 ns. Both stand in ``signoff/pending``.
