Fast grade
==========

The fast grade runs the late change at 115 MHz (8.695 ns) in release 1.0's outline. Its sources were synthesized
afresh at the new period and laid out by the block's flow with the settings of ``flow/fast.mk``. The second layout,
with every pin at release 1.0's place, met the period in the sign-off with +0.78 ns and with its fill extracted with
+0.81 ns, and went on to sign-off. No RTL change, fill change or other lever beyond the flow's settings was needed.

.. image:: fast.png

The flow's optimism
-------------------

Release 1.0's late change reads +1.58 ns in the flow's own final timing and +1.155 ns in the sign-off. We timed its
final layout (this machine's rebuild, whose flow figures equal the release's) with the flow's script
(``flow/stage_timing.tcl``) and with the sign-off's extraction (``scripts/fill_timing.sh``), at both periods:

=============================================================== ============ ============
timing of the late change's final layout, slow corner setup      9.708 ns     8.695 ns
=============================================================== ============ ============
flow, platform via resistance (2 ohms a cut)                     +1.58        +0.57
flow, technology LEF's via resistance (20 ohms a cut)            +1.57        +0.56
sign-off's extraction at nominal capacitance                     not run      +0.570
sign-off's extraction at 1.12 times it, the sign-off's slow RC   +1.155       +0.142
the same with the fill extracted                                 +0.671       -0.342
=============================================================== ============ ============

The 9.708 ns figures of the last two rows are release 1.0's records. The via resistance moves the flow by 0.01 ns.
The slow corner's capacitance scale, which the sign-off's corners check notes ("IHP_rcx_patterns.rules is nominal
only: max and min RC are its capacitance times 1.12 and 0.88"), is the whole 0.43 ns. The plan's review had named
the via resistance; the plan now gives this cause.

The same scale moves the flow's estimates further. On release 1.0's global-routing database at 9.708 ns, the slow
corner's setup slack as the flow estimates it was as below, 1.03 ns lower with the scale; that difference was not
broken down by path. On the grade's layouts the scaled estimate at global routing came within 0.08 ns of the
sign-off's figure (Layouts of the grade).

========================================================== ==========
layer parasitics of the estimate                           slack, ns
========================================================== ==========
platform (``setRC.tcl``)                                    +1.73
platform, LEF's via resistance                              +1.69
platform capacitance times 1.12 at the slow corner          +0.70
both (``flow/layer_rc.tcl``)                                +0.70
========================================================== ==========

The grade's flow takes both, with a setup margin of 0.5 ns for the fill, which cost the late change 0.484 ns at
8.695 ns.

Released layouts at 8.695 ns
----------------------------

``make fast-released-timing`` timed the late change's and the compact derivative's final layouts at 8.695 ns,
without and with their fill, and listed every setup endpoint below +0.2 ns by unit and class. The tables are in the
plan (*Floorplan and clocking*, Fast grade). In short: the late change misses by 0.342 ns with fill on the strip
buffer's read into the luma binning (26 endpoints below +0.2 ns), with 14 endpoints of the strip buffer's writes to
the AXI manager at +0.02 ns; the compact derivative misses by 0.228 ns on the window select into the engines (7)
and by 0.200 ns on the luma binning (13). Without fill each layout has one endpoint below +0.2 ns. The SRAM reads keep
+0.59 ns or more, the AXI inputs +0.49 ns, ``ft_clk`` +1.25 ns with fill.

Layouts of the grade
--------------------

Synthesis at 8.695 ns gave 61,471 cells (12,313 registers), against 61,364 at 9.708 ns. Both layouts used the
block's floorplan, macro rows and power grid. Placed timing is at the slow corner for setup and the fast corner for
hold, with scan flops, clock gates, 5% OCV and uncertainty, before hold repair (``make fast-timing``). The flow's
figures after the tree and global routing are its own, on the grade's layer parasitics. The sign-off's figure is
``setup_slack_ns``; the filled figure is ``scripts/fill_timing.sh`` at the slow corner, functional mode.

=============== ============ ========== ========= ========== ======= ======= ========== ========== ===========
run             pins         placed     after the global     routed  flow,   sign-off   filled     hold, fast
                             setup,     tree      route,     edges   final   setup      setup      (filled)
                             hold       setup     setup      over
=============== ============ ========== ========= ========== ======= ======= ========== ========== ===========
fast-pin-order  release      not read   +0.10     +0.31      8       +0.40   +0.370     +0.209     +0.043
                1.0's order                                                  (fill                 (+0.078)
                                                                             timing)
