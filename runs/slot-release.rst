Slot-release mend: the fault, its test and the four layouts
===========================================================

The strip buffer released an on-frame band's line slots from the position of the band's last beat at the IR output,
not from that beat being taken. While the beat waited, the slot table cleared ``need_block`` again in every cycle,
also for a slot that the input had just allocated to a line of the next band, and sixteen lines later the input
overwrote that line before its band was read: the IR output took pixels of a later line. The mend
(``rtl/strip_on_blocks.sv``, band release) takes the release only in the cycle that the beat is taken. Every
released layout carried the fault, so all four designs are laid out again from the mended sources. This record
gives the test, the layouts and their sign-off runs.

The other releases of the strip buffer and the units round it were read for the same fault: the window's line
release (``row_done`` includes the beat's handshake), the write stream's raw-line release (``read_grant``), the
ring's word release (``consume``), the differencing unit's slot release (a read issue, which never waits) and the
search's block release (the vector queue's handshake). None releases from a position alone.

The test
--------

The testbench run ``ir_backpressure`` plays the ``noref`` case (64 x 132, on, off, on, 17 bands a frame) at full rate
with the IR sink ready in half of the cycles at random, and fails if the input never waited. ``design.json`` lists
it after ``backpressure``, and the late change's patch lists it with ``+eco``. The run's own binary, built by the
sign-off's bench check, with ``+seed=N``:

====== ==================================== ===========================
seed   sources before the mend (5469b98^^)   mended sources
====== ==================================== ===========================
1      BENCH FAIL, 428 wrong IR beats        BENCH PASS
2      BENCH FAIL, 59                        BENCH PASS
3      BENCH FAIL, 46                        BENCH PASS
4      BENCH FAIL, 287                       BENCH PASS
5      BENCH FAIL, 122                       BENCH PASS
6      BENCH FAIL, 221                       BENCH PASS
7      BENCH FAIL, 314                       BENCH PASS
8      BENCH FAIL, 338                       BENCH PASS
====== ==================================== ===========================

With seed 1 the first wrong beat before the mend is IR beat 904 (frame 0, block 7, beat 8), 0x276fc6 where
0x7ca62d is due. The sign-off's ``--only lock,design,bench`` on the base failed ``ir_backpressure`` alone before
the mend (16 of 17 bench items) and passed 17 of 17 after it; on the late change it passed all 18 bench items
after it, with the figures of the other runs unchanged (``bench_cycles`` 52,816 base and 52,829 late change).

The sign-off's design rule allows twelve bench runs. The base lists twelve; the late change's patch, a locked file,
lists thirteen, so the design check of the late change, the compact derivative and the fast grade fails its item
``bench/runs``, while their bench, gate-level and mutation checks run all thirteen. ``signoff/pending`` lists the
item under ``oropesa_isp_*``, so their whole runs end SIGNOFF OPEN and no release run of them can pass.

Layouts
-------

Each design was laid out from synthesis, the late change again as its ECO on the base's new routed database: the
compact derivative and the fast grade with the flow of commit 64acfc5, the base with that of commit e1cda1a and the
late change with that of commit 32af168 (the commits between change no input of the other layouts). Flow timing of
the final layouts on extracted parasitics (``final_timing.log``), worst ``clk`` slack in ns:

================= ================= ================= =========================================
design            setup, slow       hold, fast        notes
================= ================= ================= =========================================
base              +1.37             +0.08             release 1.0: +1.58, +0.08
late change       +1.37             +0.08             ECO: 91 cells added (84 threshold, 7 ID)
compact           +1.48             +0.04             release 1.1: +1.60, +0.06
fast grade        +0.64             +0.06             release 1.3: +0.64, +0.01
================= ================= ================= =========================================

Two faults showed in the sign-off's checks of the first base and late-change layouts, and each got a stage of its
own before the whole runs:

