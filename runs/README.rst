Runs
====

Each row is one run of the layout flow on the full RTL. Placement rows give setup at the slow corner and hold at
the fast corner with ideal clocks and placement parasitics, before the clock tree and before any hold repair, and
the global placer's final overflow. Routed rows give the flow's timing of the final layout on extracted parasitics,
after hold repair, the global router's edges over their adjusted capacity, and the DRC violations that the sign-off
run found. A row that names an earlier run in a column rebuilt that run's layout unchanged.

=================== ========= =============== ================= ================= ======== ======== ==================
run                 stage     WNS clk, ft_clk TNS clk, ft_clk   hold clk (TNS)    overflow DRC      area (cells, core)
=================== ========= =============== ================= ================= ======== ======== ==================
outline             floorplan not timed       not timed         not timed         none     none     3.61 of 5.27 mm2
density-060         placement -0.65, -0.65    -8.07, -5.03      -0.28 (-16.12)    0.099    none     3.66 of 6.94 mm2
density-050         placement -2.99, -0.62    -86.50, -5.19     -0.25 (-18.68)    0.099    none     3.75 of 6.94 mm2
timing-driven       placement +0.76, +1.39    0, 0              -0.24 (-6.45)     0.099    none     3.72 of 6.94 mm2
kit-sram-views      placement +1.14, +1.32    0, 0              -0.19 (-4.23)     0.096    none     3.66 of 6.94 mm2
rtl-snapshot        placement +1.15, +0.73    0, 0              -0.25 (-6.95)     0.095    none     3.74 of 6.94 mm2
outline-52          floorplan not timed       not timed         not timed         none     none     3.33 of 6.41 mm2
place-no-repair     placement -0.70, +1.41    -7.82, 0          -0.24 (-9.21)     not read none     not read
place-repair        placement +1.37, +1.80    0, 0              -0.24 (-8.83)     not read none     not read
first-signoff       routed    +0.91, +1.33    0, 0              +0.03 (0)         not read 10       not read
second-signoff      routed    +1.30, +1.47    0, 0              +0.07 (0)         4 edges  0        3.50 of 6.41 mm2
macro-tie-groups    routed    +1.63, +1.75    0, 0              +0.02 (0)         not read not read not read
reset-bypass        routed    +0.61, +1.51    0, 0              +0.09 (0)         not read not read not read
closure             routed    +1.58, +1.72    0, 0              +0.08 (0)         16 edges 3        3.50 of 6.42 mm2
late-change         routed    +1.58, +1.72    0, 0              +0.08 (0)         base's   1        3.50 of 6.42 mm2
release             routed    +1.58, +1.72    0, 0              +0.08 (0)         base's   0        3.50 of 6.42 mm2
clean-checkout      routed    +1.58, +1.72    0, 0              +0.08 (0)         closure  0        3.50 of 6.42 mm2
compact-one-channel placement +1.16, +1.73    0, 0              -0.16 (-4.61)     0.096    none     3.44 of 5.12 mm2
compact-one-channel global    +0.29, +0.99    0, 0              +0.04 (0)         483      not run  not read
                    route                                                         edges
compact-two-channel placement +1.25, +1.57    0, 0              -0.20 (-4.75)     0.096    none     3.44 of 5.12 mm2
compact-two-channel global    +1.07, +1.40    0, 0              +0.10 (0)         19 edges not run  not read
                    route
compact-first-run   routed    +1.13, +1.46    0, 0              +0.09 (0)         19 edges not read 3.50 of 5.12 mm2
compact-min-drive   global    +1.51, +1.49    0, 0              +0.10 (0)         73 edges not run  not read
                    route
compact-min-drive   routed    +1.60, +1.51    0, 0              +0.06 (0)         73 edges 0        3.50 of 5.12 mm2
compact-clean       routed    +1.60, +1.51    0, 0              +0.06 (0)         73 edges 0        3.50 of 5.12 mm2
fast-pin-order      global    +0.31, +1.29    0, 0              +0.06 (0)         8 edges  not run  3.52 of 6.42 mm2
                    route
fast-pin-order      routed    +0.40, +1.57    0, 0              +0.06 (0)         8 edges  not run  not read
fast-pin-places     placement +0.24, +1.51    0, 0              -0.27 (-7.00)     0.094    none     not read
fast-pin-places     global    +0.70, +1.21    0, 0              +0.09 (0)         6 edges  not run  3.53 of 6.42 mm2
                    route