fast-pin-places release      +0.24,     +0.70     +0.70      6       +0.75   +0.781     +0.805     +0.076
                1.0's places -0.27                                                                 (+0.095)
=============== ============ ========== ========= ========== ======= ======= ========== ========== ===========

All figures are in ns and at the main clock. The router's edges over its adjusted capacity all had free tracks.
The global placer ended at an overflow of 0.096 and 0.094.

The first layout kept release 1.0's order of pins on each edge (``PIN_ORDER``, as the compact derivative does) but
let the placer space them, and 244 of the 800 pins, most of the AXI group, moved by up to 80 um. Its worst path
was the read of the strip buffer's fourth SRAM, ``u_strip_buf.u_sram[3]/A_DOUT[53]`` to ``read_data[245]``, at
+0.370 ns, and +0.209 ns with fill. That met the period, but the grade must keep release 1.0's pins, so the second
layout places each pin at release 1.0's place, layer and size (``PIN_PLACES``, written by ``make pin-places`` into
``flow/fast_pin_places.txt``). All 800 pins of its placed DEF then equal release 1.0's. The worst path became
another SRAM read, SB1's ``A_DOUT[1]`` to ``read_data[65]``, at +0.781 ns, and with fill the AXI write-ready input
into ``u_axi_mgr.axi_wdata`` at +0.805 ns.

.. image:: fast-pin-order.png

The first layout's sign-off figure is the fill timing's extraction without fill, which equals the sign-off's. Its
placed timing was not measured, and it had no sign-off run.

No endpoint of the second layout lies below +0.2 ns, with or without fill (``make fast-endpoints``). Worst slack by
class at the slow corner:

=========================== ============ ============
class                       no fill, ns  fill, ns
=========================== ============ ============
SRAM reads, nine macros     +0.78        +0.81
best-candidate update       +2.59        +2.32
clock-gate enables          +3.21        +2.48
AXI inputs                  +0.88        +0.81
AXI outputs                 +1.34        +1.22
pixel input                 +1.71        +1.54
pixel ready                 +2.06        +1.68
RGB and IR outputs          +2.14        +1.67
RGB and IR ready            +1.59        +1.37
``ft_clk``                  +1.44        +1.27
``cfg_clk``                 +15.00       +14.81
=========================== ============ ============

The flow's own final figure was within 0.03 ns of the sign-off's in both layouts, where release 1.0's was 0.43 ns
over it. Repair on the scaled capacitance had already fixed the paths that the scale moves most.

Released designs kept
---------------------

The constraints now read the period from ``CLK_PERIOD`` and default to 9.708 ns, ``flow/pins.tcl`` places pins from
a file when one is named, and the flow's timing scripts take a layer file when one is named. Each change leaves the
released designs' inputs as they were. On this machine ``make gds eco-gds compact-gds`` was first run at commit
6ca0b4d and gave these final files:

