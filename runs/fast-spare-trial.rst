Trial metal-only change on the fast grade's spare cells
=======================================================

The trial wires a small change into a routed database of the fast grade from its spare cells alone, and the
sign-off's ``frozen`` check then judges whether only metal changed. It is a flow variant of its own
(``fast_trial``) in ``build/oropesa_isp_fast_trial``, made by ``make fast-spare-trial`` from the grade's final
database, and it is never released. ``flow/spare_trial.tcl`` makes the edits and routes the touched nets, the
flow's final report and GDS merge follow on the variant, and the metal fill is made with the grade's settings.

The figures below are those of the trial on release 1.3's database, as ``make fast-gds`` builds it at commit
04ee551 (final DEF sha256 a08b5dcc). The stage was first developed on a test layout with the same spare groups,
where it gave the same cells, routes and verdicts.

The change
----------

The change compares bits 6 to 9 of engine 1's running SAD with the same bits of the best SAD, registers the
result on ``clk`` and lets that register hold bit 0 of engine 1's running SAD:

================ =================================================================== =========================
signal           nets                                                                driven by
================ =================================================================== =========================
first operand    ``u_motion_search.g_engine[1].u_sad_engine.running_sad[9:6]``       their registers' Q
second operand   ``u_motion_search.u_best_update.best_sad[9:6]``                     their registers' Q
flag             ``trial_flag``, high one cycle after the operands were equal        the spare flop
mux's load       D of ``u_motion_search.g_engine[1].u_sad_engine.running_sad[0]``    the spare mux
================ =================================================================== =========================

The mux passes the register's old data (``A0``) while the flag is low and the register's own Q (``A1``) while it
is high, so the flag only stalls one bit of one engine. Each XOR compares one bit pair, the two NOR2s give
"bits 6 and 7 equal" and "bits 8 and 9 equal", and the AND2 gives the equality.

The script finds the registers by name and takes the spare group nearest to them that holds all the cells it
needs, then the next group for the second XOR pair. Every cell must lie within 200 um of each register it reads
or feeds (the main group of all nine), with no macro on the straight line between them. Inputs that the change
uses leave their tie nets, and the rest stay tied:

==================== ================= ============================= ================== ===================
instance             master            role                          centre (um)        farthest register
==================== ================= ============================= ================== ===================
spare_g006_xor2_1    sg13g2_xor2_1     bit 6 differs                 1143.8, 372.3      63.3 um
spare_g006_xor2_2    sg13g2_xor2_1     bit 7 differs                 1131.8, 376.1      72.6 um
spare_g019_xor2_1    sg13g2_xor2_1     bit 8 differs                 1209.6, 470.6      164.3 um
spare_g019_xor2_2    sg13g2_xor2_1     bit 9 differs                 1196.6, 470.6      160.4 um
spare_g006_nor2_1    sg13g2_nor2_1     bits 6 and 7 equal            1129.4, 372.3      70.8 um
spare_g006_nor2_2    sg13g2_nor2_1     bits 8 and 9 equal            1127.5, 372.3      72.0 um
spare_g006_and2_1    sg13g2_and2_1     equality                      1140.7, 372.3      64.7 um
spare_g006_sdfrbp_1  sg13g2_sdfrbp_1   flag register                 1145.8, 379.9      69.4 um
spare_g006_mux2_1    sg13g2_mux2_1     hold of running_sad[0]        1141.9, 376.1      67.5 um
==================== ================= ============================= ================== ===================

The flop's clock was on the ``clk`` tree from the start. Its ``SCD`` and ``SCE`` stay on their low tie and
``RESET_B`` on its high tie, so it is outside the scan chains and has no reset.

A first choice of operands, bits 0 to 3 of engine 0's running SAD against the best SAD, was dropped because
engine 0's bits 1 and 2 already drive eight pins, and the XORs would have taken them past the library's
``default_max_fanout`` of 8. The script now stops on any such net:

.. code-block:: text

   Error: u_motion_search.g_engine\[0\].u_sad_engine.running_sad\[1\] drives 9 pins after the change, over the limit of 8

With bits 6 to 9 the operand nets drive 5 to 7 pins after the change.

Routing
-------

The edits are made inside an incremental session of the global router, the wires of the 25 touched nets are
destroyed, and the detailed router routes them again with the other wires loaded as they are. It cures antennas
with metal alone and without timing, since a diode or repeater would add a cell. The nets routed again are:

