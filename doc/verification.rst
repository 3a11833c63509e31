Verification
============

The top-level testbench drives the block through its ports only, the way the
camera processor does, and checks every output against the reference model.
It is written from the block specification and the interface specification,
not from the RTL. The expected data come from the case files in
``tests/cases/``, which the reference model writes, and each run is chosen
with ``+test=NAME``. A run ends with ``BENCH PASS``, or with ``BENCH FAIL``
followed by an error.

Testbench
---------

The bench instantiates the block once, as ``dut``, with its default
parameters. Its parts are listed below.

=================== ==========================================================
part                function
=================== ==========================================================
clocks and resets   ``clk`` from ``+period_ns``, ``cfg_clk`` at 40 ns and
                    ``ft_clk`` at 7.518 ns, started at unrelated phases; one
                    reset for each domain
register driver     four-phase requests on ``cfg_clk``, with a monitor that
                    counts one acknowledge for each request
pixel source        frames from ``in.hex`` at sensor timing or at full rate,
                    honouring ``pix_ready``, with optional short and long
                    lines, short and long frames and pairs before the first
                    start of frame
RGB and IR sinks    optional random back-pressure; every beat compared with
                    ``rgb.hex`` or ``ir.hex`` (data, ``sof``, ``eol`` or
                    ``eob``); lines, blocks and frames counted
memory model        AXI4 subordinate (``tb/axi_memory.sv``) over the raw and
                    luma buffers of the configured bases and geometry
feedthrough traffic source and sink on ``ft_clk`` (``tb/ft_traffic.sv``)
=================== ==========================================================

Sensor timing sends ``W/2`` pairs a line and then leaves ``pix_valid`` low for
``5W/16`` cycles, so a line takes 1,300 cycles at 1600 wide (800 active and
500 blanking) and the same share at other widths. Two line periods pass
between frames. Full rate sends every pair back to back, frames included.

Where the source sends a short line or a short frame, the block pads it with
zero pairs and holds ``pix_ready`` low meanwhile. The bench checks that
``pix_ready`` falls within 16 cycles of the beat that starts the padding (the
last pair of a short line, or the start of frame after a short frame) and then
stays low for at least one cycle for each missing pair, because the block
inserts at most one pair a cycle. At sensor timing the short line ends in its
blanking, so only this check sees whether ``pix_ready`` fell.

The memory model accepts INCR bursts of 8-byte beats with random latency and,
where a run asks for it, random ``READY`` and ``VALID`` gaps on every channel.
It keeps several bursts outstanding, answers each ID in order and returns read
bursts of different IDs out of order and interleaved, which the integration
notes allow. It fails a burst that leaves the two frame buffers, crosses a
4 KB boundary, has a size other than 8 bytes, is longer than 16 beats or has
partial write strobes. It also fails a write ID other than 0, a read ID other than 2 or 3, a
``WLAST`` on any beat but the last, a
payload that changes or a ``VALID`` that falls before its handshake, a read of
a word that was never written, a read that overlaps a write not yet answered
and a write to a word that an outstanding read still covers. On a pulse from
the bench it can hold ``AWREADY``, ``WREADY`` and new write responses low for
a set number of cycles, and a response already offered stays up until taken. The bench fails a
case whose raw and luma buffers overlap, since the model could not tell
them apart. The model is
reset with ``rst_n``, as the interconnect port is with ARESETn, and it keeps
its contents through that reset.

At the end of a clean case the bench compares the raw buffer with the last
off frame's pixels as 16-bit containers, and the luma buffer with
``luma.hex``. It reads ``STATUS``, which must show no error bit, and checks
that ``FRAME_COUNT`` advanced by the number of frames sent.

The feedthrough source sends numbered beats whose 158 bits follow from the
number. The sink checks their order and content, and without back-pressure it
checks that each beat arrives exactly two cycles after it was taken.

In every run, while a domain's reset is asserted and for the first two edges
after its release, none of that domain's ports may take or offer a transfer
(``pix_ready``, ``rgb_valid``, ``ir_valid``, every AXI ``VALID`` and ``READY``,
``cfg_ack``, ``ft_in_ready`` and ``ft_out_valid``). A stream sink fails any
beat that changes or is withdrawn before it was taken.