================================ ================================================================
file                             sha256
================================ ================================================================
build/oropesa_isp/final.def      fcef65eeedd9af9d6033d0ba8d90ebe9245554f85a75fa745a097cf7a0e79365
build/oropesa_isp/final.v        badc486199ca771dee73d2925414426b961e48e0c4e74c8846eed4134149865c
build/oropesa_isp_eco/final.def  563b8710b333a8f9f13fbfe6c7013ccb434850990fdbcd6c892f9d55103b1008
build/oropesa_isp_eco/final.v    97f26a0d763ae8514377113042e23d992a1f971eb53dec354908fdf079848e9f
build/oropesa_isp_compact/       8575ef32b897555695fc51ff01d3e3d458b1e15d74e26feb9bd1ddf94ef11380
final.def
build/oropesa_isp_compact/       3732f2e05195954c6faf4702cb8d930b52987fec85ea0083510b365a9d6dbe3c
final.v
================================ ================================================================

After each change of the constraints, the flow's timing scripts and ``flow/pins.tcl``, the same targets ran every
stage whose inputs had changed. Synthesis gave the same netlists, and the floorplan, placement, clock-tree and
global-routing stages the same DEF files, so that the detailed routing's inputs were unchanged and nothing after it
ran again. The late change's ECO stage reads the base's final database and the flow's saved constraints, not the
constraints file, and its reference figures above were made after the constraints' change.

Skipping the unchanged stages showed a fault of the flow's make rules: global routing removed the detailed route's
and final stage's results as well as its own, and since those stages did not run again, the base's and the compact
derivative's final databases were gone and ``make views`` stopped. Global routing now removes only its own results
(commit e01e49d). Both designs' detailed routing and final stages were then run again from their unchanged global
routes, and their final DEF files and netlists came out equal to the hashes above.

Last, ``make gds eco-gds compact-gds`` ran in a fresh clone of commit a145522 with an empty build folder, every
stage from synthesis on. All six final DEF files and netlists came out equal to the hashes above.

The three released designs ran the lock, design and bench checks with the current locked limits, which now hold
the grade's too, at commit a145522 (``signoff run signoff/NAME.toml --only lock,design,bench``, the late change's
and the derivative's with the late change's sources):

::

   oropesa_isp           PASS lock 3 of 3, design 14 of 14, bench 16 of 16
   oropesa_isp_eco       PASS lock 2 of 2, design 14 of 14, bench 17 of 17
   oropesa_isp_compact   PASS lock 3 of 3, design 14 of 14, bench 17 of 17

Each ended SIGNOFF PARTIAL, the verdict of any run of some checks alone.

Sign-off
--------

``make signoff-fast THREADS=8 SIGNOFF_ARGS=--record`` ran in one piece in a fresh clone of commit 313449e, with
an empty build folder and an empty home folder. It synthesized and laid out the grade, with final DEF and netlist
hashes equal to the working tree's, and exited 0 after 63 minutes:

::

   PASS  drc          3 of 3 items passed, 3511 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS oropesa_isp_fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   all 8 chains shift
   scan shift fails, as it should, on chains one flop longer than they are
   four-state reset fails, as it should, when no reset is applied
   die 3015.36 x 2165.94 um, 6531089 um2
   starting utilization 52.0%
   outline and starting utilization within their targets

``lock`` does not apply in the clone, which has no locked limits beside it; the release run below compares them.
The kit's extra DRC rules ran. The run wrote the grade's rows of ``runs/signoff.csv``. Its figures:

=============================== ============================
figure                          sign-off
=============================== ============================
``period_ns``                   8.695
``setup_slack_ns``              +0.781 (slow corner, func)
``hold_slack_ns``               +0.076 (fast corner, func)
``max_delays_ns``               8.695
cells after synthesis           61,462
placed cells                    78,203
cell area                       1.379 mm2 (without macros)
utilization                     54.9%
wire length                     6.05 m
DRC, LVS, router violations     0, 0, 0
power, workload activity        76.04 mW typical
static IR drop                  0.18% VDD, 0.21% VSS
``clock_skew_ns``               0.750
``port_skew_ns``                0.434
throughput                      2.0 pixels a cycle
search                          184.9 cycles a block
=============================== ============================

The three mutant survivors are the late change's (24, 30 and 104).

Release run
-----------

