Compact derivative
==================

The compact derivative lays out the late change's netlist in a die of 2704.32 x 1931.58 um (5,223,610 um2), 80.0%
of release 1.0's. Two floorplans were judged at placement and global routing. The first kept release 1.0's single
channel and left the router 1,472 tracks over its adjusted capacity. The second split the middle row's channel in
two, routed with no violation and went on to sign-off.

.. image:: compact.png

Floorplans at placement and global routing
------------------------------------------

Both runs synthesized the late change's sources afresh (61,364 cells) and ran the block's flow with the settings of
``flow/compact.mk``. Placed timing is at the slow corner for setup and the fast corner for hold, with scan flops,
clock gates, 5% OCV and the clock uncertainty, on placement parasitics and ideal clocks, before any hold repair
(``flow/report_timing.tcl``). The router's figures are the tracks over its adjusted capacity after its last
iteration, and the setup slack is the flow's own after global routing, with the clock tree and hold repair in.

===================== =============== ============= ======== ====================== ========== =========== =====================
run                   middle row      placed setup  placed   global router, tracks  setup at   density,    picture
                                      clk, ft_clk   hold clk over (edges), of them  global     north and
                                                    (TNS)    north-south            route      south band
===================== =============== ============= ======== ====================== ========== =========== =====================
compact-one-channel   one gap, 324 um +1.16, +1.73  -0.16    1,472 (483), 1,414     +0.29      47.7%,      ``compact-one-channel.png``
                                                    (-4.61)                                    48.3%
compact-two-channel   gaps of 190 and +1.25, +1.57  -0.20    20 (19), none          +1.07      47.2%,      ``compact-two-channels.png``
                      139 um                        (-4.75)                                    48.9%
===================== =============== ============= ======== ====================== ========== =========== =====================

The global placer ended at an overflow of 0.096 in both runs, as in release 1.0 (0.095). ``cfg_clk`` met setup by
15.8 ns or more and hold in both.

.. image:: compact-one-channel.png

In the first floorplan the middle row held RR0 at the west edge, a channel of 324 um, and SB3 and SB4 side by side
against the east edge. Placement was sound: both bands near 48%, setup met by over a nanosecond. Global routing was
not. The congestion report put 1,414 of the 1,472 tracks over on Metal2 and Metal4, all in the middle row, in two
columns: the 4.8 um between SB3 and SB4 (x 1,904 to 1,908) and the strip of about 11 um between SB4 and the die's
east edge. Tracks over in each 100 um square, north-south layers, in tens (``+`` under ten):

::

         x 900     1900      2600
   1100 .+1+.......2......9.
   1000 ..+........8......9.
    900 .+.........8......9.
    800 .11+.......8......9.
    700 ..+1.......+......2.

Every net between the bands must cross the middle row, and over the macros only the east-west Metal5 is free. The
placement had 549 such nets. About 200 of them had their pins east of x 1,400, among them the colour path's
coefficient and window buses and the strip-buffer reads for the differencing unit, and the router pushed them
through the two slits rather than detour up to 2 mm to the channel. Release 1.0 had the same slits, but its empty
column east of the rows gave those nets a wide path. Its router reported 19 tracks over on 16 edges.

The fix is a second channel: SB3 moves west, leaving 190 um between RR0 and SB3 and 139 um between SB3 and SB4
(``MACRO_MIDDLE_CHANNEL_RIGHT`` and ``MACRO_MIDDLE_PAIR_GAP`` in ``flow/compact.mk``). The west channel keeps the
north and south gaps' column for the feedthrough and the search's reads, and the east one serves the east half.
With the same netlist and settings the router ended with 20 tracks over on 19 edges, all east-west on Metal3 and
Metal5 round the channels' ends and with free tracks, and setup at global routing rose from +0.29 to +1.07 ns.
The detailed router was started on this floorplan alone.

.. image:: compact-two-channels.png

The first floorplan was run a second time, in a build folder of its own, to draw its picture, and gave the same
figures.

Density by band
---------------

``scripts/band_density.py`` on the placed design of ``compact-two-channel``, with each area's room less the macros
and their keep-outs:

=========================== ========= ========= ========
area                        room mm2  cells mm2 density
=========================== ========= ========= ========
north band                  1.159     0.547     47.2%
south band                  1.175     0.574     48.9%
north row gap               0.102     0.040     39.0%
middle row, west channel    0.057     0.000     0.8%
middle row, east channel    0.040     0.000     0.4%
south row gap               0.170     0.077     45.0%
over TB0 and TB1            0.147     0.048     32.8%
=========================== ========= ========= ========