Runs
----

Each run names the findings of the design review that it covers.

================ ========== ==================================================== ========
run              case       what it checks                                       finding
================ ========== ==================================================== ========
workload         workload   Off then on at 1600 x 16 with sensor timing, sinks   R6, R8
                            and memory always ready. ``pix_ready`` must never
                            drop. It prints ``FIGURE pixels_per_cycle`` and
                            ``FIGURE cycles`` and gives the activity for power.
fullrate         workload   No blanking. The cycles a block at the IR output     R6, R7
                            must be 208 or fewer, the band's budget
                            (``+block_cycles_limit``, 0 for no limit). The
                            target of 128 holds at 3 engines, not at the 2
                            built, and is open.
backpressure     small      Random back-pressure on RGB, IR, AXI and the         R16
                            feedthrough. The IR sink is also held for 3,000
                            cycles once the first on frame starts to come out,
                            so the next off frame arrives meanwhile. Each on
                            frame is one band followed by an off frame, so no
                            later line of an on frame arrives while the IR
                            output waits.
reset_core       small      ``rst_n`` alone, once with a write burst cut and     R1, R3,
                            once with a read burst cut. A register write made    R13
                            in reset lands once after release. A frame offered
                            from reset into the first cycle after release is
                            dropped, because ``CTRL.ENABLE`` is 0. A third
                            reset arrives while a register write is on its
                            way to the register file, and the write must land
                            once after release with every bit it carries. A
                            clean pass of the whole case follows.
reset_cfg        workload   ``cfg_rst_n`` alone while idle, one and three        R3, R14
                            cycles into a request and while the acknowledge is
                            high, each followed by a request in the first cycle
                            after release. Every request gets one access and
                            one acknowledge while pixels keep flowing.
reset_ft         small      ``ft_rst_n`` alone twice in mid-traffic, with a      R1
                            beat offered through the reset. Pixels and register
                            reads go on.
edges            edges      1600 x 12 at full rate. Every RGB line and IR pixel  R2
                            is counted, including the short last band, and the
                            fetches clamped at both frame edges stay inside the
                            buffers.
panning          panning    Vectors stepping by +9 and -10 at sensor timing,     R7
                            bit-exact, with the cycles a block and a band
                            printed.
noref            noref      64 x 132 at sensor timing. An on frame first after   R4, R15,
                            reset gives its raw pixels and ``STATUS.NO_REF``     R16
                            without reads. In the middle of the next off frame
                            the bases move from the case's buffers (A) to
                            buffers 0x100000 higher (B), and the on frame
                            follows at once. With ``+drain_hold=1000`` the
                            memory holds the write channel and write responses
                            for 1,000 cycles from 4 lines before the off
                            frame's end. At least one write burst and one
                            response must come after the on frame's first
                            pair, or the run fails. Every access must stay in
                            A, which is all the memory model knows, and the on
                            frame's first read must follow the last write
                            response. The last on frame is 132 lines high, a
                            height with bit 7 set, and two of its fetches end
                            on the last line. The run then pulses ``rst_n``
                            and sends the first on frame (17 bands, no
                            reference) again at full rate with the IR sink
                            ready in 40% of the cycles. The on blocks fall two
                            bands behind, so the input waits for the line
                            slots of the older band while that band's last
                            beats wait at the IR output. Every IR beat must
                            equal the frame's raw pixels, exactly one frame of
                            IR beats must come out, ``STATUS`` must show
                            ``NO_REF``, and the run fails if the input never
                            waited.
bias             bias       Static scene on the base revision (``ir.hex``).      R5, R10
                            With ``+eco`` it compares with ``ir_eco.hex``.
errors           generated  A short line, a long line, a short frame, a long     R4
                            frame and pairs before the first start of frame at
                            64 x 8, checked by their ``STATUS`` bits, by
                            ``pix_ready`` while the short line and the short
                            frame are padded, and by exactly ``H`` lines for
                            each off frame. On frames without a reference (after
                            the short frame, at 96 wide after a clean 64-wide
                            frame, and after a write answered with SLVERR) give
                            their raw pixels. A frame offered while
                            ``CTRL.ENABLE`` is 0 is dropped and not counted.
                            Register clipping, unlisted addresses and the base
                            registers written with all ones and alternating bits
                            are read back.
