Trial metal-only change on the fast grade's spare cells
=======================================================

The trial wires a small change into a routed database of the fast grade from its spare cells alone, and the
sign-off's ``frozen`` check then judges whether only metal changed. It is a flow variant of its own
(``fast_trial``) in ``build/oropesa_isp_fast_trial``, made by ``make fast-spare-trial`` from the grade's final
database, and it is never released. ``flow/spare_trial.tcl`` makes the edits and routes the touched nets, the
flow's final report and GDS merge follow on the variant, and the metal fill is made with the grade's settings.

Every figure below was made on one database, the spare-cell test layout of the fast grade, copied before the run
(``6_final.odb`` sha256 7080f58e, its final DEF d1637d84). Release 1.3's own database held no spare groups when
the trial was made, so the trial has not yet run on it.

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

.. code-block:: text

   change: g006 and g019, 9 cells, 25 nets touched (6 tie nets)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   checks: 0 router violations, antenna violations 0, routed 1, 0 cells added, 0 cells moved or changed

=============================== ================== ==================
figure                          source database    trial
=============================== ================== ==================
router violations               0                  0, in the first pass
antenna violations              0                  0
total wire length               6,073,627 um       6,074,782 um
vias                            620,806            620,861
cells (final report)            325,203            325,203
=============================== ================== ==================

The trial's final DEF and GDS have sha256 d1c47d5d and a05d0538. The source's figures are from its flow's
route log. The incremental route took 2 s at four threads, and the
whole stage about 6 minutes, nearly all of it metal fill. A DEF comparison confirms the log: the
``COMPONENTS`` sections of the source and trial are identical, and exactly the 25 nets above differ in
``NETS``. The stage ran a second time from the same database with the same results, byte for byte (final DEF,
netlist and database).

The flow's timing of the trial on extracted parasitics gives every clock's worst setup and hold slack as in the
source (``clk`` +0.72 ns setup at the slow corner, +0.05 ns hold at the fast one). The new endpoints are far from
critical:

=============================================== ============= ============
endpoint                                        setup, slow   hold, fast
=============================================== ============= ============
spare_g006_sdfrbp_1/D                           +6.48 ns      +0.35 ns
g_engine[1].u_sad_engine.running_sad[0]/D       +6.07 ns      +0.20 ns
=============================================== ============= ============

The frozen check
----------------

The check compares the trial's final DEF with the release's (``signoff/oropesa_isp_fast_trial.toml``). It keeps
the base layers, placement, pins, pin order, outline, ports and clock tree, and the wires on the top metals.

On the DEF files as the flow writes them the check could not run. Its netlist reader refuses the start DEF,
because three buffers of the main clock's trunk share their names with the nets they drive:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 95 s
           error run: yosys exited with 1: .../frozen/start.v:329069: ERROR: Cannot add cell `\clock_trunk_junction'
           because a signal with the same name was already created at .../frozen/start.v:6621.7-6621.27!

The names are ``clock_trunk_junction``, ``clock_trunk_port`` and ``clock_trunk_south_east_1``. The sign-off's
other checks that read a netlist can be expected to stop on them too (not tried), so the clock trunk should give
its nets names of their own. To judge the trial meanwhile, both DEF files were copied with those three nets
renamed (``_net`` added) and checked again. The copies' sha256 are 9b7d9c30 for the start and 3dc94819 for the
trial:

================================ ========== ============ ============ ========== ==========================
run                              verdict    cells_added  cells_moved  nets       failed items
                                                                      rerouted
================================ ========== ============ ============ ========== ==========================
trial                            PASS, 11   0            0            25         none
                                 of 11
one unused spare inverter moved  FAIL, 9    0            1            25         base_layers, placement
a site east                      of 11                                           (spare_g001_inv_2)
an unconnected inverter added    FAIL, 10   0            0            25         base_layers
                                 of 11                                           (trial_extra_inv)
================================ ========== ============ ============ ========== ==========================

No cell was removed or resized in any of the three. The first two are ``make fast-spare-trial-frozen`` and
``make fast-spare-trial-frozen-bad``, run on the renamed copies. The second passes only when the check exits 1
with both items failed, and before the renaming it did fail as it should, on a check that could not run
(``{'run': 'error'}``). Each took about 2.5 minutes.

Note that ``cells_added`` stays 0 for an added cell that has no connections, where ``base_layers`` finds it.

Not checked
-----------

- The trial on release 1.3's own database, and the frozen check on unchanged DEF files (blocked by the clock
  trunk's names).
- The sign-off's other checks on the trial: DRC and LVS decks, electrical, antennas and timing at its corners.
  The router's own DRC and antenna checks passed.
- The function of the change. No simulation or equivalence check was run. The flag register has no reset, so
  it starts unknown, and in a four-state simulation an unknown flag makes the held bit unknown too.
- The metal fill of the trial against the release's. The fill is made afresh from the trial's GDS.