After routing the cells take 1.350 mm2 and the bands 49.2% and 51.2%. The plan gives the split by unit
(*Floorplan and clocking*, Compact derivative).

Routing and final timing
------------------------

The detailed router finished with no violation and no antenna violation after repair, on the first clock tree and
on the rebuilt one below. The rebuilt tree changed the global route a little: 129 tracks over on 73 edges, 112 of
them north-south in the 11 um between SB4 and the die's east edge, all with free tracks. The flow's timing of the
final layout that was signed off, on extracted parasitics (``final_timing.log``):

========= ============ =========== ============ ===========
clock     setup, slow  hold, slow  setup, fast  hold, fast
========= ============ =========== ============ ===========
clk       +1.60        +0.16       +3.06        +0.06
ft_clk    +1.51        +0.40       +2.91        +0.13
cfg_clk   +15.71       +0.42       +17.53       +0.14
========= ============ =========== ============ ===========

Hold into the 618 SRAM data and address pins is met by 0.16 ns (slow) and 0.06 ns (fast), with 43 delay cells and
181 hold buffers in the block. The cell counts (``flow/count_cells.py``, without fill and tap cells) were 69,968
after placement, 71,951 after the clock tree and 72,542 after routing, against release 1.0's 69,866 and 72,860.
On the first clock tree they were 72,110 and 72,755, with setup at +1.13 ns and 513 hold and delay cells.

First whole sign-off run
------------------------

The first whole run on this layout (``make signoff-compact`` with ``--record``) passed 28 checks and failed one:

::

   FAIL  clocks       21 of 22 items passed, 828 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.5535 ns (at most 0.5),
           u_axi_mgr.u_read_data.entries[2][53]$_DFFE_PP_/CLK at 2.681, mean 2.128;
           221 of 878 port registers over

The sign-off holds the registers on port paths within 500 ps of their mean clock arrival, where the block has
macros. The late registers were the AXI manager's read-data buffer and some of the reference rows' capture flops,
all in the south row's gap and beside RR1. Their clock came through a chain of small buffers that the tree builder
had placed in the gap to pad that branch (``sg13g2_buf_2`` and three ``sg13g2_buf_1``), and ``flow/macro_clock.tcl``
had hung RR1's leaf buffer on the first of the ``buf_1`` nets, to clock RR1 early. That added 794 um of wire to a
1x buffer, whose delay rose to 0.46 ns with a slew of 0.6 ns, and every register below it arrived about 0.4 ns
late. Release 1.0 made the same kind of move, but onto stronger drivers.

The fix lets a leaf buffer move only to an ancestor driven by an 8x buffer or stronger (``MACRO_CLOCK_MIN_DRIVE`` in
``flow/compact.mk``; without it the script keeps release 1.0's choices, and the block's clock tree rebuilt to the
same DEF). On the rebuilt layout no register of ``clk`` arrives more than 0.087 ns after their mean of 2.069 ns
(slow corner, the flow's extraction), 10 of the 11 macro clock pins still arrive 0.58 to 0.80 ns ahead of their
registers, RR1's 0.37 ns, and setup after routing rose from +1.13 to +1.60 ns.

The run was stopped in its DRC step once the clock tree had to change. Until then every other check had passed,
among them ``ir`` (worst drop 0.15% on VDD and 0.27% on VSS) and ``lvs``. The whole run on the rebuilt layout is
below.

Whole sign-off run
------------------

``make signoff-compact`` with ``--record`` on the rebuilt layout of commit 73d4bca, at eight threads, took 111
minutes, 110 of them in the DRC check with the kit's extra rules:

::

   PASS  clocks       22 of 22 items passed, 767 s
   PASS  lvs          11 of 11 items passed, 2402 s
   PASS  ir           2 of 2 items passed, 2792 s
   PASS  drc          3 of 3 items passed, 6626 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oropesa_isp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan shift simulation (all 8 chains shift, and it fails as it should on chains one flop too long), the
four-state reset run and the outline check (die 5,223,610 um2, 65.2%, aspect 1.409 on the rows) passed beside it.
Figures of the report against release 1.0's late change:

=========================== ==================== ====================
figure                      late change          compact
=========================== ==================== ====================
``die_area_um2``            6,531,089            5,223,610
``core_area_um2``           6,419,490            5,123,793
``utilisation_pct``         not recorded         68.3
``placed_cells``            76,054               75,644
``wire_length_um``          5,797,160            5,566,662
``setup_slack_ns``          +1.155               +1.024
``hold_slack_ns``           +0.078               +0.053
``port_skew_ns``            not recorded         0.089
``power_mw``                67.29                67.42
``ir_drop_pct``             0.23 VDD, 0.27 VSS   0.273 (worst rail)
``router_violations``       0                    0
=========================== ==================== ====================

``make ir-budget`` on the same run's node voltages gives 0.189% on VDD and 0.273% on VSS, within the plan's 1.5%,
and fails as it should with ``--budget 0.1``. ``make compact-equivalence`` proved the final netlist equal to the
late change's RTL, and ``make compact-equivalence-bad`` found the two differences that it must: the inverted
``cfg_ack`` and, against the base's RTL, ``cfg_rdata[0]`` with the threshold registers.

This run's figures were replaced in ``runs/signoff.csv`` by the run from a clean checkout below, after the fill
changed; its layout differs from that run's in the Metal2 fill alone.

Density and fill
----------------

The compact part of ``make density`` (the sign-off's DRC check with the kit's density deck, configuration
``oropesa_isp_compact_density``, four threads) on the GDS of this layout failed a rule that release 1.0 meets:

::

   FAIL  drc          3 of 5 items passed, 2210 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1352.16, 965.79)
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]

