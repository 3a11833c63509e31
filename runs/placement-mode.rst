Placement density and timing-driven placement
=============================================

Three placements of one netlist (82,264 cells from synthesis) on the 3117 x 2226 um core, differing only in the
global placer's settings. Placement with the target density of 0.60 and without timing left the two AXI ready
inputs, the feedthrough enable and one SRAM read short of the period:

.. code-block:: text

   clk      slow  max  worst    -0.65  total negative     -8.070
   ft_clk   slow  max  worst    -0.65  total negative     -5.030
   Startpoint: axi_wready (input port clocked by clk)   Endpoint: u_axi_mgr.formed_bursts[4]   -0.65
   Startpoint: u_strip_buf.u_sram[0].u_macro            Endpoint: u_strip_buf.read_data[31]    -0.51

At the first placement most cells were packed into the north and south bands near their neighbours, and the wide
column east of the rows stayed empty. A lower density of 0.50 spread them further and made ``clk`` worse, -2.99 ns
with -86.5 ns in total. Timing-driven placement at 0.60 met setup on both clocks, +0.76 ns on ``clk`` and +1.39 ns
on ``ft_clk``, and also lowered the hold misses into the macros from -16.1 to -6.5 ns in total.

============== ============== ============== ============== ============
run            WNS clk        TNS clk        WNS ft_clk     placed cells
============== ============== ============== ============== ============
density-060    -0.65          -8.07          -0.65          91,870
density-050    -2.99          -86.50         -0.62          92,355
timing-driven  +0.76          0              +1.39          92,108
============== ============== ============== ============== ============

The flow now places timing driven at a density of 0.60. The scan chains survive it: repair put buffers and inverter
pairs into some chain links, and the floorplan check follows both and counts the inversions.