fast-pin-places     routed    +0.75, +1.50    0, 0              +0.07 (0)         6 edges  0        3.53 of 6.42 mm2
fast-clean          routed    +0.75, +1.50    0, 0              +0.07 (0)         6 edges  0        3.53 of 6.42 mm2
fast-1.3            global    +0.53, +1.27    0, 0              +0.10 (0)         4 edges  not run  not read
                    route
fast-1.3            routed    +0.64, +1.59    0, 0              +0.01 (0)         4 edges  0        3.55 of 6.42 mm2
fast-1.3-clean      routed    +0.64, +1.59    0, 0              +0.01 (0)         fast-1.3 0        3.55 of 6.42 mm2
mend-base           routed    +1.37, +1.90    0, 0              +0.08 (0)         6 edges  0        3.51 of 6.42 mm2
mend-eco            routed    +1.37, +1.90    0, 0              +0.08 (0)         base's   0        3.51 of 6.42 mm2
mend-compact        routed    +1.48, +1.68    0, 0              +0.04 (0)         18 edges 0        3.51 of 5.12 mm2
mend-fast           routed    +0.64, +1.50    0, 0              +0.06 (0)         5 edges  0        3.56 of 6.42 mm2
fast-mend           routed    +0.64, +1.59    0, 0              +0.01 (0)         fast-1.3 0        3.55 of 6.42 mm2
=================== ========= =============== ================= ================= ======== ======== ==================

The cell area includes the macros (2.15 mm2). Global-route rows give the flow's timing after global routing, with the
clock trees and hold repair in, and the edges over the router's adjusted capacity. The ``compact-*`` rows are the
compact derivative's (``compact.rst``), at the slow corner for setup and the fast corner for hold. The ``fast-*``
rows are the fast grade's at 8.695 ns (``fast.rst``), on the grade's layer parasitics; its sign-off and filled
figures are in that record. ``cfg_clk`` meets setup by 15 ns or more and hold in every run.

========================================= ================================================================
record                                    runs
========================================= ================================================================
``outline.rst``                           outline
``placement-mode.rst``                    density-060, density-050, timing-driven
``kit-sram-views.rst``                    kit-sram-views
``rtl-snapshot.rst``                      rtl-snapshot
``clock-tree.rst``                        clock trees of the earlier netlist, not in the table
``engines.rst``                           engine count, synthesis only
``outline.rst``                           outline-52
``first-pass.rst``                        place-no-repair, place-repair, first-signoff, second-signoff
``hold-margin.rst``                       hold at the SRAM inputs of second-signoff, not in the table
``closure.rst``                           macro-tie-groups, reset-bypass, closure
``eco.rst``                               late-change
``compact.rst``                           compact-one-channel, compact-two-channel, compact-first-run,
                                          compact-min-drive: the compact derivative's floorplans, clock tree
                                          and sign-off; compact-clean: ``make signoff-compact`` in one piece
                                          from a clean checkout, compact-min-drive's layout rebuilt with the
                                          denser Metal2 fill
``fast.rst``                              fast-pin-order, fast-pin-places: the fast grade's layouts, the flow's
                                          optimism and the released layouts at 8.695 ns; fast-clean:
                                          ``make signoff-fast`` in one piece from a clean checkout
``fast-clock.rst``                        fast-1.3: release 1.3's region trees, trunk and balance after
                                          routing, with attempts A to H measured on extraction and not in
                                          this table, and the spare cells; fast-1.3-clean: ``make
                                          signoff-fast`` in one piece from a clean checkout
``fast-spare-trial.rst``                  the trial metal-only change on release 1.3 and on the fast grade's
                                          mended layout, not in the table
``slot-release.rst``                      mend-base, mend-eco, mend-compact, mend-fast: the four designs laid
                                          out again with the slot-release mend, and their whole sign-off runs
``fast-mend.rst``                         fast-mend: release 1.3's routed database with the slot-release mend
                                          wired from one spare cell in metal alone, and its whole sign-off run
``release.rst``                           release: the late change with its revision field, both revisions' sign-off;
                                          clean-checkout: ``make signoff`` in one piece, both layouts rebuilt byte for byte
========================================= ================================================================
