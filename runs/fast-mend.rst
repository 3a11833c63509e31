Fast grade: the slot-release mend in metal alone on release 1.3
===============================================================

The fast grade's released layout is release 1.3's routed database with the strip buffer's slot-release mend wired
from one of its spare cells. Release 1.3 is built by its own sources and flow at commit 81670b8 (``make
fast-release`` takes that tree from the project's history into ``build/oropesa_isp_fast_release``); its final DEF
came out with sha256 a08b5dcc, the release's own. ``make fast-gds`` then reads the mend's connections off the
release's final netlist (``scripts/band_release_change.py``), makes them and routes the touched nets again
(``flow/spare_change.tcl``, with the procedures it shares with the spare trial in ``flow/spare_common.tcl``), and
runs the flow's final report, GDS merge and fill on a variant of their own in ``build/oropesa_isp_fast_mend``.
The grade's synthesized netlist, which the sign-off proves the final netlist equal to, stays the mended sources'
own (``build/oropesa_isp_fast/synth/synth.v``).

.. image:: fast-mend.png

The change
----------

The mend gates the on-block stream's band release with ``emit``, the beat taken at the IR output. In the release's
netlist, ``band_end`` reaches the slot table's release logic as the complement ``u_strip_buf._03786_`` (a NAND2's
output), through the repair buffer ``rebuffer20560``, whose output ``net20302`` runs about 480 um north to the
release logic and also feeds one gate outside it (``u_strip_buf._23858_``, which gives ``emit & band_end`` to the
stream's own counters). The script finds:

- the release logic: the 95 cells whose outputs reach only the D pins of the sixteen ``need_block`` registers;
- among the 52 nets that enter it, those that read the pair counter, each of which must carry ``band_end`` or its
  complement by simulation of its cone over 2,048 random register values (half of them with ``band_end`` forced
  true) against ``band_end`` as the RTL defines it; only ``net20302`` does, as the complement;
- nets that carry the complement of ``emit``, by their full truth table over the eleven registers that ``emit``
  reads (four such nets; ``net8984``, with three loads, is taken).

Since a buffer drives the complement over the long wire, the gate goes ahead of the buffer, and the one load
outside the release logic moves to the buffer's input (``build/oropesa_isp_fast_mend/mend.change``):

.. code-block:: text

   cell  or2   A  u_strip_buf._03786_  mend_release_n
   cell  or2   B  net8984              mend_release_n
   move  rebuffer20560        A  u_strip_buf._03786_  mend_release_n
   move  u_strip_buf._23858_  B  net20302             u_strip_buf._03786_

The OR2 gives ``not (band_end and emit)`` to the buffer, so the release logic sees ``band_end and emit``, and the
counters keep ``band_end``. The stage took the nearest free OR2 within 200 um of every cell of the change, with no
macro between (``build/oropesa_isp_fast_mend/change.log``):

.. code-block:: text

   change: group g046, 1 cells, 2 pins moved, 5 nets touched (1 tie nets)
   cell: spare_g046_or2_1 sg13g2_or2_1 at (2164.6, 848.6) um, farthest cell of the change 78.5 um
   net: spare_g046_low_2, 4 loads
   net: u_strip_buf._03786_, 2 loads
   net: mend_release_n, 1 loads
   net: net8984, 4 loads
   net: net20302, 2 loads
   checks: 0 router violations, antenna violations 0, routed 1, 0 cells added, 0 cells moved or changed

A first version put the OR2 on ``net20302`` itself; no spare group stood within 200 um of both the buffer's
output and its loads 480 um north, and the stage stopped. The final DEF has sha256 a83900f3. The flow's timing of
the final database (``build/oropesa_isp_fast_mend/final_timing.log``) equals release 1.3's: ``clk`` setup +0.640
ns at the slow corner and hold +0.010 ns at the fast corner, on the flow's extraction.

On an already mended netlist the script stops, as it must, since the net into the release logic that reads the
pair counter is then ``band_end and emit``:

.. code-block:: text

   FAIL: u_strip_buf._13347_ enters the release logic and reads the pair counter, but is not band_end

Checks of the change
--------------------

Run at the commit that brought the stage in, before the grade's whole run:

- The sign-off's ``frozen`` check against release 1.3's final DEF (base layers, placement, pins, pin order,
  outline, ports, clock tree and the top metals), now part of the grade's configuration: 11 of 11 items passed.
- The sign-off's ``equiv`` (final netlist against the mended sources' synthesized netlist): 6 of 6 items passed.
- The sign-off's ``rtl`` (final netlist against the mended RTL): 7 of 7 items passed; all sixteen ``need_block``
  registers' next states are among the proved points, and 151 of 40,163 compare points, none in the slot table,
  rest on random cycles.