- The base's electrical check failed: 17 drivers over their 300 fF limit at the slow corner on extraction
  (``input290`` 430.7 fF, the ``pix_data`` port buffers and their rebuffers, and one inverter of the search) and 3
  pins over the slew limit on the same nets. The flow repairs on placement estimates at nominal capacitance, and the
  sign-off takes 1.12 times the extracted capacitance at the slow corner. ``flow/electrical_repair.tcl`` (commit
  e1cda1a), a stage between routing and the final database, resized the 17 cells one drive up (16 buffers to
  ``sg13g2_buf_2``, one ``sg13g2_inv_1`` to ``inv_2``); with fill taken out 10 um round them the placer took one
  2,337 um away, with 20 um the farthest moved 24.8 um. The sign-off's electrical and slack checks then passed (19
  of 19, 39 of 39; setup +1.225 ns, hold +0.064 ns).
- The late change's electrical check then failed one fanout item at every corner and mode:
  ``running_sad[11]`` of engine 0 drives eight base pins, and beside the fanout buffer that took the cone's pins the
  net kept nine loads. The buffer now also takes the base pins over the count (commit 32af168); the ECO still adds
  91 cells and moves none, and the frozen (8 of 8) and electrical (19 of 19) checks passed.

The fast grade's clock flow needed two mends on the new placement (commit 64acfc5). A clock gate copied for
registers of another region stood at their middle, which for registers on both sides of the middle macro row lay
inside the row, where no tree is, and the root script stopped. After routing, one pad chain stood in a dense spot
where a window of 10 um of fill gave no room, and the placer took one pad 1,456 um away: that run's south-east tree
came out 1.9 ns late, with hold at -0.45 ns at the fast corner over 219 endpoints. With the window doubled until no
pad moves more than 50 um (the third try, 40 um, moved one 28.4 um), the round gave:

======== ============= ========= ========= ========= =========
corner   region        registers earliest  latest    spread
======== ============= ========= ========= ========= =========
slow     north         3,810     2.346     2.597     0.251
slow     south_west    1,995     2.520     2.721     0.201
slow     south_channel 1,039     2.365     2.587     0.222
slow     south_east    4,837     2.360     2.564     0.204
slow     whole ``clk`` 11,687    2.346     2.721     0.375
======== ============= ========= ========= ========= =========

These are the flow's own extraction after its balance round. The new placement gives 34 copied clock gates against
release 1.3's 13 (the search's gates stand in the south-east, most of their registers in the south-west and north)
and three region trees against four; the region trees spread 0.20 to 0.25 ns against 0.12 to 0.14 ns in release
1.3, and the whole ``clk`` 0.375 ns against 0.168 ns. The spare groups number 100 (1,900 cells, 23,950 um2), and
every cell has one within reach (``make fast-spares``).

The grade's final netlist, with its 34 copied clock gates folded into their originals, is EQUIVALENT to the late
change's mended RTL (``make fast-equivalence``).

Whole sign-off runs
-------------------

Each whole run is ``make signoff-<design> THREADS=8 SIGNOFF_ARGS=--record`` in the working tree, with the kit's
extra DRC rules, and the scan shift simulation, the four-state reset run and the outline check after it. Their
figures are in ``runs/signoff.csv``.

Compact derivative, layout of commit 64acfc5 (final DEF 20b67c11), 101 minutes:

::

   OPEN  design       13 of 14 items passed, 2 s
           fail bench/runs: 13 runs (at most 12) [open: ...]
   PASS  bench        18 of 18 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  slack        39 of 39 items passed, 474 s
   PASS  gatesim      26 of 26 items passed, 1150 s
   PASS  lvs          11 of 11 items passed, 2464 s
   PASS  mutants      2 of 2 items passed, 3270 s
   PASS  drc          3 of 3 items passed, 6032 s
   SIGNOFF OPEN oropesa_isp_compact (not signed off): 28 passed; open: design; not applicable: frozen, rebuilt,
   levels, faults, record

