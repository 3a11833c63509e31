Release 1.0
===========

This record covers the last changes before release 1.0 and the sign-off runs of both revisions on their final
layouts: the base's layout of commit dad60db with the fill of commit 2e33004, and the late change's layout of
commit 73c3310. It ends with ``make signoff`` run in one piece from a clean checkout.

.. image:: eco.png

The picture is the late change's window (``make eco-picture``), with the threshold cone and its fanout buffers
in green and the revision cone in yellow, and the other signal wiring hidden.

Sign-off as a block
-------------------

The sign-off configuration had turned on the kit's density deck, whose global rules are a whole chip's. Its rule
TM2.c asks for 25% of TopMetal2, which belongs to the chip, so the block read 0.00% there and TM2.c stood as a
listed miss. The block's configuration now runs the kit's main and extra DRC rules with no waiver and leaves the
density deck out, which is the sign-off's default for a block. The density deck runs on each revision's filled
GDS through the configurations ``oropesa_isp_density`` and ``oropesa_isp_eco_density`` (``make density``), and
TM2.c is listed under those two names alone. The fill is unchanged.

Revision field of ID
--------------------

Both revisions read 0x4F490100 from ``ID`` before. The patch now sets ``BLOCK_ID`` to 0x4F490101 in the package
and in the bench, whose ``ID`` reads check it in each revision's runs, and the model gives each revision's value.
In the base netlist bit 0 of the held read data is 0 whenever ``ID`` is read, so the ECO adds
``flow/eco/revision_cone.sv`` on that bit's D pin: the base's next value, or 1 on an access to ``ID``. The access
strobe is formed again from its four registers, since no net of the base is known to carry it. Synthesis maps the
cone alone to 7 cells, and ``flow/eco/eco_cone.tcl`` finds its registers by query as it does for the threshold.

The first version took the Q of ``core_in_reset`` as the register's value. ``make eco-equivalence`` rejected it,
with a difference at the output ``cfg_rdata[0]`` (the checker's lines are in ``tools/README.rst``). That register resets to 1, and synthesis keeps it in a flop that resets to 0 and holds its inverse. The cone
now takes that Q as ``id_core_released``, and the script checks each register's polarity from its cell name
(``_PN1`` for a reset to 1) and its master (``RESET_B`` and no ``SET_B``) before it connects anything. The script
also makes room for each cone apart, since one box round both would have spanned 200 um.

.. code-block:: text

   cone: 92 cells added (8 fanout buffers), 133 nets touched
   room: eco_threshold: 85 cells, box 1217.0 594.8 1294.3 692.7 um, 327 decap and fill cells removed
   room: eco_revision: 7 cells, box 1189.2 453.0 1372.9 521.0 um, 610 decap and fill cells removed

The router ended with no violation after four passes (80, 5, 1, 0), with no antenna violation, and 867 decap and
fill cells went back into the gaps. The sign-off's ``frozen`` check of the whole run counts 92 cells added, 0
removed, 0 resized and 0 moved, and 164 nets rerouted.

Equivalence
-----------

=============================================== ======================= =======================================
job                                             verdict                 where
=============================================== ======================= =======================================
ECO's final netlist against the patched RTL     EQUIVALENT (exit 0)
ECO's netlist with ``cfg_ack`` inverted         NOT-EQUIVALENT (exit 1) ``cfg_ack``
base's final netlist against the patched RTL    NOT-EQUIVALENT (exit 1) ``cfg_rdata[0]``
=============================================== ======================= =======================================

``make eco-equivalence`` runs the first job and ``make eco-equivalence-bad`` the other two, each of which passes
only on exit 1. The base's netlist also keeps the old threshold, which the checker did not need to reach once it
had found the ``ID`` read.

Timing with the fill
--------------------

``make fill-timing`` adds the fill rectangles of each revision's final GDS to its final layout as grounded wires
and extracts it as the sign-off does. Without the fill the extraction equals the sign-off's SPEF of each whole
run, after the header:

.. code-block:: text

   fill: 811720 rectangles added as grounded wires
   extraction without fill: the same nets, resistances and capacitances as build/signoff/oropesa_isp/parasitics

Given a copy of the sign-off's SPEF with one net's total capacitance changed in its last digit, the script stopped
as it should: ``extraction without fill differs from /tmp/w/fake/parasitics, which was made from the same DEF``.
The base's slack in ns, worst over the three clocks (the late change's differs by 4 ps at most):

========== ====== ======= ============ ============ ==========
corner     mode   check   no fill      fill         change
========== ====== ======= ============ ============ ==========
slow       func   setup   +1.1549      +0.6706      -0.4843
slow       func   hold    +0.2171      +0.1977      -0.0194
slow       shift  setup   +2.4858      +2.0356      -0.4502
slow       shift  hold    +0.2172      +0.1977      -0.0195
fast       func   setup   +2.9484      +2.9116      -0.0368
fast       func   hold    +0.0777      +0.0816      +0.0039
fast       shift  setup   +6.8269      +6.6921      -0.1348
fast       shift  hold    +0.0778      +0.0816      +0.0038
========== ====== ======= ============ ============ ==========