- ``make fast-equivalence`` (the flow's own proof with the 13 copied clock gates folded): EQUIVALENT. ``make
  fast-equivalence-bad``: the netlist with an inverted acknowledge and the base's RTL both NOT-EQUIVALENT, as they
  must be. A third run that proved release 1.3's own netlist against the mended RTL ended INCONCLUSIVE on its
  300 s budget, with no relation found between the registers, and was taken out of the target.
- ``make fast-release-gatesim-bad``: the sign-off's gate-level check on release 1.3's own final netlist, with the
  mended synthesized netlist beside it, failed with 23 of 24 items passed; the one failure is the final netlist's
  ``noref`` run, from all four starts (three random seeds and all ones), as the target requires:

  .. code-block:: text

     FAIL  gatesim      23 of 24 items passed, 299 s
             fail final/test=noref,drain_hold=1000,eco,cases=cases: fails from seed1, seed2, seed3, ones: BENCH FAIL

- ``make slot-release-seeds`` shows the bench's ``noref`` failing without the gating term and passing with it, on
  the RTL of both revisions.

The spare trial
---------------

``flow/spare_trial.tcl`` now shares its procedures with the change stage. ``make fast-spare-trial`` on the mended
database took groups g006 and g019, as on release 1.3, with 9 cells and 25 nets touched, and the router's checks
passed (0 violations, 0 antennas, no cell added or moved).

The whole run
-------------

``make signoff-fast THREADS=8 SIGNOFF_ARGS=--record`` at commit c432efc, 118 minutes (DRC 6,777 s):

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        17 of 17 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  electrical   19 of 19 items passed, 518 s
   PASS  slack        39 of 39 items passed, 559 s
   PASS  frozen       11 of 11 items passed, 713 s
   PASS  gatesim      24 of 24 items passed, 975 s
   PASS  mutants      2 of 2 items passed, 1453 s
   PASS  lvs          11 of 11 items passed, 2700 s
   PASS  rtl          7 of 7 items passed, 3673 s
   PASS  ir           2 of 2 items passed, 3963 s
   PASS  drc          3 of 3 items passed, 6777 s
   SIGNOFF PASS oropesa_isp_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counts no cell added, removed, resized or moved and 5 nets rerouted, the five that the stage
touched. Setup +0.674 ns at the slow corner and hold +0.010 ns at the fast corner, 80,229 placed cells, 55.3%
utilization, 76.77 mW with the workload (clock trees 18.24 mW), static IR drop 0.158% VDD and 0.178% VSS, mutants 27
of 30 and 19 of 20 (survivors 3, 24, 30 and 104): release 1.3's figures. All 8 scan chains shifted, no handshake
output was unknown after reset, and the outline check passed.

The same run at commit 6bd7c2c (``runs/slot-release.rst``, Whole runs with the IR back-pressure case in noref), 125
minutes (DRC 7,467 s): SIGNOFF PASS, 30 passed, the frozen check's counts and the figures unchanged.

``make clock-arrivals`` on the run's parasitics gives release 1.3's arrivals: ``clk`` registers 2.031 to 2.200 ns at
the slow corner (spread 0.168 ns, median 2.126 ns) and 0.907 to 1.008 ns at the fast corner (spread 0.101 ns,
median 0.953 ns); SRAM clock pins lead their registers by 0.509 ns (``u_strip_buf.u_sram[4]``) and 0.617 to 0.728 ns.
``make fast-views-compare`` against release 1.3's views (``make views-fast`` in release 1.3's tree) finds all 2,369
tables matching at the three corners, with no value more than 0.5 ps apart.

The fast part of ``make density`` (the sign-off's DRC check with ``signoff/oropesa_isp_fast_density.toml``, ``--only
drc -j 4``) on this layout, at commit 6bd7c2c, in 3,637 s beside the base's whole run: every rule but TM2.c passed, as
on release 1.3. Metal4 and Metal5 moved by 0.01 points, the other layers not at all:

::

   OPEN  drc          3 of 4 items passed, 3637 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1507.68, 1082.97) ...
   Activ      Density % = 38.00%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 26.50%  [Min = 15.00%]
   Metal1     Density % = 41.10%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 40.86%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 42.55%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 46.86%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.16%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 33.43%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

Earlier runs of the deck beside the grade's and the late change's whole runs were stopped by the memory guard when
free memory fell under 3 GB.