``make signoff-fast THREADS=8 SIGNOFF_ARGS=--release`` on the same layout, built in the working tree at commit
a145522 with the locked limits beside it, exited 0 after 35 minutes:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 2071 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oropesa_isp_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
   all 8 chains shift
   outline and starting utilization within their targets

A release of a block over 10,000 cells leaves the kit's extra DRC rules out ("the kit's extra rules were not run:
this is a release of over 10,000 cells"), so the whole run above is the one that covers them. ``record`` compared
the run's figures with the rows that the whole run wrote.

Density
-------

The grade's fill is the block's. The fast part of ``make density`` (the sign-off's DRC check with the kit's density
deck, ``signoff/oropesa_isp_fast_density.toml``) ran in 29 minutes at commit a145522:

::

   OPEN  drc          3 of 4 items passed, 1756 s
           fail rule/TM2.c: ... [open: TopMetal2 global density 0.00% against the kit's 25%: ...]
   Metal2     Density % = 40.97%  [Min = 35.00%,  Max = 60.00%]

Every rule but TM2.c passed; TM2.c is the row listed open for every density configuration, since TopMetal2 is the
chip's. The global figures of each layer are in the integration notes. The worst Metal2 window is 28.5% after fill
by the fill's own report, so the fill lever of the plan keeps its room.

Clock trees of the grade
------------------------

The tree builder gave ``clk`` 119.9 ps of skew, ``ft_clk`` 9.0 ps and ``cfg_clk`` 5.6 ps, inside the plan's bound
of 0.15 ns a tree, with latencies of 2.16 to 2.28, 0.83 and 1.07 ns. On the sign-off's extraction at the slow
corner ``make clock-arrivals`` gave:

=========== =========== ============ ============ ============
clock       registers   earliest, ns latest, ns   spread, ns
=========== =========== ============ ============ ============
``clk``     11,587      2.139        2.926        0.787
``ft_clk``  640         0.832        0.861        0.028
``cfg_clk`` 86          1.111        1.115        0.005
=========== =========== ============ ============ ============

98% of the ``clk`` registers lie between 2.15 and 2.35 ns, about a median of 2.23 ns. The tail is one branch:
``clkbuf_10_30__f_clk`` stands 400 um south of its parent, across the middle macro row, and drives six leaves on
both sides of the row (``clkbuf_leaf_123_clk`` to ``clkbuf_leaf_128_clk``). Their 46 registers arrive after 2.4 ns,
up to 0.7 ns after the median, among them the capture registers of SB3 (``u_strip_buf.read_data[243]`` to
``[256]``) and part of the strip buffer's write stream and the AXI manager. The sign-off's own ``clock_skew_ns`` reads 0.750 ns. Its clocks check, which
holds the port registers to 3% of the period or 500 ps of their mean arrival, passed, and setup and hold are met
at both corners, so the grade stands as signed off, but the ``clk`` tree is over the plan's bound on extracted
parasitics and is listed open. Release 1.0's trees read 0.310 ns and release 1.1's 0.208 ns by the same script.
The layout was not changed for it.

Hold margins
------------

``make fast-margins`` on the fast-corner parasitics of the whole run (the clone's, from the same DEF) gave the
tightest hold at a port on ``axi_rdata[22]`` (+0.113 ns), and inside the block at the SRAM data inputs, +0.076 ns at
SB4's ``A_DIN[21]``, with +0.081 ns at the address pins. The table by interface is in the integration notes.

Equivalence
-----------

``make fast-equivalence`` proved the grade's final netlist equal to the late change's RTL: "Verdict: EQUIVALENT
(exit 0)". ``make fast-equivalence-bad`` ran the two proofs that must fail: the netlist with its ``cfg_ack`` buffer
made an inverter, and the netlist against the base's RTL, whose threshold and ``ID`` differ. Both ended
"Verdict: NOT-EQUIVALENT (exit 1)", the first naming the inverter on ``cfg_ack``.
