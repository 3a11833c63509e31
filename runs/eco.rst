Late change by ECO
==================

The late-change revision was made from the base's final database of commit dad60db by ``make eco-gds``, with the
patched RTL synthesized apart for the equivalence check and the sign-off's netlist checks. The ECO stage took
about 30 s at eight threads, and the revision's final database, GDS and fill about 4 minutes more.

.. image:: eco.png

The picture is of the released layout, which also holds the revision cone of ``ID`` (``release.rst``): the
threshold cone and its buffers are green, the revision cone yellow.

The cone
--------

Only the best-candidate SAD register's next value changes. In the base the centre candidate loads that register
with its own SAD, one cycle ahead of the other candidates. In the late change it loads its threshold
``c - floor(c/8)``. ``flow/eco/threshold_cone.sv`` writes that as a 14-bit subtract and a mux in front of the base's
next value, and synthesis maps it alone to 77 cells. ``flow/eco/eco_cone.tcl`` finds the centre's SAD, valid and
first-candidate registers of engine 0 and the 14 D pins of ``best_sad`` by query, adds the cells and nets, and
moves each D pin onto the cone's output. Where the cone takes a SAD bit's fanout past the library's limit of 8, a
buffer takes over the cone's pins on that net:

.. code-block:: text

   cone: 85 cells added (8 fanout buffers), 115 nets touched
   room: box 1217.0 594.8 1294.3 692.7 um, 327 decap and fill cells removed

Each new cell starts at the mean of its nets' pins. Decap and fill cells come out of a box round those places,
grown until it frees twice the cells' area, and every base cell is locked while the new ones are legalized. The
touched nets lose their wires and are routed again in an incremental session. The router ended with no violation
after three passes (83, 6, 0) and no antenna violation, and 262 fill cells went into the gaps that were left.

The first version had no fanout buffers. Its whole sign-off run, stopped once the electrical check had failed,
showed eight SAD bits of engine 0 over the fanout limit in every mode and corner:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 8 pins over; worst u_motion_search.g_engine[0].u_sad_engine.running_sad[11]$_DFFE_PP_/Q
        11 (at most 8), u_motion_search.g_engine[0].u_sad_engine.running_sad[7]$_DFFE_PP_/Q 10 (at most 8)

The base drives at most seven pins from each of these bits, so one buffer for the cone's pins brings each to eight
at most. Every other check that had run by then passed, ``frozen`` among them (8 of 8 items).

Figures
-------

================================ ================ ==========================================================
figure                           late change      source
================================ ================ ==========================================================
cells added                      85 (at most 200) ``eco.log``; the sign-off's ``frozen`` check
cells moved                      0 (at most 500)  base cells locked; the sign-off's ``frozen`` check
cells, routed netlist            72,945           ``flow/count_cells.py``, base 72,860
setup, clk, slow (flow)          +1.58 ns         ``final_timing.log``, same as the base
hold, clk, fast (flow)           +0.08 ns         ``final_timing.log``, same as the base
================================ ================ ==========================================================

The cone's paths are far from critical: the centre's SAD register feeds a 14-bit subtract and one mux, where the
base load path had more than 7 ns to spare (review finding R10).

Equivalence
-----------

``make eco-equivalence`` proves the ECO's final netlist equal to the patched RTL: the checker gave its
equivalent verdict (exit 0) with ``scan_en`` held at 0. ``make eco-equivalence-bad`` runs the same job on a copy
of the ECO netlist with the register port's acknowledge inverted, and passes only because the checker rejects it
(exit 1). The checker's own lines are kept in ``tools/README.rst``.

The check of the base's final netlist against the patched RTL, which must fail, was not run on this layout; it was
run on the released one (``release.rst``).

Release run
-----------

With the fanout buffers in, the late change's release run (``make signoff-eco`` with ``--release``) passed 29
checks, ``frozen`` and ``goals`` among them, and failed two:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1813 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: TopMetal2 global
           density 0.00% against the kit's 25%: ...]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for oropesa_isp_eco: run once with --record, and commit it
   figures: ... power_mw=67.288 period_ns=9.708 setup_slack_ns=1.1549 hold_slack_ns=0.077727 ...
   SIGNOFF FAIL oropesa_isp_eco (not signed off): 29 passed; failed: drc, record; not applicable: rebuilt, levels,
   faults

TM2.c is the base's listed miss, which a release run counts as a failure. The ``record`` check failed because the
revision's figures had not been recorded yet: the first whole run with ``--record`` was stopped after its fanout
failure.
An earlier start of this release run was killed by the out-of-memory killer when the views were built beside it,
and was run again alone. A release run of a block over 10,000 cells leaves out the kit's extra DRC rules. The scan shift simulation, the
four-state reset run and the outline check that ``make signoff-eco`` adds all passed.

Whole run
---------

The whole run with ``--record`` on the same layout then ran every DRC rule, the extra ones too, and wrote the
revision's figures to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3402 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: ...]
   SIGNOFF OPEN oropesa_isp_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults,
   record

The scan shift simulation, the four-state reset run and the outline check passed again.

=============================== ================= =================
figure                          base              late change
=============================== ================= =================
setup, slow corner              +1.155 ns         +1.155 ns
hold, fast corner               +0.078 ns         +0.078 ns
static IR drop, VDD and VSS     0.23%, 0.27%      0.23%, 0.27%
power, workload                 67.281 mW         67.288 mW
bench cycles a block            184.7             185.0
cells added, moved              none              85, 0
=============================== ================= =================

The base's figures are from its whole run on the layout of commit dad60db.