- the nine new nets ``trial_differ_0`` to ``_3``, ``trial_same_low``, ``trial_same_high``, ``trial_equal``,
  ``trial_flag`` and ``trial_select``
- the eight operand nets, and engine 1's ``running_sad[0]`` (now also on the mux's ``A1``)
- ``u_motion_search._03481_``, the old data of ``running_sad[0]``, now on the mux's ``A0``
- the six tie nets that lost pins: ``spare_g006_low_1`` to ``_4``, ``spare_g019_low_2`` and ``_low_3``

From ``build/oropesa_isp_fast_trial/trial.log``:

.. code-block:: text

   change: g006 and g019, 9 cells, 25 nets touched (6 tie nets)
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0199]   Number of violations = 0.
   checks: 0 router violations, antenna violations 0, routed 1, 0 cells added, 0 cells moved or changed
   Total wire length = 6106031 um.
   Total number of vias = 624593.

The router left four violations after its first pass and none after the second. The trial's final DEF has sha256
538f78eb.

The frozen check
----------------

The check compares the trial's final DEF with the release's (``signoff/oropesa_isp_fast_trial.toml``). It keeps
the base layers, placement, pins, pin order, outline, ports and clock tree, and the wires on the top metals.
``make fast-spare-trial-frozen`` on release 1.3's database:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 131 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

The check counts 28 nets rerouted where the stage touched 25; the difference was not broken down.
``make fast-spare-trial-frozen-bad`` moves one unused spare inverter a site east in a copy of the trial's DEF and
passes only when the check exits 1 with both ``placement`` and ``base_layers`` failed. It did: the check
failed with ``base_layers`` and ``placement`` failed and the nine other items passed.

On the test layout the check also failed, on ``base_layers`` alone, for a copy with an unconnected inverter added,
for which ``cells_added`` stayed 0. A first version of the clock trunk gave three buffers the names of the nets
they drive, and the check's netlist reader refused that DEF; the trunk's nets now carry a name of their own.

On the mended layout
--------------------

``make fast-spare-trial``, ``make fast-spare-trial-frozen`` and ``make fast-spare-trial-frozen-bad`` ran again at
commit f5292c9 on the fast grade's mended layout (commit 64acfc5, final DEF sha256 d2c9f311, 100 spare groups). The
script took groups g026 and g025 for the same change:

.. code-block:: text

   change: g026 and g025, 9 cells, 25 nets touched (6 tie nets)
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0199]   Number of violations = 0.
   checks: 0 router violations, antenna violations 0, routed 1, 0 cells added, 0 cells moved or changed

The main group's cells lie 47.4 to 58.8 um from their farthest register, and the second XOR pair (g025) 141.9 and
151.1 um. The trial's final DEF has sha256 236ca4fe. The frozen check passed 11 of 11 items in 212 s (cells added,
removed, resized and moved 0, nets rerouted 26), and its bad copy failed with 9 of 11 items passed, ``placement``
and ``base_layers`` failed, as it must.

On the released layout with the mend
------------------------------------

The fast grade's layout is now release 1.3's with the slot-release mend in metal alone (``runs/fast-mend.rst``),
and the trial starts from it. ``flow/spare_trial.tcl`` now takes its shared procedures from
``flow/spare_common.tcl``. At commit fbca5c1 ``make fast-spare-trial`` took groups g006 and g019 with the same nine
cells as on release 1.3, 25 nets touched (6 tie nets); the router ended with 0 violations after its first pass's 4,
and no cell was added or moved. ``make fast-spare-trial-frozen`` passed 11 of 11 items (cells added, removed,
resized and moved 0, nets rerouted 28), and ``make fast-spare-trial-frozen-bad`` failed with 9 of 11 items passed,
``placement`` and ``base_layers`` failed, as it must. The mend's own spare, ``spare_g046_or2_1``, is in another
group.

Not checked
-----------

- The sign-off's other checks on the trial: DRC and LVS decks, electrical, antennas and timing at its corners.
  The router's own DRC and antenna checks passed.
- The function of the change. No simulation or equivalence check was run. The flag register has no reset, so
  it starts unknown, and in a four-state simulation an unknown flag makes the held bit unknown too.
- The metal fill of the trial against the release's. The fill is made afresh from the trial's GDS.