Every other check passed. The mutation check caught 28 of 30 over all modules (93.3%) and 19 of 20 in control
logic (95%); the survivors are 24, 30 and 104, as before. All 8 scan chains shifted, no handshake output was unknown
after reset, and the outline check gave 5,223,610 um2 and 65.2%; the scan and four-state scripts failed, as they
must, on their bad inputs.

Fast grade, layout of commit 64acfc5 (final DEF d2c9f311), 117 minutes:

::

   OPEN  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12) [open: ...]
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed, 567 s
   PASS  slack        39 of 39 items passed, 572 s
   PASS  gatesim      26 of 26 items passed, 955 s
   PASS  lvs          11 of 11 items passed, 2454 s
   PASS  mutants      2 of 2 items passed, 3527 s
   PASS  ir           2 of 2 items passed, 4019 s
   PASS  drc          3 of 3 items passed, 7025 s
   SIGNOFF OPEN oropesa_isp_fast (not signed off): 28 passed; open: design; not applicable: frozen, rebuilt,
   levels, faults, record

Setup +0.622 ns at the slow corner and hold +0.025 ns at the fast corner, at 8.695 ns; 80,920 placed cells, 55.4%
utilization, 5.88 m of wire, 77.43 mW with the workload, of it 18.75 mW in the clock trees, static IR drop 0.18%.
The mutation check caught 27 of 30 and 19 of 20 (survivors 3, 24, 30 and 104, as in release 1.3). All 8 scan
chains shifted, no handshake output was unknown after reset, and the outline check gave 52.0% at 1.400:1.

``make clock-arrivals`` on this run's parasitics (picture ``mend-fast-clk.png``):

======== ============================== =========== ================= ======================
corner   ``clk`` registers              spread      median insertion  release 1.3
======== ============================== =========== ================= ======================
slow     11,687, 2.346 to 2.721 ns      0.375 ns    2.499 ns          0.168 ns, 2.126 ns
fast     11,687                         0.169 ns    1.107 ns          0.101 ns
======== ============================== =========== ================= ======================

Four SRAM clock pins lead their registers by less than 0.6 ns at the slow corner (``u_strip_buf.u_sram[3]`` 0.521,
``u_ref_rows.g_sram[0]`` 0.571, ``u_ir_diff.u_sram[1]`` B_CLK 0.584, ``u_strip_buf.u_sram[0]`` 0.597 ns), and the
clock trees take 18.75 mW against the plan's ceiling of 18.03 mW. These stand in ``signoff/pending``; the median
insertion delay of 2.499 ns is over release 1.2's 2.23 ns, which the plan also asks, and no script checks it.