Metal2 covered 34.44% of the die, and the fill script's own report gave the same 34.4% (20.4% before fill). Its
grids add 14.0 points of Metal2 here against 24.7 in release 1.0. The nine macros, whose layout holds its own
Metal1 to Metal4 and takes no fill, cover 1.922 mm2: 36.8% of this die against 29.4% of release 1.0's. The rest
is denser too (68.3% against 52% at the start), so more of its Metal2 is wire and less room is left for fill.

Three trial fills of Metal2 alone, with a copy of ``flow/fill.py`` changed for each, gave:

================================================== ============== ===========================================
Metal2 grids                                       global Metal2  kept
================================================== ============== ===========================================
release 1.0's: 0.6 um between pieces               34.4%          no, under the kit's 35%
Metal5's: 0.42 um between pieces, squares to 5 um   35.7%          yes
release 1.0's, 0.42 um from the wires (not 0.6)     36.3%          no, more coupling to every Metal2 wire
Metal5's with 10 um squares first                   36.2%          no, over the kit's 5 um fill width (M2Fil.a2)
================================================== ============== ===========================================

``flow/fill.py`` got the option ``--dense``, which gives the named layers Metal5's grids, and the derivative's
flow passes ``--dense Metal2`` (commit 8bb0f58). The wires keep their 0.6 um from the fill. Without the option the
script draws what it drew: ``make gds eco-gds`` rebuilt both released revisions' GDS, and each equals the one
before, record by record, but the dates of its 359 library and cell headers, while their DEF files and netlists
kept their hashes. The compact part of ``make density`` then gave:

::

   OPEN  drc          3 of 4 items passed, 2601 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
   SIGNOFF PARTIAL oropesa_isp_compact_density (not signed off): 0 passed; open: drc; ...

======== ======== ======== ======== ======== ======== ======== ========= =========
Activ    GatPoly  Metal1   Metal2   Metal3   Metal4   Metal5   TopMetal1 TopMetal2
======== ======== ======== ======== ======== ======== ======== ========= =========
37.06%   23.48%   40.09%   35.74%   37.03%   43.05%   40.73%   29.76%    0.00%
======== ======== ======== ======== ======== ======== ======== ========= =========

Every rule of the deck but TM2.c passes, as for release 1.0, and TM2.c stays listed open under the density
configurations alone (TopMetal2 belongs to the chip). The lowest 800 um window of Metal2 holds 29.4%, over the
kit's local 25%.

From a clean checkout, with ``--record``
----------------------------------------

``make signoff-compact THREADS=8 SIGNOFF_ARGS=--record`` ran in one piece in a fresh clone of commit 8bb0f58, with
``build`` linked to a new, empty folder and an empty home folder. It applied the late change's patch, synthesized
the patched sources (61,364 cells), built the layout to its filled GDS in about 9 minutes, and ran the whole
sign-off with the kit's extra DRC rules, the scan shift simulation, the four-state reset run and the outline check.
It took 108 minutes and exited with 0:

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  clocks       22 of 22 items passed, 832 s
   PASS  lvs          11 of 11 items passed, 2531 s
   PASS  ir           2 of 2 items passed, 3320 s
   PASS  drc          3 of 3 items passed, 6042 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oropesa_isp_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so ``lock`` did not apply there; the release run below compared them.