Nothing goes below zero, so the fill is left as it is. The worst setup path with the fill runs from the strip
buffer's read data to the luma-block register, and the worst hold path moves from an SRAM data input to a scan
input in the strip buffer.

Whole runs
----------

``make signoff-base`` and ``make signoff-eco`` with ``--record`` at commit 7c59bd2 (the base) and 5571204 (the late
change), eight threads each, one after the other:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3288 s
           note: density was not checked
   SIGNOFF PASS oropesa_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       8 of 8 items passed, 304 s
   PASS  drc          3 of 3 items passed, 3531 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS oropesa_isp_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Both runs took the kit's extra DRC rules. The scan shift simulation (all 8 chains shift, and fail on chains one
flop longer), the four-state reset run and the outline check passed beside each. The base's recorded figures did
not change from its earlier runs; the late change's moved by the revision cone (61,355 synthesized cells, 67.289 mW).

Release runs
------------

``make signoff-base`` and ``make signoff-eco`` with ``--release`` at commit 2f8a2de, each into a folder of its
own, one after the other, on the same layouts as the whole runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1663 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oropesa_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 424 s
   PASS  drc          3 of 3 items passed, 1711 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oropesa_isp_eco: 31 passed; not applicable: rebuilt, levels, faults

A release of a block over 10,000 cells leaves the extra DRC rules out, so the whole runs above are the ones that
cover them. ``record`` compared each run's figures with the rows that the whole runs wrote, and passed all 19 items.
The scan shift simulation, the four-state reset run and the outline check passed beside both. The base's release
ran beside the timing with the fill and peaked at about 28 GB in all; the late change's ran beside the base's
density run.

Density
-------

``make density``'s two configurations, each run alone with ``--only drc`` (the base's at two threads beside the
late change's release run, the late change's at four), ran the main DRC rules and the kit's density deck on the
same GDS files:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2216 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1507.68, 1082.97) in
           oropesa_isp [open: TopMetal2 global density 0.00% against the kit's 25%: ...]
   SIGNOFF PARTIAL oropesa_isp_density (not signed off): 0 passed; open: drc; not run: ...

   OPEN  drc          3 of 4 items passed, 1505 s
   SIGNOFF PARTIAL oropesa_isp_eco_density (not signed off): 0 passed; open: drc; not run: ...

Every other density rule passed on both, with the same global figures to 0.01% (Metal2 41.20% and 41.19%). The
integration notes give each layer's figure.

From a clean checkout
---------------------

``make signoff THREADS=8`` ran in one piece in a fresh clone of commit a8fcc9d, with ``build`` linked to a new,
empty folder and an empty home folder, with only a few unit-test runs of under a second beside it. It synthesized
both revisions, built the base's layout and the late change's ECO to their filled GDS, and ran the whole sign-off
of each with the scan shift simulation, the four-state reset run and the outline check. It took 129 minutes and
exited with 0:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3876 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oropesa_isp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  frozen       8 of 8 items passed, 364 s
   PASS  drc          3 of 3 items passed, 3420 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oropesa_isp_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both verdicts are those of the whole runs above, with the kit's extra DRC rules. ``record`` compared each run with
the rows of ``runs/signoff.csv`` and passed all 19 items. Of the report's figures, 102 of 103 (base) and 107 of 108
(late change) equal those of the whole runs with ``--record``; the one that differs in each is the RTL
simulation's wall time:

=========== ===================== ========================= ====================
revision    figure                whole run with --record   clean checkout
=========== ===================== ========================= ====================
base        ``rtl_simulation_s``  2.849                     3.453
late change ``rtl_simulation_s``  2.599                     3.041
=========== ===================== ========================= ====================

The final DEF files and netlists of both revisions are byte for byte those of the build folder that the whole and
release runs read, and each GDS differs from the one signed off only in the dates of its 359 library and cell
header records (16.8 million records compared in each). ``lock`` had nothing to compare, since the clone has no
locked limits beside it; the whole and release runs in the working repository passed it. All 8 scan chains shifted,
and the scan shift simulation failed, as it must, on chains one flop longer; no handshake output was unknown after
reset, and the four-state run failed, as it must, without a reset; the outline check gave 52.0% at 1.400:1. The
commits after a8fcc9d change only documents and a unit test, none of which ``make signoff`` runs.

Before that run, the layout steps and the base's sign-off had also been run in a clean clone of commit bacea41:
``make gds eco-gds`` took 10.6 minutes at eight threads, and each GDS differed from the signed-off one only in the
dates of its 359 library and cell header records (16.8 million records compared); ``make signoff-base`` gave
SIGNOFF PASS in 64 minutes with the same figures. After the one-piece run, ``.ci/run`` passed in a clean clone of
commit b9cea48 with an empty home folder, in 4.4 minutes.

``make views`` at commit bacea41 rebuilt both revisions' views from their final layouts. The late change's
timing models differ from the base's by up to 30.5 ps, on two clock-to-output arcs behind one register (the
integration notes, Views).