The fast grade with its GDS fill extracted (``scripts/fill_timing.sh`` as ``make fill-timing`` runs it; the
extraction without fill equals the whole run's nets, resistances and capacitances):

======== ====== ======= ========== ========
corner   mode   check   no fill    fill
======== ====== ======= ========== ========
slow     func   setup   +0.622     +0.506
fast     func   hold    +0.025     +0.069
slow     shift  setup   +1.886     +1.244
fast     shift  hold    +0.025     +0.069
======== ====== ======= ========== ========

The other designs the same way, worst setup at the slow corner and hold at the fast corner in either mode, without
and with fill (their extractions were not compared with their whole runs', which had not ended):

============ ================== ==================
design       setup              hold
============ ================== ==================
base         +1.225, +0.790     +0.064, +0.061
late change  +1.225, +0.790     +0.064, +0.061
compact      +1.468, +1.287     +0.057, +0.070
============ ================== ==================


The flow's own equivalence runs on the mended layouts (flow of commit 32af168): ``make fast-equivalence`` EQUIVALENT with
34 copies folded, ``make fast-equivalence-bad`` NOT-EQUIVALENT in both runs (exit 1, as it must), ``make
fast-fold-bad`` refusing the copy on ``scan_en`` and the copy on ``ft_clk``; ``make eco-equivalence`` and ``make
compact-equivalence`` EQUIVALENT, and their ``-bad`` runs NOT-EQUIVALENT in each of their two runs.

Base, layout of commit e1cda1a (final DEF 50310c4c), about 115 minutes (DRC 6,690 s):

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  electrical   19 of 19 items passed, 412 s
   PASS  slack        39 of 39 items passed, 426 s
   PASS  lvs          11 of 11 items passed, 2112 s
   PASS  mutants      2 of 2 items passed, 4055 s
   PASS  ir           2 of 2 items passed, 4291 s
   PASS  drc          3 of 3 items passed, 6690 s
   SIGNOFF PASS oropesa_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.225 ns at the slow corner, hold +0.064 ns at the fast corner, 76,903 placed cells, 54.7% utilization,
67.69 mW with the workload, static IR drop 0.23%. Mutants 28 of 30 and 19 of 20 (survivors 24, 30, 104). All 8 scan
chains shifted, no handshake output was unknown after reset, and the outline check gave 52.0% at 1.400:1.

Late change, layout of commit 32af168 (final DEF 4a3c99a5), 121 minutes (DRC 7,202 s), run at commit f5292c9:

::

   OPEN  design       13 of 14 items passed, 3 s
           fail bench/runs: 13 runs (at most 12) [open: ...]
   PASS  bench        18 of 18 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 462 s
   PASS  slack        39 of 39 items passed, 475 s
   PASS  frozen       8 of 8 items passed, 608 s
   PASS  gatesim      26 of 26 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1585 s
   PASS  lvs          11 of 11 items passed, 2703 s
   PASS  ir           2 of 2 items passed, 3042 s
   PASS  drc          3 of 3 items passed, 7202 s
   SIGNOFF OPEN oropesa_isp_eco (not signed off): 29 passed; open: design; not applicable: rebuilt, levels, faults,
   record

Setup +1.225 ns at the slow corner and hold +0.064 ns at the fast corner, as the base's; 76,994 placed cells,
54.7% utilization, 67.70 mW with the workload, static IR drop 0.23% (0.188% VDD, 0.227% VSS by ``scripts/ir_budget.py``
on its folder). The frozen check against the base's final DEF counts 91 cells added and none removed, resized or
moved, and 157 nets rerouted. Mutants 28 of 30 and 19 of 20 (survivors 24, 30, 104); ``bench_cycles`` 52,829. All 8
scan chains shifted, no handshake output was unknown after reset, and the outline check gave 52.0% at 1.400:1. The
extraction without fill of the late change's fill timing equals this run's SPEF (compared afterwards as the script
compares).

A first attempt at this run was stopped after 76 minutes by the machine's out-of-memory handler, which ended the
sign-off's own process while three density runs (below) ran beside its DRC; every check that had ended by then had
passed. The run above was made again; density runs beside it were started with a higher out-of-memory score and
stopped when free memory fell under 3 GB, and were made again after it.

Integration evidence on the mended layouts
------------------------------------------

These ran on the layouts above, in the tree of commit f5292c9 or of the later commits of this record, which change
documents alone; the integration notes give their figures.

- ``make margins``, ``make compact-margins`` and ``make fast-margins`` (hold at the ports and SRAM inputs on each
  whole run's fast-corner parasitics): the worst is the sign-off's own hold slack in each design, ``scan_in[2]``
  +0.064 ns on the base, ``scan_in[3]`` +0.057 ns on the compact derivative and ``A_DIN[57]`` of
  ``u_strip_buf.u_sram[3]`` +0.025 ns on the fast grade. ``make margins`` also wrote the late change's site report
  (``build/oropesa_isp/eco_site.log``).
- ``make ir-budget``: the compact derivative 0.209% VDD and 0.224% VSS, the fast grade 0.178% and 0.179%, every rail
  within the plan's 1.5%.
- ``make views`` for all four designs, with each model's read-back check, and ``make views-compare``: base against
  late change 26.0, 15.0 and 8.5 ps at most at the slow, typical and fast corners (1, 0 and 2 tables with index
  points of their own); the late change against the compact derivative 411, 360 and 389 such tables and up to
  2.28 ns, and against the fast grade 402, 360 and 364 and up to 1.40 ns. ``make fast-views-compare`` was not run:
  release 1.3's views are not in the build folder.
- ``make fast-endpoints``: setup by interface at 115 MHz, the worst the AXI inputs, +0.622 ns without fill and
  +0.506 ns with it.
- ``make fast-spare-trial`` and its frozen checks (``runs/fast-spare-trial.rst``, On the mended layout): the change
  on groups g026 and g025, frozen 11 of 11 items passed, its bad copy failing as it must.
- ``make density``'s four configurations, each run as its recipe runs it (``--only drc``), the base's first and
  the other three side by side after the late change's whole run: every rule of the kit's density deck and the
  main rules passed but TM2.c (TopMetal2 0.00%, listed in ``signoff/pending``), in 3,449, 3,665, 3,069 and 3,673 s
  (base, late change, compact, fast), with ten global figures each; Metal2 41.30%, 41.29%, 35.38% and 40.81%.
- The extraction without fill of ``make fill-timing`` was compared with the whole runs' SPEF after they ended, as
  the script itself compares (the body after ``*L_UNIT``, with the whole run's report naming the same DEF): equal
  for the base and the compact derivative, as for the fast grade in the script's own run.

The density runs, in the order base, late change, compact derivative, fast grade:

::

   OPEN  drc          3 of 4 items passed, 3449 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1507.68, 1082.97) ...
   OPEN  drc          3 of 4 items passed, 3665 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1507.68, 1082.97) ...
   OPEN  drc          3 of 4 items passed, 3069 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1352.16, 965.79) ...
   OPEN  drc          3 of 4 items passed, 3673 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1507.68, 1082.97) ...

