Placement of the RTL as copied at synthesis
===========================================

The RTL changed while the earlier runs went on, and one equivalence check compared a netlist with sources that had
moved on since its synthesis. Synthesis now copies the sources into its own folder, and the equivalence check
reads that copy. This run is the first from such a copy, with every unit present. The strip buffer had grown
to 30,033 cells, so the netlist is larger than in the run before.

Cells by unit, from synthesis and after placement:

================= ========== =========== ======
unit              synthesis  placement   flops
================= ========== =========== ======
``strip_buf``     30,033     26,890      5,421
``motion_search`` 24,107     21,729      4,711
``axi_mgr``       8,346      7,438       1,880
``color_path``    7,876      7,327       869
``ir_diff``       2,921      2,664       536
``ft_pipe``       2,528      2,240       638
``pix_in``        1,541      1,410       377
``ref_rows``      908        817         228
``cfg_regs``      738        678         186
``cfg_port``      271        249         84
top level         258        17,540      6
total             79,527     88,982      14,936
================= ========== =========== ======

The units lose cells at the floorplan, where the 7,188 buffers of synthesis are removed. The cells that placement
adds outside the units are 13,958 repair buffers (timing-driven placement and the fanout trees of ``scan_en``, the
resets and other wide nets), 1,947 tie cells, 677 port buffers, 645 fanout buffers, 230 slew buffers and 25
capacitance buffers. There are no clock buffers or hold cells yet.

Setup is met at the slow corner, +1.15 ns on ``clk`` and +0.73 ns on ``ft_clk``, and the only hold misses at the
fast corner are into the SRAM data and address pins (worst -0.25 ns, -6.95 ns in total on ``clk``). The floorplan
check passes at 54.0% utilization after placement.

.. image:: placed-rtl-snapshot.png

The early sign-off run on this placed DEF passes lock, constrained and exceptions, and fails sdc on the scan
ports alone:

.. code-block:: text

   FAIL  sdc          22 of 24 items passed
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 3 more: no [[timing.port]] gives input_ns
         fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 3 more: no [[timing.port]] gives output_ns

The functional constraints give the scan ports a delay on their chain's clock (3.9, 3.4 or 20 ns), because the
constrained check fails without one, and the limits have no functional budget for them yet. An entry for
``scan_in*`` and ``scan_out*`` in the functional mode of the sign-off configuration settles it.

The equivalence check of the placed, scan-stitched netlist against this RTL copy ran its whole budget of 1,800 s
and gave no answer (exit 2), so ``make equivalence`` fails. The checker found no run in which the two designs part,
so it found no difference either. It left 8,932 of the reference's registers unknown and 139 registers without a
partner, and stopped after 1,681 s of its search for a relation. The reference holds 44 arrays of the RTL as
memories (``words``, ``pairs``, ``queue_data`` and others), and the registers without partner carry made-up names,
so the next try names array bits alike in synthesis and reference, or checks the units one by one.

The picture shows placement density in 40 um bins, from blue (low) to red, with the macros in their three rows,
the soft blockage in the middle row's channel, and the pins (red north and south, green east and west).
