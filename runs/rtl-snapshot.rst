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

The picture shows placement density in 40 um bins, from blue (low) to red, with the macros in their three rows,
the soft blockage in the middle row's channel, and the pins (red north and south, green east and west).
