SRAM views from the kit and read capture regions
================================================

After the timing-driven placement, repair still reported a capacitance miss at 448 SRAM data outputs, with a limit
of zero:

.. code-block:: text

   [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 448 driver(s), such as
   u_ref_rows.g_sram\[0\].u_sram.u_macro/A_DOUT[32].
   u_ref_rows.g_sram[0].u_sram.u_macro/A_DOUT[5]    0.0000    0.0164   -0.0164 (VIOLATED)

The flow platform's copy of the 1024x64 Liberty gives ``A_DOUT`` a ``max_capacitance`` of ``"6.4e-14"`` in a
library whose unit is the picofarad. The kit's own copy gives 0.064 pF and differs in nothing else, so synthesis,
the layout flow and the floorplan check now read the kit's views of both SRAMs. In the same run the read capture
flops (496) were kept to 30 um strips along their macros' pin edges, since the read path binds and the pins can
drive only 64 fF.

The netlist changed between the two runs, because the motion search was reworked (74,240 cells from synthesis in
place of 82,264), so the figures below compare the flow as a whole, not these two changes alone.

============== ========= ========= ========= ================ ============ ==============
run            WNS clk   WNS ft    hold clk  hold TNS clk     placed cells SRAM read slack
============== ========= ========= ========= ================ ============ ==============
timing-driven  +0.76     +1.39     -0.24     -6.45            92,108       not measured
kit-sram-views +1.14     +1.32     -0.19     -4.23            83,238       +1.23
============== ========= ========= ========= ================ ============ ==============

The floorplan check passes: utilization 52.6% at placement, eight chains (six of 2,222 or 2,223 flops on ``clk``,
640 on ``ft_clk``, 86 on ``cfg_clk``), every pin on its edge, every macro in its row and orientation.

The hold misses are all into the SRAM data and address pins and are left to the clock tree, which should clock the
macros early. Nothing here was routed. The picture of this flow is in the record of the next run.