All 8 scan chains shifted, no handshake output was unknown after reset, both scripts failed as they must on their
bad inputs, and the outline check gave 5,223,610 um2 and 65.2%. The clone's synthesized netlist, final DEF and
final netlist hash equal to those built in the working tree, and its GDS equals the working tree's record by
record but the dates of its 365 library and cell headers. The 17 figures that it wrote equal the rows of the run
above, so ``runs/signoff.csv`` did not change. Of the report's 103 figures, 102 equal those of the run on the
earlier fill; the one that differs is the RTL simulation's wall time (``rtl_simulation_s`` 5.149 and 6.065 s).
``scripts/ir_budget.py`` on this run's node voltages gives 0.189% on VDD and 0.273% on VSS again.

Release run
-----------

``signoff run signoff/oropesa_isp_compact.toml -D eco_src=build/eco/src --release -j 8`` on the working tree's
layout of commit 8bb0f58, which equals the clean checkout's as above, took 53 minutes:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1425 s
   PASS  lvs          11 of 11 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 2712 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oropesa_isp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release of a block over 10,000 cells leaves the extra DRC rules out, so the whole run above is the one that
covers them. ``record`` compared the run's figures with the rows that the whole run wrote and passed all 19 items,
and ``lock`` compared the locked limits. The mutation step left the same three survivors as the late change's
runs (24, 30 and 104; the testbench page of the verification notes gives each). A release run on the layout with
the earlier Metal2 fill had also passed, with 30 checks, before the density run found the Metal2 shortfall.

Release 1.0 kept whole
----------------------

Both released revisions ran the lock, design and bench checks with the current locked limits at commit 31789db
(``signoff run signoff/oropesa_isp.toml --only lock,design,bench`` and the same for ``oropesa_isp_eco`` with the
late change's sources):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 42 s
   SIGNOFF PARTIAL oropesa_isp (not signed off): 3 passed; not run: coverage, mutants, ...

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 39 s
   SIGNOFF PARTIAL oropesa_isp_eco (not signed off): 3 passed; not run: coverage, mutants, ...

PARTIAL is the verdict of any run of some checks alone; the three that ran passed. Their layouts stand as signed
off in release 1.0: the final DEF files and netlists of both hash equal to those of release 1.0's builds after
every change of the shared scripts, and their GDS, rebuilt after the fill script took ``--dense``, equal the
earlier ones record by record but the header dates (Density and fill, above).


Skew of the ``ft_clk`` tree
---------------------------

The flow's final report gives ``ft_clk`` 0.633 ns of skew. That figure is the timer's clock skew report, which takes
the earliest arrival at the fast corner with the early derate (0.388 ns at a south-slice register) and the latest
at the slow corner with the late derate (1.021 ns at a north-slice register), so it spans two corners and both
derates and is no tree's skew. The plan bounds each tree's skew to 0.15 ns, measured as the tree builder measures
it: at the slow corner, on one set of parasitics.

``flow/clock_arrivals.tcl`` takes the clock arrival at every register clock pin of each clock at one corner. On the
released layout, with the sign-off's extraction at the slow corner (the extraction without fill of
``make fast-released-timing``, whose resistances and capacitances do not depend on the period), it gave:

=========== =========== ============ ============ ============ ================================
clock       registers   earliest, ns latest, ns   spread, ns   tree builder's skew, placement
=========== =========== ============ ============ ============ ================================
``clk``     11,587      2.092        2.300        0.208        135.1 ps
``ft_clk``  640         1.033        1.073        0.040        25.4 ps
``cfg_clk`` 86          0.866        0.903        0.037        5.6 ps
=========== =========== ============ ============ ============ ================================

The ``ft_clk`` tree is inside the bound by either figure, so release 1.1's feedthrough paths are as signed off, and
its layout did not change. The ``clk`` tree is inside the bound by the tree builder's figure, the one the plan
names, but its registers' arrivals spread by 0.208 ns on extracted parasitics. The same script gave release 1.0's
late change 0.310 ns for ``clk``, 0.030 ns for ``ft_clk`` and 0.015 ns for ``cfg_clk``, and release 1.0's tree
builder gave its ``clk`` tree 162.5 ps, over the bound. The sign-off's clocks check, which holds the port registers
to 3% of the period or 500 ps of their mean arrival, passed on both releases. Both figures are listed among the
releases' open items.
