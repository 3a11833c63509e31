Hold margin at the SRAM inputs
==============================

The sign-off of commit 35c591f passes with +0.064 ns of hold at ``A_DIN[46]`` of SB4 (``u_strip_buf.u_sram[4]``) at
the fast corner, although the flow repairs hold with a margin of 0.1 ns. We timed that one path in three views of
the same layout to see where the other 36 ps went. The flow's view after global routing comes from a later run of
the flow on the same sources, whose netlist is byte for byte the one signed off and whose functional cells stand in
the same places. The routed views use the final DEF with the flow's SPEF and with the sign-off's fast SPEF
(``flow/hold_compare.tcl``).

========================================== ========================================== ==========
view                                       parasitics                                 hold (ns)
========================================== ========================================== ==========
flow, after global routing (last repair)   estimated from the global routes           +0.1005
flow, routed                               the flow's extraction, nominal             +0.0686
sign-off                                   its own extraction, capacitance x 0.88     +0.0639
========================================== ========================================== ==========

The path runs from ``u_strip_buf.sram_wdata[46]`` through two inverters to the pin. The launch and capture clocks
share the tree down to ``clkbuf_7_4_0_clk``, after which the launch flop has five more buffers and the macro one.

=============================== =============== ============ ==========
term (ns)                       global routing  flow, routed sign-off
=============================== =============== ============ ==========
launch clock at the flop        1.3999          1.0591       1.1359
clock to Q and the inverters    0.2641          0.2457       0.2396
capture clock at ``A_CLK``      1.2597          0.8866       0.9671
uncertainty                     0.0500          0.0500       0.0500
clock reconvergence pessimism   -0.1112         -0.0772      -0.0837
library hold                    0.3649          0.3768       0.3782
slack                           +0.1005         +0.0686      +0.0639
=============================== =============== ============ ==========

Most of the margin, 32 ps, is lost inside the flow. Hold repair runs for the last time after global routing, on
estimated wires, and nothing repairs hold after detailed routing. The routed wires carry less capacitance than the
estimate (0.061 pF on the net into the pin against 0.082 pF), so the inverters are 18 ps faster. The library's hold
time also grows by 12 ps with the sharper edge, and the launch branch below the shared tree speeds up by 2 ps more
than the capture branch.

The sign-off takes 5 ps more. Derates (5% early and late) and uncertainty are the same in both views, since both
read the same SDC. The difference is in the wires:

- The flow's SPEF carries almost no via resistance. The net from the flop to the first inverter crosses two Via1
  cuts and has 4.7 ohm there against 41.2 ohm in the sign-off's SPEF, which puts 20 ohm on each Via1 cut. On the
  long clock net ``clknet_3_0_0_clk`` it is 1,061 against 1,767 ohm.
- The sign-off's fast corner takes the kit's nominal rules with every capacitance scaled by 0.88 (its ``C_UNIT``),
  where the flow takes them as they are. Net capacitances come out at 0.76 to 0.87 of the flow's.

The higher resistance makes both clock branches later (``clkbuf_4_1_0_clk`` alone by 61 ps on the launch side and
67 ps on the capture side), but most of that is on the shared tree, and the reconvergence credit takes it back. What
is left is +3 ps from the two branches, -6 ps from the faster data path with its lighter nets and -1 ps of library
hold:

.. code-block:: text

   section  pin                                                 C flow C signoff    d flow d signoff    change
   launch   clkbuf_4_1_0_clk/X                                  0.0705    0.0620    0.2219    0.2829   +0.0610
   capture  clkbuf_4_1_0_clk/X                                  0.0705    0.0620    0.2453    0.3127   +0.0674
   term     clock reconvergence pessimism                                          -0.0772   -0.0837   -0.0065
   term     library hold time                                                       0.3768    0.3782   +0.0014
   term     slack                                                                   0.0686    0.0639   -0.0047

The other SRAM pins below 0.1 ns at sign-off are ``B_ADDR[1]`` (+0.083 ns) and ``A_ADDR[7]`` (+0.086 ns) of
``u_ir_diff.u_sram[1]``. The block's hold margins at its ports and SRAM inputs are listed in the integration notes.

Nothing was changed in the layout. A hold margin of about 0.14 ns after global routing, or a hold repair on the
extracted routes, would cover what the routing takes, but neither was tried. The global-route view was timed on the
later run's database, and we did not confirm that its clock tree matches the signed-off one beyond the placement and
the netlist.

To repeat the comparison on a later layout, ``flow/hold_compare.tcl`` runs in OpenROAD on the final DEF. It takes
``LEFS``, ``DEF``, ``SLOW_LIBS``, ``FAST_LIBS``, ``SDC``, ``FLOW_SPEF`` and ``SIGNOFF_SPEF`` (the sign-off's
``parasitics/fast_1p32V_m40C.spef``) from the environment, and ``PIN`` if a pin other than the worst is wanted. It
took 85 s and 2 GB on two threads. Without ``FLOW_SPEF`` it times the sign-off's view alone and gives the port and
SRAM margins of the integration notes, equal to the sign-off's own slacks.