More balance rounds on the fast grade, tried and not taken
----------------------------------------------------------

The fast grade's ``clk`` spread of 0.375 ns comes mostly from one round's overshoot: of its 11,687 registers, 98% lie
within 2.378 to 2.597 ns at the slow corner, and the 111 latest (2.65 to 2.72 ns) are whole leaves of the
south-west tree's ungated part, below the root that the balance round after routing padded by 0.200 ns on estimates
(``sg13g2_buf_4``, ``sg13g2_buf_4``, ``sg13g2_buf_1``): on extraction the south-west region's earliest register
rose by 0.378 ns in that round. The round's
script (``flow/clock_route_balance.tcl``) was run for three more rounds outside the build, from the layout's last
balance database, each with the flow's extraction and ``flow/clock_arrivals.tcl`` after it, with the pad displacement limit
raised from 50 to 80 um from the third round on (at 50 um the third round stopped: one pad found no place nearer
than 58.8 um even with 80 um of fill taken out round it):

====== ================== ========== ============ ===========================================
rounds ``clk`` registers  spread     median       pads in the round
====== ================== ========== ============ ===========================================
1      2.346 to 2.721     0.375      2.499        11 (the layout's own)
2      2.472 to 2.739     0.267      2.681        6
3      2.576 to 2.772     0.197      2.691        5
4      2.616 to 2.798     0.182      2.706        6
====== ================== ========== ============ ===========================================

Slow corner, ns. Each round pads the branches that are early against the latest register, so the latest rises with
every overshoot and the median insertion delay with it: four rounds would halve the spread but still miss the plan's
0.15 ns, and would take the median 0.21 ns further over release 1.2's 2.23 ns, with more tree power. The layout keeps
its one round, and both targets stay listed as missed. A balance that can also take a pad back from a branch that
came out late was not written.

Whole runs with the IR back-pressure case in noref
--------------------------------------------------

The locked testbench and the late change's patch later moved the IR back-pressure case into the last phase of
``noref`` (commit d2c0dd0), so the base lists eleven bench runs and the late change twelve, and every design needs
its whole run again. The layouts of the base, the late change and the compact derivative are those above; the fast
grade's is release 1.3's with the mend in metal alone (``runs/fast-mend.rst``).

Base, layout of commit e1cda1a (final DEF 50310c4c), ``make signoff-base THREADS=8 SIGNOFF_ARGS=--record`` at commit
b2322fc, 121 minutes (DRC 6,879 s):

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  electrical   19 of 19 items passed, 466 s
   PASS  slack        39 of 39 items passed, 482 s
   PASS  gatesim      22 of 22 items passed, 1118 s
   PASS  lvs          11 of 11 items passed, 3501 s
   PASS  ir           2 of 2 items passed, 3623 s
   PASS  mutants      2 of 2 items passed, 4380 s
   PASS  drc          3 of 3 items passed, 6879 s
   SIGNOFF PASS oropesa_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of the base's earlier whole run (``runs/signoff.csv`` did not change): setup +1.225 ns at
the slow corner, hold +0.064 ns at the fast corner, 67.69 mW, static IR drop 0.23%, mutants 28 of 30 and 19 of 20
(survivors 24, 30, 104). All 8 scan chains shifted, no handshake output was unknown after reset, and the outline
check passed. The 38 input files that the run's report lists have the same content at commit c432efc, the commit of
the fast grade's run below.

Fast grade, layout of commit fbca5c1 (final DEF a83900f3: release 1.3's with the mend in metal alone,
``runs/fast-mend.rst``), ``make signoff-fast THREADS=8 SIGNOFF_ARGS=--record`` at commit c432efc, 118 minutes (DRC
6,777 s): SIGNOFF PASS, 30 passed, with the frozen check against release 1.3's final DEF (11 of 11; 0 cells added,
removed, resized or moved, 5 nets rerouted). Setup +0.674 ns, hold +0.010 ns, 76.77 mW, clock trees 18.24 mW,
static IR drop 0.178%, mutants 27 of 30 and 19 of 20: release 1.3's figures. The scan shift, four-state and outline
checks passed after it.

