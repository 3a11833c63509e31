Reference model and test cases
==============================

The reference model, ``model/oropesa_model.py``, computes what the block must
produce for a sequence of frames, bit for bit, from the rules of the block
specification. It works on whole frames with NumPy, so a 1600 x 1300 off frame
and the on frame after it take about two seconds together. The block-level
test cases in ``tests/cases/`` are written from it by ``model/gen_cases.py``.

What the model computes
-----------------------

For an off frame the model gives the ``rgb_data`` beats in output order, the
raw frame as the bytes written at ``RAW_BASE`` and the binned luma as the bytes
written at ``LUMA_BASE``. For an on frame it gives the winning vector of every
block, the rounded fetch origin of every block and the ``ir_data`` beats in
output order. The late change is selected when the model is created
(``BlockModel(late_change=True)``), and the base revision is the default.

The model keeps the reference state as the block does. The start of an off
frame clears it, and the frame becomes the reference when it ends without a
frame error (or a write error, which the caller passes in). An on frame
without a reference gives its raw pixels as IR with all vectors 0 and is
marked ``no_reference``. Reset clears the reference.

``repair_stream`` takes the input beats (``pix_data``, ``pix_sof``,
``pix_eol``, ``pix_emitter_on``) and returns the frames that the input stage
passes on, each with its error flags, and the sticky ``LINE_ERR`` and
``FRAME_ERR`` bits. It covers short and long lines, short and long frames,
pairs before the first start of frame and frames that start while
``CTRL.ENABLE`` is 0.

Running it
----------

The tests need Python 3 with NumPy and pytest. From the repository root::

    python3 -m pytest model/test_model.py
    python3 model/gen_cases.py            # every case
    python3 model/gen_cases.py bias small # some cases

The generator prints a summary of each case and checks what the case is for
(the panning vectors, the fetch clamps of the edge case, the blocks that
differ between revisions). It uses fixed seeds, and one of the tests
regenerates every case into a temporary folder and compares it with the
committed files, so a change to the model that alters a case fails until the
cases are written again.

Case files
----------

Every file is in ``$readmemh`` format, one hex value a line.

=============== ====== =========================================================
file            bits   content
=============== ====== =========================================================
``config.hex``  32     case settings, by line index as in the next table
``in.hex``      24     ``pix_data`` of every frame in order, W/2 a line, H lines
``rgb.hex``     60     expected ``rgb_data`` of every off frame in order
``ir.hex``      24     expected ``ir_data`` of every on frame, base revision
``ir_eco.hex``  24     the same for the late-change revision
``luma.hex``    64     binned luma of the last off frame, byte 8w + b of the
                       image in bits 8b + 7 to 8b of word w
=============== ====== =========================================================

====== ================================================================
line   content of ``config.hex``
====== ================================================================
0      width
1      height
2      coefficients, ``kb << 16 | kg << 8 | kr`` as in ``COEF``
3      ``RAW_BASE``
4      ``LUMA_BASE``
5      number of frames N (1 to 8)
6-13   type of frames 0 to 7 (0 off, 1 on, 0 when unused)
14     number of beats in ``rgb.hex``
15     number of beats in ``ir.hex``
16     number of words in ``luma.hex``
17     number of beats in ``ir_eco.hex``
====== ================================================================

Cases
-----

The input of every case is a clean stream, so the cases check the datapath and
the reference rule. Each case folder has a ``README`` line saying how it was
made.

============ =========== ======== ========================================================
case         size        frames   purpose
============ =========== ======== ========================================================
workload     1600 x 16   off, on  textured scene with crosstalk (kr 40, kg 30, kb 50),
                                  on frame moved by (+6, +2) raw pixels with emitter
                                  IR and noise, 77 of 100 blocks find (+3, +1)
edges        1600 x 12   off, on  short last band, left half moving by (-7, -2) and right
                                  half by (+8, +1) binned pixels, so reference
                                  replication and fetch clamping occur at all four edges
panning      1600 x 16   off, on  blocks copied from the off frame at vectors whose
                                  neighbours step by +9 and -10, the ends of the search
                                  range, found exactly in both revisions
noref        64 x 132    on, off, the first on frame has no reference and passes its
                         on       raw pixels; the height has bit 7 set, and two fetches
                                  of the second on frame end on the last line
bias         1600 x 16   off, on  static low-contrast scene with noise, where 13 blocks
                                  round to another vector in the late change
small        64 x 8      off, on, two pairs with extreme coefficients (kr 7, kg 128,
                         off, on  kb 255), for reset and back-pressure runs
threshold    512 x 16    off, on, 16 blocks planted with SADs at and just below the
                         off, on  late-change threshold, then a static scene with emitter
                                  IR and noise where 10 of 32 blocks move on the base
                                  revision and none in the late change
============ =========== ======== ========================================================

=========== ========= ========= ========== ======================================
case        RGB beats IR beats  luma words IR beats that differ in the late change
=========== ========= ========= ========== ======================================
workload    12,800    12,800    800        1,528
edges       9,600     9,600     600        247
panning     12,800    12,800    800        0
noref       4,224     8,448     264        477
bias        12,800    12,800    800        1,437
small       512       512       16         0
threshold   8,192     8,192     256        937
=========== ========= ========= ========== ======================================

Decisions on open points
------------------------

The specification leaves a few cases open, and we settled them as follows.

* A line whose ``W/2``-th pair comes without ``pix_eol`` sets ``LINE_ERR`` at
  that pair, even when no further pair of the line arrives.
* A start of frame in the middle of a line completes the line with zero pairs
  and sets ``LINE_ERR`` as well as ``FRAME_ERR``.
* The first pair after the ``H``-th line of a frame sets ``FRAME_ERR``, the
  later pairs before the next ``pix_sof`` do not set it again, and they leave the
  frame itself without a frame error, because it has already ended when they
  arrive. Such an off frame still becomes the reference. Only a frame cut
  short by an early start of frame carries the error.
* The search reads the reference with the reference's own width and height,
  as the specification states. The fetch of a block is not defined for an on
  frame whose geometry differs from its reference's, so the model refuses
  that sequence with an error.

What it leaves out
------------------

The model has no notion of time. Back-pressure, cycle counts, throughput and
the order of memory accesses are for the testbench. It does not model the
AXI transactions (burst splitting, response errors other than as a flag per
frame), the register port, register clipping of ``WIDTH`` and ``HEIGHT`` (it
refuses a geometry outside the allowed ranges) or the feedthrough.
