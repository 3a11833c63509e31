Design review
=============

The plan was checked against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes. Its budgets
(cycles a block, SRAM hold, the timing reserve of the late change and the
cell count) were recomputed from the plan's own figures rather than taken
from its text. A second pass over the plan added the cases R13 to R16. Every
finding below was fixed in the plan or the specification before the RTL was
written, and each names the test or run that covers it. Bench runs are the
``+test=`` runs of the top-level testbench (see *Verification*), model tests
are those of the reference model, and unit tests are under ``tests/unit/``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` alone in mid-burst: a 16-beat write is cut after 5 beats
       with its address accepted and reads outstanding, so after release
       the fabric still owes or expects beats.
     - high
     - ``rst_n`` is the AXI interface's ARESETn and the interconnect port is
       reset with it. In reset every VALID is low and no READY is high.
     - bench ``reset_core``; AXI protocol checker in every run
   * - R2
     - Frame edges: 1,300 lines are 162 bands and 4 lines; the last RGB
       lines have no input behind them; windows and fetches reach outside
       the frame; the vector chain can drift out of the stored rows.
     - high
     - Short last band of 16x2 binned blocks; end-of-frame flush; mirrored
       window and edge-replicated reference; fetch clamped in pattern
       steps; centre clamped to +-32.
     - bench ``edges`` (1600 x 12, memory model rejects accesses outside
       the frame buffers); model test of a full 1600 x 1300 pair
   * - R3
     - Register-port toggle handshake with one side reset: a replayed
       request after ``rst_n``, a stale read during ``rst_n``, a spurious
       access after ``cfg_rst_n``.
     - high
     - Detectors reloaded from the synchronized toggle at release, each
       domain's reset state synchronized to the other, a request waits
       while ``clk`` is in reset. See R13 and R14 for the refinements.
     - bench ``reset_cfg`` and ``reset_core``; unit test
       ``tests/unit/cfg``
   * - R4
     - On frame without a reference: the first frame after reset is an on
       frame and reads luma that was never written; bases moved during an
       off frame make the on frame read an empty buffer.
     - high
     - Reference bases and a valid bit latched when an off frame completes
       cleanly, from that frame's own settings. An on frame without a
       reference issues no reads, outputs its raw pixels and sets
       ``STATUS.NO_REF``.
     - bench ``noref``; four-state simulation starting with an on frame
   * - R5
     - Centre taken as ``(vx, 0)``: left vector (+4, -1) with SADs 800,
       760 and 1,000 picks (+5, -1) under the late change instead of
       keeping the centre.
     - medium
     - The vector chain carries ``(vx, vy)`` and the centre
       ``(clamp(vx), vy)`` is evaluated first, on engine 0.
     - model test of the selection example; bench ``bias`` on both
       revisions
   * - R6
     - Block register loaded only after the previous search: about 159
       cycles a block at 3 engines and 212 at 2, against 208.
     - high
     - Double-buffered block register; luma binned on the strip side so
       only 64 bytes a block cross to the search.
     - bench ``workload`` and ``fullrate``; ``tests/engines`` at 2 engines
   * - R7
     - The next window prefetched before its vector exists misses up to 9
       columns when neighbouring vectors step by +9.
     - medium
     - No prefetch. The window fills after the vector, centre rows first.
     - bench ``panning`` (vectors stepping by +9 and -10); model test
   * - R8
     - Luma binning at the input needs the line above, 1,300 cycles old,
       and has nowhere to collect bursts.
     - medium
     - Luma formed from the strip buffer's read of line ``2r`` while line
       ``2r + 1`` arrives.
     - luma memory compared with the model in bench ``workload`` and
       ``edges``
   * - R9
     - SRAM input hold of up to 1.05 ns at the slow corner would need about
       1,200 delay cells at the macro pins.
     - medium
     - Macro clock pins clocked about 0.7 ns ahead of their flops; hold
       repaired with both corners loaded.
     - first-pass run record (hold on every ``A_DIN``, ``A_ADDR`` and
       ``B_ADDR`` at both corners: 48 hold cells at the macro pins)
   * - R10
     - Late change in series with the compare: a 14-bit subtract before the
       compare costs about 2.5 ns against a 1.5 ns reserve.
     - high
     - The centre reaches the update one cycle ahead of the others and
       loads the best register alone; the change sits on that load path.
     - slow-corner timing through ``best_update`` on the routed base with
       the sign-off's parasitics (``make margins``, commit dad60db): load
       path +7.76 ns, compare path +4.17 ns, worst best register +3.87 ns;
       191 cells round (1310.6, 611.6) um, 848 free sites in a 60 um square;
       model tests at ``s = t - 1`` and ``s = t``
   * - R11
     - Placed-cell overhead underestimated: about 35,000 cells at 3
       engines, not 32,000.
     - medium
     - Overhead itemized; ties shared; ``NUM_ENGINES`` set from the first
       synthesis and placement counts; the planned size corrected to the
       measured one.
     - first-pass run record (cell usage after the floorplan, placement,
       tree and routing); engine-count run record
   * - R12
     - Metal5 straps cannot feed the Metal1 rails, because both layers are
       horizontal.
     - medium
     - Metal1 rails joined by via stacks to TopMetal1 straps; Metal5 straps
       only over the macros.
     - ``check_power_grid`` on each net after the grid step; sign-off
       ``grid`` and ``ir`` (first-pass run record)
   * - R13
     - ``rst_n`` alone while a register request is in flight: the clk side
       reloads its detector from the new toggle, makes no access and the
       user waits forever; with both toggles at 1, the reset's cleared
       acknowledge toggle reads as an acknowledge.
     - high
     - The cfg side latches every clk reset until it has seen it, ignores
       acknowledge edges from before it and sends the unacknowledged
       request again.
     - unit test ``tests/unit/cfg``; bench ``reset_core``
   * - R14
     - ``cfg_rst_n`` alone while the clk side writes from the held request:
       cleared address bits mix with old ones, or the falling toggle passes
       its synchronizer before the reset status and makes an extra access.
     - high
     - Held address, data and write flag have no reset. The clk side delays
       the synchronized toggle two cycles behind the synchronized reset
       status and ignores its edges while that status is active.
     - unit test ``tests/unit/cfg``; bench ``reset_cfg``
   * - R15
     - A start of frame replaces the settings of the off frame still
       draining, so the reference bases are latched from the next frame's
       settings and the on frame is differenced against the wrong buffer.
     - high
     - Each unit keeps the settings of the frame it works on; the reference
       bases travel with the off frame's last write.
     - bench ``noref`` with ``+drain_hold=1000`` (bases changed inside an
       off frame whose last writes and responses are held until the next
       on frame has started)
   * - R16
     - The IR sink stalls for a frame during an on frame's last band and
       the next off frame overwrites reference lines not yet fetched.
     - high
     - A new off frame's first write waits until every block fetch of the
       on frames before it has returned.
     - unit test ``tests/unit/axi`` (write hold while fetches are open)

Compact derivative
------------------

The plan's section on the compact derivative was read again against the requirements, its budgets and release
1.0's floorplan as built. Three findings changed the plan. The fourth was not taken, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Rows taken as 950 um high. Seven 1024x64 macros cannot stand in two
       rows of three, so every row holds one and the rows take 1,009 um,
       which leaves bands of 450 um, not 480. The 1.35 mm2 of routed cells
       would then fill the bands alone to 56%.
     - high
     - Bands of 449.76 um; the south row's gap and the strip above the
       fetched-block SRAMs hold logic; a cell-area budget by unit and band
       (*Floorplan and clocking*, Compact derivative).
     - runs ``compact-one-channel`` and ``compact-two-channel``: overflow,
       congestion, placed timing and density per band before detailed
       routing
   * - D2
     - A die goal of 5,225,000 um2 is 129 um2 above four fifths of
       6,531,089 um2.
     - low
     - Goal of 5,224,871 um2; the outline of 2704.32 x 1931.58 um
       (5,223,610 um2) meets it.
     - sign-off goal ``die_area_um2``; outline check at the derivative's
       outline
   * - D3
     - The size setting read as a ceiling on placed cells, where the
       sign-off holds synthesized cells to 1.5 times it, and release 1.0
       placed 69,866.
     - low
     - Comment corrected in both limits files; the derivative's expected
       counts after synthesis, placement and routing in the plan.
     - cell counts of run ``compact-two-channel``
   * - D4
     - A static IR-drop limit of 3% where the plan gives the block 1.5% of
       the chip's 3%.
     - not taken
     - The specification's limit for the block is 3% a rail and stays in
       the limits. The plan's 1.5% is checked apart.
     - sign-off ``ir`` on the derivative against 3%; ``make ir-budget``
       against 1.5%

Fast grade
----------

The plan's section on the fast grade was read against the requirements, the whole plan, the grade's limits and the
released layouts' run records, with cases worked at 8.695 ns. Each finding changed the plan. The first was then
measured, and its cause turned out to be another than the one given: the plan and this table say what was seen.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Repair at the new period would not reach the binding paths. The
       late change reads +1.58 ns in the flow's final timing, +1.155 ns in
       the sign-off and +0.671 ns with the fill, so at 8.695 ns the flow
       would read +0.57 ns and repair nothing while the filled layout
       misses by about 0.34 ns. The cause was given as the via resistance.
       Measured, the flow's via figures (a tenth of the technology LEF's)
       account for 0.01 ns; the 0.43 ns is the sign-off's slow-corner
       capacitance, 1.12 times the nominal extraction that the flow times.
     - high
     - The grade's flow takes the sign-off's capacitance scale at each
       corner and the LEF's via resistance (``flow/layer_rc.tcl``), and
       repairs with a setup margin of 0.5 ns for the fill. Runs are judged
       by the sign-off's slack and the filled timing.
     - ``runs/fast.rst``: the late change timed both ways; the flow's
       slack, the sign-off's ``setup_slack_ns`` and the filled setup of
       each layout of the grade
   * - F2
     - The binding paths were taken from one layout. The compact
       derivative's worst filled path runs from the search's window select
       (``select_row``) to an engine's candidate register (``picked``) at
       -0.23 ns at 8.695 ns, which no lever of the plan touched.
     - medium
     - Both released layouts timed with the fill at 8.695 ns, every
       endpoint below +0.2 ns listed by unit and class; the window select
       and its levers added to the plan.
     - ``make fast-released-timing`` and ``make fast-endpoints``: endpoint
       tables of both released layouts and of the grade
   * - F3
     - SRAM read margin overstated: 8.695 - 7.67 - 0.3 - 0.35 leaves about
       0.4 ns before the macro clock advance, not 0.6, and the advance does
       nothing for the other named paths.
     - low
     - Figure corrected; the advance is kept and is no lever for the
       other paths.
     - read slack of all nine SRAMs at 8.695 ns in the endpoint tables;
       hold at ``A_DIN`` and ``A_ADDR`` at the fast corner
       (``make fast-margins``)
   * - F4
     - A period of 8.696 ns passes 114.995 MHz.
     - low
     - 8.695 ns, rounded down, in the limits, the constraints and the plan.
     - ``period_ns`` and ``max_delays_ns`` of the grade's sign-off
   * - F5
     - The fill lever had no figure. Fill at 1.0 um instead of 0.6 um from
       a lone Metal2 wire wins at most about 0.2 ns of the fill's 0.48 ns,
       and every treated net takes fill out of windows that must stay
       inside the kit's density rules.
     - medium
     - The lever is given a spacing, a net list and a budget per window in
       the plan, and is kept in reserve: the grade's first layouts met
       setup with the fill by 0.2 ns or more without it.
     - ``make density`` and ``make fill-timing`` on the grade

Fast grade, tape-out revision
-----------------------------

The plan's section on the grade's tape-out revision was read against the requirements, the whole plan, the grade's
limits, release 1.2's run records and flow scripts, and the sign-off's notes on clock trunks and ECOs, with cases
worked at the limits, mode changes and budgets. All five findings changed the plan. No limit changed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 7 32 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Clock gates unbalanced under a hand-built trunk. Where the builder
       is given the trunk's tap nets, a gated net gets a tree only if it is
       listed, and a listed net is not balanced against the free branches.
       A window-row gate of about 280 flops would put its flops one gate
       delay and a three-level subtree, about 0.8 ns, after their free
       neighbours.
     - high
     - Each region's tree is built by the tree builder over that region's
       sinks alone, as a clock of its own, so that it balances the gated
       branches inside it as for a whole clock. A gate whose flops stand
       in two regions is copied into the second (13 copies).
     - ``make clock-arrivals``: arrivals by region and by gate at both
       corners (``runs/fast-clock.rst``)
   * - T2
     - Taps balanced before the regions' trees exist. The north band needs
       about five levels at clusters of 8 and a 300-register region three,
       so at 0.16 to 0.19 ns a level the north band would land about
       0.35 ns after the small region.
     - high
     - Leaves first: the trunk is built after the region trees, and each
       early root is padded by its shortfall, once on placement parasitics
       and again after routing on the sign-off's extraction. The channel
       and the east column join the north tree.
     - arrivals per region before and after the padding in
       ``runs/fast-clock.rst``
   * - T3
     - The bound is tighter than this builder has given on extraction:
       without its 46-register tail release 1.2 still spreads about 0.25
       ns, and extraction widened the builder's own 119.9 ps by about
       0.08 ns.
     - medium
     - Region trees built to 0.07 ns, and a scripted stage after routing
       that pads early branches from the extracted arrivals. The bound
       stays 0.15 ns; the run record gives each attempt's figures at both
       corners.
     - ``runs/fast-clock.rst``: attempts A to G
   * - T4
     - Two tie cells cannot hold a group's inputs: a group ties about 24
       inputs, so one tie cell would drive 12 or more, over the library's
       fanout limit of 8 and the block's six loads a tie cell.
     - medium
     - Tie cells of at most six loads. The group's mix holds 27 tied
       inputs, which four ties at six loads cannot take, so each group has
       five: one high tie for the flop's reset and both NAND2s, four low
       ties for the rest.
     - the spare script stops on a tie of more than six loads; the
       sign-off's electrical check
   * - T5
     - Spare mix too thin for a useful change: one XOR2 and one buffer a
       group, about three groups within 200 um of a point, cannot make a
       4-bit equality or tap more than three nets already at the fanout
       limit.
     - low
     - The largest change is stated (a 4-bit equality, a register bit and
       a mux select); two XOR2 and two 4x buffers a group, and more groups
       beside the search and the strip buffer's read logic.
     - the trial change on release 1.3's routed database, judged by the
       sign-off's frozen check (``runs/fast-spare-trial.rst``)