Compact derivative, layout of commit 64acfc5 (final DEF 20b67c11), ``make signoff-compact THREADS=8
SIGNOFF_ARGS=--record`` at commit c432efc (documents of later commits in the working tree), 106 minutes (DRC 6,048
s): SIGNOFF PASS, 29 passed. Its figures equal those of its earlier whole run (``runs/signoff.csv`` did not change):
setup +1.468 ns, hold +0.057 ns, 67.65 mW (clock trees 14.99 mW), static IR drop 0.22%, mutants 28 of 30 and 19 of
20. The scan shift, four-state and outline checks passed after it.

Late change, layout of commit 32af168 (final DEF 4a3c99a5), ``make signoff-eco THREADS=8 SIGNOFF_ARGS=--record`` at
commit 6bd7c2c, 119 minutes (DRC 7,102 s):

::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  electrical   19 of 19 items passed, 361 s
   PASS  slack        39 of 39 items passed, 371 s
   PASS  frozen       8 of 8 items passed, 545 s
   PASS  gatesim      24 of 24 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 1383 s
   PASS  lvs          11 of 11 items passed, 3225 s
   PASS  ir           2 of 2 items passed, 4818 s
   PASS  drc          3 of 3 items passed, 7102 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS oropesa_isp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO stays within its limits (goals: 91 cells added of at most 200, 0 moved of at most 500), and the frozen check
