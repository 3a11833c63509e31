Clock trees and early macro clocks
==================================

These runs were made on the earlier netlist, before the strip buffer was rewritten (about 14,600 flops), on the
earlier 3117.12 x 2226.42 um core. The figures of the current layout are in ``first-pass.rst``.


The first clock tree on the placed design was built with a buffer every 150 um, as the platform suggests for the
root. On a core 3.1 mm wide that gave ``clk`` 22 to 33 levels, a latency of 2.24 to 3.15 ns and a skew of 917 ps,
which the tree builder had spent on timing:

.. code-block:: text

   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.
   [INFO CTS-0102]  Path depth 22 - 33
   [INFO CTS-0901]  Latency 2236.8 - 3153.6 ps, skew 916.8 ps, largest slew at a register 99.8 ps, wire 381142 um

Without the buffer distance and with the skew bounded to 0.15 ns, the same placement gave 10 or 11 levels, 1.91 to
2.03 ns and 123 ps. That is the tree of the flow now. Leaves drive at most eight sinks, as the fanout limit of 8
asks, and the branches behind the 30 clock gates are balanced against the free ones.

============ ======= ======== ======= =============== ========== ===================
clock        sinks   buffers  levels  latency (ns)    skew (ps)  slew at a register
============ ======= ======== ======= =============== ========== ===================
``clk``      13,885  2,383    10-11   1.91-2.03       123        87 ps
``ft_clk``   640     97       5       0.77            6          52 ps
``cfg_clk``  86      18       5       0.73            5          46 ps
============ ======= ======== ======= =============== ========== ===================

These are the tree builder's figures at the slow corner on placement parasitics. Both feedthrough slices hang on
the one ``ft_clk`` tree, so the north and south slices are balanced to within its 6 ps.

Macro clocks
------------

The tree builder balanced the macro clock pins with the registers, all eleven at 2.05 to 2.11 ns, and hold repair on
that tree found 558 failing endpoints and added 677 hold buffers. Each macro clock pin has a leaf buffer of its own, and the
flow now moves that buffer's input up the tree to the ancestor net whose arrival lies nearest 0.7 ns ahead of the
mean arrival at the registers that feed and capture that macro. A first version moved each buffer once, and three
of the strip buffer macros ended only 0.22 to 0.28 ns ahead, because the long new input wire slowed the buffer.
The moves are now made in up to three rounds, each on fresh parasitics:

.. code-block:: text

   [INFO FLW-0955] u_ir_diff.u_sram\[0\].u_macro/A_CLK arrives at 1.529 ns, 0.632 ns ahead of 34 registers.
   [INFO FLW-0955] u_ref_rows.g_sram\[0\].u_sram.u_macro/A_CLK arrives at 1.515 ns, 0.638 ns ahead of 59 registers.
   [INFO FLW-0955] u_strip_buf.u_sram\[1\].u_macro/A_CLK arrives at 1.573 ns, 0.674 ns ahead of 136 registers.
   [INFO FLW-0955] u_strip_buf.u_sram\[3\].u_macro/A_CLK arrives at 1.577 ns, 0.647 ns ahead of 104 registers.

All eleven macro clock pins end 0.61 to 0.67 ns ahead. The constraints are then read again with the tree built,
and setup and hold are repaired with the slow and fast corners loaded and a hold margin of 0.1 ns. On the same tree
with the macros moved, repair found 447 failing endpoints and added 455 hold buffers.

Hold into the macros
--------------------

Worst hold slack on the ``A_DIN``, ``A_ADDR`` and ``B_ADDR`` pins of each macro (618 pins in all), after the tree on
placement parasitics and after routing on extracted parasitics, with the hold cells that drive those pins:

===================================== ============ ============ ============ ============ =========
macro                                 tree, slow   tree, fast   final, slow  final, fast  hold cells
===================================== ============ ============ ============ ============ =========
``u_ir_diff.u_sram[0]``               +0.29        +0.13        +0.28        +0.12        3
``u_ir_diff.u_sram[1]``               +0.23        +0.10        +0.28        +0.10        12
``u_ref_rows.g_sram[0]``              +0.67        +0.33        +0.50        +0.21        0
``u_ref_rows.g_sram[1]``              +0.32        +0.13        +0.32        +0.12        2
``u_strip_buf.u_sram[0]``             +1.62        +0.73        +1.37        +0.55        0
``u_strip_buf.u_sram[1]``             +0.60        +0.29        +0.62        +0.26        0
``u_strip_buf.u_sram[2]``             +0.13        +0.11        +0.20        +0.10        19
``u_strip_buf.u_sram[3]``             +0.80        +0.43        +0.61        +0.28        0
``u_strip_buf.u_sram[4]``             +0.26        +0.10        +0.19        +0.08        2
all 618 pins                          +0.13        +0.10        +0.19        +0.08        38
===================================== ============ ============ ============ ============ =========

Hold is met on every macro input at both corners, with 38 hold cells at the macro pins where the design review
feared about 1,200. The whole design has 567 hold cells after routing, 322 of them delay cells. The slack
figures are the flow's own timing (``flow/stage_timing.tcl``), not the sign-off's.

Cell usage
----------

=========================== =========== =========== ============
cells                       floorplan   placement   clock tree
=========================== =========== =========== ============
flops                       14,600      14,600      14,600
clock gates                 30          30          30
logic                       42,636      42,636      42,696
buffers and inverters       10,001      23,953      22,960
clock buffers               0           0           2,498
hold cells                  0           0           455
tie cells                   2           1,908       1,908
macros                      9           9           9
total                       67,278      83,136      85,156
=========================== =========== =========== ============

The clock tree step added 2,498 clock buffers (2,383 on ``clk``, 97 on ``ft_clk``, 18 on ``cfg_clk``) and 455 hold
cells, and its repair removed about 1,000 buffers of placement. The design is far above the planned 32,000 placed
cells at every stage, which is a matter of the RTL's size and not of the clock tree.
