Fast grade, tape-out revision: the clk tree and the spares
==========================================================

.. image:: fast-1.3-clk.png

Release 1.3 lays the fast grade out again with a ``clk`` tree of one tree per macro-row region, a trunk of the
block's own and spare-cell groups. This record gives the cause of release 1.2's spread, every attempt at the tree
with its figures on the sign-off's extraction, and the spares. Every spread below is the registers' clock arrival,
latest minus earliest, from ``flow/clock_arrivals.tcl`` on an extraction made as the sign-off makes it (OpenRCX with
the kit's rules, capacitance 1.12 and 0.88 times nominal at the slow and fast corners), at 8.695 ns.

Release 1.2's tree
------------------

On the parasitics of release 1.2's whole sign-off run (``make clock-arrivals`` on its database, rebuilt from commit
a145522):

======== =========== ========= ========= ========= =========================
corner   registers   earliest  latest    spread    median insertion delay
======== =========== ========= ========= ========= =========================
slow     11,587      2.139     2.926     0.787     2.226
fast     11,587      0.927     1.399     0.472     0.972
======== =========== ========= ========= ========= =========================

By region the north band spreads 0.787 ns and the south-east part 0.554 ns, and both carry the tail. By gate every
gated group stays within 0.103 ns; the registers behind no gate span the whole 0.784 ns. The tail is one branch.
``scripts/clock_net_route.py`` and ``flow/clock_net_report.tcl`` on the routed DEF and the tree stage:

========================== ====== ======== ==================== ====== ========= ===========
net                        pins   routed   Metal4 / Metal5 (um) vias   Steiner   routed /
                                  (um)                                 at tree   Steiner
========================== ====== ======== ==================== ====== ========= ===========
``clknet_9_14_0_clk``      3      2,081    492 / 1,589          22     584       3.56
(parent)
``clknet_10_30__f_clk``    7      2,361    545 / 1,813          42     688       3.43
six leaves                 8-9    68-114   Metal2 and Metal3    16-25  63-116    1.01-1.08
========================== ====== ======== ==================== ====== ========= ===========

The branch buffer stands at (1,802, 898) um, south of the middle macro row, and its parent and two of its six leaves
(127 and 128) north of it. Over the macros only Metal5 is free and it runs east-west, so both nets go west through
the channel and back. On the slow extraction the parent's wire to the branch takes 0.181 ns (its sibling 0.028),
the branch buffer drives 0.291 pF of wire in 0.263 ns, and the wire to the two northern leaves takes 0.231 ns with a
slew of 0.454 ns. Their 14 registers (46 with the southern leaves under the same branch) arrive at 2.925 ns, the
sibling branch's at 2.34 to 2.39 ns. At the tree stage the flow priced the same nets at 0.105 and 0.091 pF and saw
leaves 127 and 128 only 0.09 ns late. Without the branch's 46 registers the tree still spreads 0.254 ns.

.. image:: fast-1.2-clk.png

Attempts
--------

Each attempt was laid out to GDS by ``make fast-gds`` and measured on its final DEF as above. The region trees,
the trunk and the root pads of the tree stage are common to all from A on.

==== ============================================================= ============ ============ ===========
run  what changed                                                  slow (ns)    fast (ns)    median,
                                                                                             slow (ns)