against the base's final DEF counts no cell removed, resized or moved and 157 nets rerouted. Its figures equal those
of its earlier whole run (``runs/signoff.csv`` did not change): setup +1.225 ns at the slow corner, hold +0.064 ns at
the fast corner, 67.70 mW with the workload (clock trees 15.13 mW), static IR drop 0.188% VDD and 0.227% VSS,
mutants 28 of 30 and 19 of 20 (survivors 24, 30 and 104). All 8 scan chains shifted, no handshake output was unknown
after reset, and the outline check passed.

The files that the base's, the compact derivative's and the fast grade's runs above read (38, 38 and 39 files, by
the hashes in their reports) have the same content at commit 6bd7c2c, so all four designs passed with the same
inputs as the late change's run.

Base again, the same layout, ``make signoff-base THREADS=8 SIGNOFF_ARGS=--record`` at commit 6bd7c2c in a working
tree of that commit beside the main one, with the same build folder, 137 minutes (DRC 8,173 s; a density run shared
the machine in its last quarter of an hour):

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  electrical   19 of 19 items passed, 428 s
   PASS  slack        39 of 39 items passed, 435 s
   PASS  gatesim      22 of 22 items passed, 1301 s
   PASS  lvs          11 of 11 items passed, 2668 s
   PASS  mutants      2 of 2 items passed, 5057 s
   PASS  ir           2 of 2 items passed, 5390 s
   PASS  drc          3 of 3 items passed, 8173 s
   SIGNOFF PASS oropesa_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of its run at commit b2322fc (``runs/signoff.csv`` did not change), and the scan shift,
four-state and outline checks passed after it.

Compact derivative again, the same layout, ``make signoff-compact THREADS=8 SIGNOFF_ARGS=--record`` at commit 6bd7c2c
in a working tree of that commit with the same build folder, which built nothing before the sign-off, 92 minutes
(DRC 5,523 s):

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  electrical   19 of 19 items passed, 496 s
   PASS  slack        39 of 39 items passed, 517 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  lvs          11 of 11 items passed, 2413 s
   PASS  mutants      2 of 2 items passed, 2966 s
   PASS  ir           2 of 2 items passed, 3063 s
   PASS  rtl          7 of 7 items passed, 3273 s
   PASS  drc          3 of 3 items passed, 5523 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS oropesa_isp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of its run at commit c432efc (``runs/signoff.csv`` did not change): setup +1.468 ns, hold
+0.057 ns, 76,326 placed cells, 67.65 mW (clock trees 14.99 mW), mutants 28 of 30 and 19 of 20. All 8 scan chains
shifted, no handshake output was unknown after reset, and the outline check passed.

Fast grade again, the same layout, ``make signoff-fast THREADS=8 SIGNOFF_ARGS=--record`` at commit 6bd7c2c in the same
working tree, after the compact derivative's run, 125 minutes (DRC 7,467 s). Before the sign-off the make target
wrote the change file of the mend in metal alone again and nothing downstream of it was rebuilt:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  electrical   19 of 19 items passed, 480 s
   PASS  slack        39 of 39 items passed, 492 s
   PASS  frozen       11 of 11 items passed, 728 s
   PASS  gatesim      24 of 24 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1594 s
   PASS  lvs          11 of 11 items passed, 3054 s
   PASS  ir           2 of 2 items passed, 4021 s
   PASS  rtl          7 of 7 items passed, 4025 s
   PASS  drc          3 of 3 items passed, 7467 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS oropesa_isp_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against release 1.3's final DEF counts no cell added, removed, resized or moved and 5 nets
rerouted. The figures equal those of its run at commit c432efc (``runs/signoff.csv`` did not change): setup +0.674
ns, hold +0.010 ns, 80,229 placed cells, 76.77 mW (clock trees 18.24 mW), static IR drop 0.178%, mutants 27 of 30
and 19 of 20 (survivors 3, 24, 30 and 104). All 8 scan chains shifted, no handshake output was unknown after reset,
and the outline check passed. All four designs thus have whole runs with SIGNOFF PASS at commit 6bd7c2c.
