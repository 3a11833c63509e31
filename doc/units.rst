Units and their connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ==========================================================
module              function
=================== ==========================================================
``pix_in``          input skid buffer, line and frame counters, format repair,
                    frame settings copy
``strip_buf``       five strip-buffer SRAMs, line slots, window reads, luma
                    binning, raw and luma write streams, on-frame blocks
``color_path``      5x5 window, interpolation, crosstalk removal, RGB skid
``motion_search``   block register, reference window, ``sad_engine`` x
                    ``NUM_ENGINES``, ``best_update``, vector chain
``ref_rows``        two reference-row SRAMs and their fill from memory
``ir_diff``         block fetch at the rounded vector, fetched-block SRAMs,
                    subtract, IR skid
``axi_mgr``         AXI4 write and read paths, 4 KB split, reference state
``cfg_port``        four-phase register port on ``cfg_clk``
``cfg_regs``        register file on ``clk``
``ft_pipe``         two register slices of the feedthrough on ``ft_clk``
=================== ==========================================================

Pixel pairs (``px_*``, ``pix_in`` to ``strip_buf``). One beat is one pair
of a repaired frame: exactly ``W/2`` beats a line and ``H`` lines.
``px_sof`` marks the first beat of a frame, ``px_eol`` the last of a line and
``px_eof`` the last of the frame. ``px_on`` is the frame type and is held for
the whole frame. ``px_error`` is high on the ``px_eof`` beat of a frame that
had a frame error. The frame settings ``fd_*`` (width, height, bases,
coefficients) are those of the frame whose ``px_sof`` beat is presented, and
hold until that beat is taken, so a consumer copies them on that beat. They
can change while the previous frame's last beats are still waiting.

Window columns (``cw_*``, ``strip_buf`` to ``color_path``). One beat is two
adjacent columns of the 5-row window for output row ``y``, already mirrored
vertically: ``cw_data[12*r +: 12]`` is row ``y - 2 + r`` of the even column
(``r`` = 0 to 4) and ``cw_data[60 + 12*r +: 12]`` the same for the odd
column. There are ``W/2`` beats a row and ``H`` rows, with ``cw_sof``,
``cw_eol`` and ``cw_eof`` as for pixel pairs. ``cw_coef`` and ``cw_height``
hold the frame's coefficients and height and are valid on every beat. The
color path needs the height from the first beat of row ``H - 2``, whose
mirrored bottom rows change the colors of the even columns. Horizontal mirroring is the color
path's.

Memory writes (``wr_*``, ``strip_buf`` to ``axi_mgr``). One beat is 8 bytes
at byte address ``wr_addr`` (8-byte aligned). Beats between two ``wr_last``
beats have consecutive addresses, and the AXI manager may merge them into
bursts. ``wr_sof`` marks the first beat of an off frame and ``wr_eof`` its
last, on which ``wr_ref_*`` give that frame's raw base, luma base, width,
height and error flag. ``on_frame_start`` pulses for one cycle after
``strip_buf`` takes the ``px_sof`` beat of an on frame.

Luma blocks (``lb_*``, ``strip_buf`` to ``motion_search``). One beat is 8
binned pixels of one block row: the first beat of a block holds binned
pixels 0 to 7 of row 0 (pixel 0 in bits 7:0), then pixels 8 to 15 of row 0,
then row 1, and so on: 8 beats a block, or 4 in a short band
(``lb_short``). ``lb_first`` and ``lb_last`` mark a block's beats,
``lb_bx`` and ``lb_band`` give its position and are held over the block, and
``lb_sof`` and ``lb_eof`` mark the frame's first and last blocks.
``lb_width`` and ``lb_height`` are the frame's geometry, valid on every beat.

On blocks (``ob_*``, ``strip_buf`` to ``ir_diff``). One beat is two raw
pixels of the on frame, in IR output order: the blocks in the same order as
the luma blocks, each row by row. ``ob_first`` and ``ob_last`` mark a
block's beats, ``ob_sof`` and ``ob_eof`` the frame's. A band's line slots are
released once its last on-block beat has been taken.

Vectors (``mv_*``, ``motion_search`` to ``ir_diff``). One beat for each
block, in block order: ``mv_x`` and ``mv_y`` are the winning vector in
binned pixels (two's complement), ``mv_bx``, ``mv_band``, ``mv_short``,
``mv_sof``, ``mv_eof``, ``mv_width`` and ``mv_height`` describe the block
and its frame, and ``mv_no_reference`` is high for every block of an on frame
without a valid reference (the vector is then 0).

Reference rows (``rr_*``, ``motion_search`` to ``ref_rows``).
``rr_frame_start`` pulses once at the start of an on frame that has a valid
reference, with ``rr_width`` and ``rr_height`` giving the reference geometry.
``rr_need_band`` with ``rr_need_valid`` asks for the reference rows of band
``n``, that is binned rows ``4n - 2`` to ``4n + 4`` clipped to the frame;
``rr_band_ready`` is high while they are all stored. A request for band
``n`` allows the rows below ``4n - 2`` to be replaced. A read
(``rr_rd_valid``) of row ``rr_rd_row`` and 16-byte word ``rr_rd_word``
returns the 16 bytes ``16 * word`` to ``16 * word + 15`` of that row on
``rr_rd_data`` two cycles later, byte 0 in bits 7:0. Reads are served in
every cycle. Edge replication is the reader's.

Reference state (``axi_mgr`` outputs). ``ref_busy`` is high from an off
frame's first write until it has completed. ``ref_valid``, ``ref_raw_base``,
``ref_luma_base``, ``ref_width`` and ``ref_height`` describe the reference and are meaningful while
``ref_busy`` is low. ``fetch_open`` (from ``ir_diff``) is high from an on
frame's ``on_frame_start`` until the data of its last block fetch has
returned (or its last vector has been taken, without a reference), and holds
back the first write of a new off frame.

Memory reads (``rq*``/``rs*``, clients 0 = ``ref_rows`` and 1 =
``ir_diff``). A request asks for ``rq_beats`` (1 to 255) beats of 8 bytes
from byte address ``rq_addr`` (8-byte aligned). The AXI manager splits it
into bursts and returns the beats of each client in request order on
``rs_*``, with ``rs_last`` on the last beat of each request and
``rs_error`` on a beat whose response was not OKAY.

Register settings (``reg_*``, ``cfg_regs`` to ``pix_in``) are the live
register values. Status pulses (``st_*``) go to ``cfg_regs``, which keeps
the sticky bits.