==== ============================================================= ============ ============ ===========
1.2  one tree over the whole clock                                 0.787        0.472        2.226
A    three region trees (north with the channel and east column;   0.186        0.124        1.737
     south band west and east of the channel's east side), trunk,
     root pads on placement parasitics; no spares
B    A, with the root pads chosen again on the global route's      0.283        0.167        1.800
     parasitics
C    A, with the root pads chosen again after detailed routing on  0.485        0.263        1.900
     the layout tool's own extraction in the flow's session
D    A, with the roots balanced after routing in rounds on the     0.129        0.105        1.721
     sign-off's extraction, measured apart; no spares
E    D with the spare cells and the SRAM clock pads                0.270        0.121        1.588
F    E, pads after routing on every branch early by more than      0.293, 0.170 (rounds)     -
     0.05 ns, three rounds                                         0.172, 0.195
G    E without the builder's non-default rule, branches early by   0.304, 0.168 (rounds)     -
     more than 0.08 then 0.10 ns, two rounds                       0.282
H    G, with the spare flops hung on tree leaves after the builder 0.240, 0.425 (rounds)     -
     and only branches of 100 registers or more
1.3  G with one round, branches of 100 registers or more early by  0.168        0.101        2.126
     more than 0.10 ns
==== ============================================================= ============ ============ ===========

A took the tail away: the north band, the south-west and the south-east trees each spread 0.09 to 0.12 ns, and the
median insertion fell from 2.226 to 1.737 ns, but the north tree's registers came 0.08 ns after the south trees'.
The roots had been padded on placement parasitics, which price the trees' wires otherwise than extraction.

B and C chose the roots' pads again on better parasitics and made the spread worse. The global route's parasitics
moved each tree's mean by 0.1 ns or more between two rounds in which only another root's pads changed, and the
layout tool's own extraction, read in the flow's session after detailed routing, set the trees 0.5 to 0.9 ns apart
from the sign-off's.

D measures each round on the sign-off's extraction in a session of its own, passes the trees' mean arrivals to the
layout tool, and pads or unpads the roots towards their average. Three rounds converged to means of 1.715, 1.728 and
1.722 ns, and the whole clock to 0.129 ns at the slow corner and 0.105 ns at the fast one. That layout held no
spare cells.

E added the spare cells and SRAM clock pads to D's flow. The tree builder's north tree then came out in two groups
on extraction: 1,231 registers at 1.40 to 1.47 ns and the rest at 1.60 to 1.67 ns. The early group hangs below one
inverter branch at the top of the tree (``clkbuf_leaf_0_clock_north``, 1,141 registers with the colour path's
gate), whose long upper wires the builder's estimate priced slower than extraction. Root pads cannot split a tree,
so E stayed at 0.270 ns.

F to H pad whole branches after routing. In F and G the first round found four branches early by 0.14 to 0.18 ns
(two in the north tree, both south roots) and took the spread from about 0.30 to about 0.17 ns (0.293 to 0.170 and
0.304 to 0.168). Every later round made it worse: small branches were padded by the dozen (194 in G's second round
at 0.08 ns), and the padded branches became the new latest. The pads were chosen so as to bring each branch's latest register
at most 0.05 ns past the latest register of the clock, yet H's first round, 14 pads of 0.10 to 0.21 ns on
estimates, moved the latest register from 2.429 to 2.634 ns. Why the pads came out slower on extraction than on
the estimates was not broken down. Turning off the builder's non-default rule (G) and taking the
spare flops out of the builder's trees (H) did not remove the early groups. H's early branches lay mid-tree, and
its first round alone went from 0.240 to 0.425 ns.

Release 1.3 takes G's flow with its first round only. On its own extraction:

======== ============= ========= ========= ========= ==========
corner   region        registers earliest  latest    spread
======== ============= ========= ========= ========= ==========
slow     north         3,737     2.031     2.158     0.126
slow     south_west    1,972     2.078     2.196     0.118
slow     south_channel 1,047     2.078     2.195     0.117
slow     south_east    4,924     2.064     2.200     0.136
slow     whole ``clk`` 11,685    2.031     2.200     0.168
fast     whole ``clk`` 11,685    0.907     1.008     0.101
======== ============= ========= ========= ========= ==========

Every gated group stays within its region's figures; the widest is the set of registers behind no gate (6,974,
0.164 ns). The channel and east column hold five spare flops only. ``ft_clk`` spreads 0.022 and 0.017 ns and
``cfg_clk`` 0.017 and 0.008 ns. The median ``clk`` insertion is 2.126 ns at the slow corner, against release 1.2's
2.226 ns. The trees hold 2,464 cells.

The whole-clock spread at the slow corner, 0.168 ns, misses the bound of 0.15 ns, and ``signoff/pending`` lists it
with this cause: the builder's estimate misprices the long upper wires of its trees, so whole branches come out up
to 0.18 ns early on extraction, and padding after routing below the largest branches overshot. The fast corner
meets the bound. ``make clock-arrivals`` checks both against ``signoff/pending`` through ``scripts/clock_bounds.py``,
which was seen to fail on this layout with the two rows taken out of the list.

SRAM clocks
-----------

Leads of the SRAM clock pins over the mean of the registers that feed and capture them, slow corner:

============================== ======== ======== ======== ======== ========
pin                            1.2      A        E        1.3,     1.3
                                                          before   
                                                          the pads
============================== ======== ======== ======== ======== ========
``u_ir_diff`` A_CLK, B_CLK     0.700 to 0.707 to 0.701 to 0.692 to 0.692 to
                               0.756    0.921    0.722    0.731    0.728
``u_ref_rows``                 0.670,   0.606,   0.635,   0.647,   0.647,
                               0.680    0.627    0.639    0.655    0.655
``u_strip_buf`` 0 to 3         0.661 to 0.622 to 0.678 to 0.677 to 0.617 to
                               0.789    0.698    0.700    0.712    0.709
``u_strip_buf.u_sram[4]``      0.694    0.529    0.622    0.634    0.509
============================== ======== ======== ======== ======== ========

The two-port SRAMs' B ports came 0.9 ns early in A, and ``u_strip_buf.u_sram[4]`` 0.53 ns: the leaf moves go by whole
levels. From E on, a pin that the moves leave more than 0.05 ns early gets pads ahead of its leaf buffer, and one
more than 0.05 ns late the leaf size that brings it nearest. In release 1.3 the pad after routing on the early north
branch above ``u_strip_buf.u_sram[4]``'s leaf delayed the pin by 0.148 ns and its 134 registers by 0.024 ns on
average, so its lead fell from 0.634 to 0.509 ns, and ``signoff/pending`` lists it.

Spare cells
-----------

``make fast-spares`` on release 1.3's final DEF:

::

   spare groups: 98, 1862 cells, 23471.1 um2
   cells checked: 78367
   worst distance: 176.9 um, u_color_path._09767_ to g081
   groups that alone reach the most cells: g009 838, g010 509, g045 459, g062 429, g008 425
   cells out of reach: 0

``make fast-spares-bad`` drops group g009, which stands on the strip above TB1, and the check fails as it must:
838 cells out of reach, the worst at 200.0 um. The spare flops are sinks of the ``clk`` trees (49 in the north, 28
in the south-east and 21 in the south-west tree), and the chains keep release 1.2's lengths (1,931 five times, 1,932,
640 and 86). The tree builder took them as sinks; in E they were part of the trees when the north tree split, and
in H, with the flops hung on leaves after the builder, the trees split all the same.

What was not run
----------------

Attempts F to H were measured at the slow corner only, in their balance rounds; A to E at both corners on their
final DEF. Only release 1.2's and 1.3's trees were drawn. The databases of A to H were not kept; release 1.3's is
rebuilt by ``make fast-gds``.

Sign-off
--------

``make signoff-fast THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 04ee551, with empty build and home
folders, synthesized and laid out the grade (final DEF a08b5dcc, netlist 45866acc, as in the working tree) and
exited 0 after 78 minutes:

::

   PASS  drc          3 of 3 items passed, 4194 s
   SIGNOFF PASS oropesa_isp_fast: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   all 8 chains shift
   four-state reset fails, as it should, when no reset is applied
   outline and starting utilization within their targets

The release run on the same layout in the working tree (commit dac7f19, the lock copied beside it) gave
``SIGNOFF PASS oropesa_isp_fast: 30 passed`` with ``lock 3 of 3`` and ``record 19 of 19``, in 35 minutes. Its
mutant run kept four survivors (3, 24, 30 and 104).

Releases rebuilt
----------------

``make fast-gds`` in a fresh clone of commit a145522 rebuilt release 1.2: final DEF 60b24b15 and synthesis netlist
df8624c0, equal to the input hashes of release 1.2's record, and final netlist 05f16c53 (its GDS differs in the
merge's dates). With the shared scripts that release 1.3 changes (``flow/scan_stitch.tcl``,
``flow/macro_clock.tcl``, ``flow/count_cells.py``), ``make gds eco-gds compact-gds`` in a fresh clone rebuilt the
base, the late change and the compact derivative with final DEF files and netlists equal to their reference hashes
(``runs/fast.rst``), and so did the working tree's own rebuild. In that clone, placed beside the lock, each passed
``signoff run signoff/NAME.toml --only lock,design,bench`` (lock 3, 2 and 3 items, design 14, bench 16, 17 and 17).

Equivalence of the netlist
--------------------------