================ ========== ==================================================== ========

The hold in ``noref`` matters because an off frame that drains in vertical
blanking hands over its reference before the next frame has copied any
settings, so a design that took the reference bases from the next frame's copy
would still pass. A scratch copy of the RTL whose write stream passed on the
next frame's bases with the off frame's last write failed the run with
``+drain_hold=1000`` at the on frame's first read (0x00108000, row 0 of the
luma in B), and passed without the hold.

The full-rate phase at the end of ``noref`` is the only case that holds the IR
output while the input waits for line slots, which a band release that does
not wait for the band's last beat to be taken gets wrong. ``make
slot-release-seeds`` (``tests/slot_release/run.sh``) runs ``noref`` with
seeds 1 to 24 on both revisions, once with the strip buffer's sources as they
are and once with the handshake term taken out of the on-block stream's band
release, which gives the release logic of commit 81670b8. It passes only when
every run of the first kind passes and every run of the second fails with a
wrong IR beat. At commit d2c0dd0 it passed: 48 of 48 runs passed, and 48 of 48
failed at the IR output. The script is not one of the sign-off runs.

Each run has a watchdog of three times the frames' sensor time plus 60,000
cycles. The bench accepts ``+seed=N`` for its random choices, ``+cases=DIR``
for another case folder, ``+eco`` for the late-change revision and
``+reports=N`` to print more than the first 20 failures.

Engine count
------------

``tests/engines/run.sh`` builds the same bench against a copy of the RTL
whose ``NUM_ENGINES`` default is set to 2, and runs the workload and fullrate
runs (R6). The workload run fails if ``pix_ready`` drops at sensor timing. At
full rate two engines cannot keep up with the input, so there the run only
reports the cycles a block. The script is not one of the sign-off runs.

Late-change revision
--------------------

The late-change revision is built as a patched copy of the sources in
``build/eco/src`` by ``make eco-src``, as *Late-change patch* describes, and
``make eco-bench`` runs the lock, design and bench checks of the sign-off on
it through ``signoff/oropesa_isp_eco.toml``. The patched bench compares
every case with ``ir_eco.hex`` when ``+eco`` is given, not only the cases of
``edges``, ``panning`` and ``bias``, and it has a twelfth run,
``threshold``. Every run of the copy carries ``+eco`` except ``errors``,
whose on frames have no reference.

The ``threshold`` case has two pairs of frames at 512 x 16. In the first,
every odd block is planted on stripes so that the centre at (0, 0) and the
candidates (-2, 0) and (+2, 0) have set SADs, and every other candidate is
far above them. Seven blocks have their best other SAD at ``t``, where the
centre must win, and seven at ``t - 1``, where the other must win. Two of
the latter have ``c`` below 8, and three blocks hold ties between (-2, 0) and
(+2, 0). The second pair is a static scene with emitter IR and noise, on
which the model moves 10 of the 32 blocks on the base revision and none in
the late change. The ``bias`` case does not show this. There the model
moves 45 of 100 blocks on the base revision and still 38 in the late change,
and 13 blocks round to another vector than on the base revision.

``make eco-bench`` at commit d2c0dd0 passed every one of the late change's
twelve runs, with the lock, design and bench checks (17 bench items). The
figures below are that run's.

=============== ========== ================ ==========================================
run             case       cycles a block   other figures
                           (mean, longest)
=============== ========== ================ ==========================================
workload        workload   190.7, 743       2.0000 pixels a cycle, 52,829 cycles
fullrate        workload   185.0, 217       38,665 cycles, mean limit 208
reset_cfg       workload
edges           edges      142.9, 210
panning         panning    189.0, 880
noref           noref
bias            bias       181.7, 210
threshold       threshold  183.7, 207       64 IR blocks in 2 on frames
backpressure    small                       ``small`` is the same in both revisions
reset_core      small
reset_ft        small
errors          generated
=============== ========== ================ ==========================================

The base bench, run on the base sources at the same time, gave 2.0000 pixels
a cycle and 52,816 cycles for workload and 184.7 cycles a block for
fullrate. The small differences follow from the other vectors, since the
vector sets the window words that each row needs.