The flow's proof of release 1.3's final netlist against the late change's RTL (``make fast-equivalence``) first
ended without an answer, at 300 s and again at 1,800 s, where release 1.2's netlist had been proved in seconds. The
checker's diagnosis named the 13 copied clock gates as registers without a partner (``u_cell_south_west`` and
``u_cell_north`` beside each original ``u_cell``), and letting its registers take copies of clock gates changed
nothing.

The proof now reads the netlist with each copy folded into its original by ``scripts/merge_gate_copies.py``. For
each copy the script checks the structure first: same master as the original, the enable and the test enable
from the same nets through buffers and inverters alone, both clock pins from the ``clk`` input through buffers and
inverters alone with the same inversion, and no other driver on the copy's output. It then removes the copy and
drives the copy's output net from the original's. Buffers on the clock and on the enables change only timing, so the
folded netlist computes what the given one computes, and a proof of the folded netlist holds for the given one.
The report of each fold is ``build/oropesa_isp_fast/folded/final.tsv``.

On the final netlist of commit 04ee551's layout (final DEF a08b5dcc):

::

   13 clock-gate copies folded into their originals
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
   (not paired one to one), assuming inputs held at constants: scan_en=0; ...

The proof took 50 s on four threads. ``make fast-equivalence-bad`` folds the netlist with the inverted ``cfg_ack``
buffer and proves it against the patched RTL, and the folded final netlist against the base's RTL: both end
``NOT-EQUIVALENT (exit 1)``, as they must. ``make fast-fold-bad`` gives the fold two bad copies of the final
netlist, one copy's enable moved to ``scan_en`` and one copy's clock to ``ft_clk``, and the script refuses both:

::

   FAIL: copy u_ir_diff.u_datapath_gate.u_cell_south_west has GATE from scan_en (0 inversions mod 2), its original
   from u_ir_diff._1138_ (0)
   FAIL: copy u_ir_diff.u_datapath_gate.u_cell_south_west is clocked from ft_clk (0 inversions mod 2), its original
   from clk (0)

The structural check follows buffers and inverters alone. A copy whose enable came through any other gate, even an
equal one, would be refused rather than folded, and the proof would then not run.

Clock power and the spare flops
-------------------------------

The sign-off's ``clock_power_mw`` of release 1.3 is 18.24 mW with the workload, against release 1.2's 18.03 mW.
Summed over the power run's clock group by ``scripts/spare_clock_share.py`` on each release's whole run (2,297
and 2,591 clock cells), the clock cells' internal power fell from 9.13 to 8.53 mW and the switching of their
output nets rose from 8.90 to 9.71 mW, so the excess is capacitance on the clock nets. ``make fast-spare-clock-share`` estimates the spare flops' part of it on release 1.3's whole run:

::

   spare flops: 98 on 88 clock nets
   clock pins: 288 fF, wire share: 721 fF, 0.167 mW at 1.2 V and 115.0 MHz
   leaf buffers that drive spare flops alone: 16, 0.103 mW with their output nets

The wire share is each leaf net's extracted capacitance times the part of its rectilinear spanning tree that the
spare flops add, not a route of the net without them. The second figure includes the output nets of those 16
buffers, which the first figure counts too, so the spares take between 0.17 and 0.27 mW, about the 0.21 mW of
excess. The trees' own roots, trunk and extra levels were not broken down, and no layout without the spare flops
on the trees was run, since the plan makes them sinks of the ``clk`` tree. ``signoff/pending`` keeps the row.

Density
-------

The fast part of ``make density`` (the sign-off's DRC check with ``signoff/oropesa_isp_fast_density.toml``) ran
on release 1.3's GDS in 30 minutes, with the configuration that release 1.2 used. Every rule but TM2.c passed, as for
release 1.2:

::

   OPEN  drc          3 of 4 items passed, 1799 s
           fail rule/TM2.c: ... [open: TopMetal2 global density 0.00% against the kit's 25%: ...]
   Activ      Density % = 38.00%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 26.50%  [Min = 15.00%]
   Metal1     Density % = 41.10%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.86%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 42.55%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 46.87%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.15%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 33.43%  [Min = 25.00%,  Max = 70.00%]

The other three designs' density runs were not repeated, since their GDS files are unchanged.