Two copies with a wrong threshold were seen to fail. With the base
revision's ``t = c`` the runs workload, fullrate, reset_cfg, edges, noref,
bias and threshold failed, and threshold did so first at the three planted
blocks of band 0 whose best other SAD equals ``t`` (``c`` of 8, 1,000 and
800). With ``t = c - ceil(c / 8)`` workload, fullrate, reset_cfg, bias and
threshold failed, and threshold did so at the blocks with ``c`` of 5 and 7,
where ``t`` must equal ``c``, and at ``c = 333``, ``s = 291``.

Mutation check
--------------

The mutation step of the sign-off runs every run of ``design.json`` against one
mutant at a time. On commit bcf1e1a it caught 28 of the 30 mutants drawn over all modules
and 19 of the 20 drawn in control logic, and proved three others equivalent.
Three earlier survivors are caught by the runs described above: the 132-line
frame of ``noref`` (bit 7 of the frame height in the differencing unit), the
padding check of ``errors`` (``pix_ready`` kept high while the pixel input
pads) and the register write cut by a core reset in ``reset_core`` (a bit of
the held write data lost after one ``cfg_clk`` cycle). The register file
takes the held data 39 to 47 ns after the request starts (seen in the
``errors`` run), close to one ``cfg_clk`` period, and before that last case the few writes with that bit set
happened to be taken before the next ``cfg_clk`` edge.

The three mutants below survive. We found no input sequence that lets any of
them change a port, so they stay listed as survivors.

====== ============================= ================================================
number place                         change
====== ============================= ================================================
24     ``rtl/sram_sp_1024x64.sv:12`` enable of strip-buffer macro 4 held high
30     ``rtl/strip_window.sv:217``   bit 6 of the window's read word index held low
104    ``rtl/ir_diff.sv:257``        ``rs_ready`` of the differencing unit held high
====== ============================= ================================================

With its enable held high, macro 4 reads the word at its last address in every
cycle without a request. Write enable stays low in those cycles, because it is
set only by a granted write, so the contents never change, only the macro's
output. Every reader of the strip buffer loads the words of its own grants
three cycles after the grant and ignores the read data at all other times, so
the extra reads reach no port. They only cost power.

The window's word index is used only when the reads wait on the line being
written, where it is compared with that line's write position. The reads run
at most one group (three words) ahead of the output, and the output of row
``y`` needs the input pairs of line ``y + 2``, so the line being checked is
complete before the reads get past its first group. The last two rows of a
frame need no input, but their reads start only after those of the row
before, when the last line is already in its final group. A probe in a scratch build
of the testbench saw the index at 3 or less in those cycles in all eleven runs
that the bench had then (the full-rate phase that ``noref`` now ends with was not probed), and bit 6 needs 64.

``rs_ready`` is reset to 0 and set to 1 in every cycle after the release. It
matters only together with ``rs_valid``, which comes from the read-data queue
of the AXI manager. The same core reset empties that queue, and the queue
takes its first beat only after ``axi_rready``, which is also reset to 0, has
risen. So ``rs_valid`` is low in every cycle in which the mutant differs.

The top-level testbench cannot check these signals, because the sign-off does
not allow it to reach inside the design. The strip buffer unit test checks the
first two instead (see the strip buffer page): a macro is enabled only in the
cycle after one of its grants, and the word index equals three times the group
plus the word. Both checks were seen to fail in copies of the RTL carrying
these mutants, where every case still passed on the ports. The unit test of
the AXI manager and the differencing unit checks the third: in reset, no
ready or valid is high on the streams between the two units. Its
``run.sh`` also runs the testbench on a copy of the differencing unit whose
``rs_ready`` is high in reset, which fails as it must.

Decisions on open points
------------------------

Where the specification leaves a point open for the bench, we settled it as
follows.

* A frame that starts while ``CTRL.ENABLE`` is 0 is dropped without any
  ``STATUS`` bit, so ``STATUS`` reads 0 after a core reset and such a frame.
* An off frame with a line error but no frame error becomes the reference, as
  in the reference model.
* The reset checks also cover the two edges that the reset synchronizer adds
  after release, because the logic is still in reset there.
* During a register-port reset the requester, which sits in the same domain,
  drops its request. The interrupted access may or may not have been made,
  but it must not be made again later.
