First full pass to GDS and the whole sign-off
=============================================

The netlist of the current RTL (61,315 cells after synthesis, 12,313 flops) went through the new outline, placement,
clock trees, routing, fill and the GDS merge, and then through the whole sign-off run (``make signoff``). The first
sign-off run failed three checks. After three layout fixes the second run, on the layout of commit 35c591f, ended
in SIGNOFF PASS. Each layout run from the floorplan to the GDS took 72 to 113 s at eight threads, and each whole
sign-off run about an hour, most of it in the DRC deck (50 to 56 minutes).

.. image:: first-pass.png

Placement
---------

On the new outline the placed setup slack on ``clk`` fell from +1.15 to -0.70 ns. The worst paths start at the
strip buffer's ``u_on_blocks.active`` and cross the middle macro row twice. Global placement had left a few cells
over the strip-buffer macros SB3 and SB4, and legalization moved them up to 1.1 mm, so that a ``nand2b_1`` drove
400 um of wire (2.71 ns). Setup repair ahead of legalization, in the resize step, saw no violation and made it
worse once the cells moved. Repair after legalization, followed by a second legalization, cured it
(``flow/place_repair.tcl``).

==================================== ================ ================ =====================
placement                            setup clk (TNS)  setup ``ft_clk``  hold clk, fast (TNS)
==================================== ================ ================ =====================
no repair at placement               -0.70 (-7.82)    +1.41            -0.24 (-9.21)
repair before legalization           -2.46 (-107.09)  not read         not read
repair after legalization            +1.37 (0)        +1.80            -0.24 (-8.83)
final layout, commit 35c591f         +1.40 (0)        +1.74            -0.25 (-8.92)
==================================== ================ ================ =====================

These are the flow's own figures (``make timing``) with ideal clocks and placement parasitics. Hold is repaired
after the clock tree.

Routing
-------

The first routed layout had ten spacing violations on Metal1 to Metal4, all on the edge where two 1024x64 macros
abutted (x = 1818.9 um, in the north and middle rows):

.. code-block:: text

   [WARNING DRT-9910] 10 violations are left after 0 rounds; this layout does not close.
   4 at ( 1818.88 914.74 ) - ( 1818.96 1251.20 ): pins or wires hemmed in by obstructions or supply wires

It also had two port nets over the antenna limit (``scan_in[0]`` and ``scan_in[6]``) and three hold misses of up
to 0.24 ns from ports after routing. The placer had put the input buffers up to 1.6 mm from their pins, between
the pin and the logic, and the port nets may not be touched by repair. We put the side-by-side macros 4.8 um apart,
and after the clock tree every buffer that alone loads or drives a port now moves next to its pin (750 buffers).
Detailed routing then ended with no violation and no antenna violation. On the final layout global routing ends with 4
gcell edges over their adjusted capacity by one track each, all with free tracks.

Sign-off runs
-------------

The first whole run, on the layout of commit 34a0b90, failed three checks:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 30 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": axi_arburst[0]
   FAIL  electrical   15 of 19 items passed, 168 s
           fail slew/func/fast_1p32V_m40C: 6 pins over; worst u_strip_buf.u_sram[0].u_macro/A_BIST_DIN[0] 0.4671 ns (at most 0.38)
   FAIL  drc          3 of 6 items passed, 2999 s
           fail rule/NBL.c: 4 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (1935.80, 222.41)
           fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1935.80, 94.53)

The causes and fixes:

- structure: eight constant AXI outputs shared one tie net, so they would be shorted together at the chip. Every
  constant output now has a tie cell of its own beside its pin. A targeted run then found the old tie net still
  named like a port, so the net renaming now comes after the port ties.
- electrical: the serpentine order of the tie groups joined the end of one 20 um row to the far end of the next, so
  one tie cell drove six BIST pins of SB0 and two flops 1.6 mm away. A group now closes where its next load lies
  more than 40 um from its first, and every tie cell, the original too, stands beside its group.
- drc: the two 512x32 macros abutted at x = 1935.6 um, and their n-wells and buried n-layers of different nets were
  too close. They now stand 4.8 um apart too.

The second whole run (``make signoff SIGNOFF_ARGS=--record``), on commit 35c591f:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed, 172 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  lvs          11 of 11 items passed, 927 s
   PASS  drc          3 of 3 items passed, 3340 s
           note: density was not checked
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS oropesa_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================== ====================== ==========================================
figure                                 first run (34a0b90)    second run (35c591f)
====================================== ====================== ==========================================
worst setup slack, any mode and corner +0.469 ns              +0.847 ns (recovery, shift mode, slow)
setup slack, func, slow corner         not read               +0.984 ns
worst hold slack                       +0.065 ns              +0.064 ns (``A_DIN[46]`` of SB4, fast)
static IR drop                         not read               0.28% on VDD, 0.33% on VSS (limit 3%)
power, workload activity, typical      68.1 mW                67.1 mW
lines and branches covered             not read               98.7% and 97.9%
mutants caught                         not read               28 of 30 and 19 of 20
checks failed                          structure, electrical, none
                                       drc, record
====================================== ====================== ==========================================

The sign-off's DRC reads the SRAM macros as black boxes and leaves the density rules out (see Density below). The record check had no row to compare with on the first run, and the second run wrote the
row in ``runs/signoff.csv``. After it, the project's own checks of ``make signoff`` passed: every one of the eight
scan chains shifts (and fails, as it should, when taken one flop longer), no handshake output is unknown after the
four-state reset (and some are without the reset), and the outline measures 52.0% at 1.400:1.

From a clean checkout
---------------------

``make signoff THREADS=8`` in a fresh clone of commit 31de1e3, with an empty build folder and an empty HOME, rebuilt
every result from synthesis to the GDS and ran the whole sign-off in 64 minutes. Its final DEF equals the one above
line for line, and the run compared its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS oropesa_isp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable there, since the clone has no locked limits beside it.

Clock trees and macro hold
--------------------------

The trees (the tree builder's figures, slow corner, placement parasitics):

============ ======= ======== ======= =============== ==========
clock        sinks   buffers  levels  latency (ns)    skew (ps)
============ ======= ======== ======= =============== ==========
``clk``      11,598  2,074    12-14   2.30-2.43       127
``ft_clk``   640     98       5       1.01-1.04       30
``cfg_clk``  86      19       5       0.71            3
============ ======= ======== ======= =============== ==========

The eleven macro clock pins end 0.60 to 0.76 ns ahead of their registers:

.. code-block:: text

   [INFO FLW-0955] u_ref_rows.g_sram\[0\].u_sram.u_macro/A_CLK arrives at 1.912 ns, 0.762 ns ahead of 64 registers.
   [INFO FLW-0955] u_ref_rows.g_sram\[1\].u_sram.u_macro/A_CLK arrives at 2.081 ns, 0.601 ns ahead of 64 registers.
   [INFO FLW-0955] u_strip_buf.u_sram\[3\].u_macro/A_CLK arrives at 1.871 ns, 0.720 ns ahead of 139 registers.

Hold into the 618 ``A_DIN``, ``A_ADDR`` and ``B_ADDR`` pins, from the flow's timing of the final layout on extracted
parasitics (``build/oropesa_isp/final_timing.log``), with the hold cells that drive those pins:

===================================== ============ ============ =========
macro                                 slow         fast         hold cells
===================================== ============ ============ =========
``u_ir_diff.u_sram[0]``               +0.40        +0.15        15
``u_ir_diff.u_sram[1]``               +0.24        +0.09        4
``u_ref_rows.g_sram[0]``              +0.89        +0.34        0
``u_ref_rows.g_sram[1]``              +0.32        +0.12        3
``u_strip_buf.u_sram[0]``             +1.17        +0.50        0
``u_strip_buf.u_sram[1]``             +0.57        +0.28        0
``u_strip_buf.u_sram[2]``             +0.20        +0.09        19
``u_strip_buf.u_sram[3]``             +0.67        +0.25        0
``u_strip_buf.u_sram[4]``             +0.16        +0.07        7
all 618 pins                          +0.16        +0.07        48
===================================== ============ ============ =========

The whole block has 1,113 hold cells after routing, 301 of them delay cells, against about 1,200 that the design
review expected without the early macro clocks.

Cell usage
----------

============================ =========== =========== ============ ===========
cells                        floorplan   placement   clock tree   routed
============================ =========== =========== ============ ===========
flops                        12,313      12,313      12,313       12,313
clock gates                  30          30          30           30
buffers and inverters        8,155       19,353      21,837       22,570
delay cells                  0           9           89           301
tie cells                    2           2,728       2,728        2,764
macros                       9           9           9            9
total                        55,700      69,637      72,183       73,164
============================ =========== =========== ============ ===========

The counts are ``flow/count_cells.py`` on each stage's netlist, without fill and tap cells. Placement adds about
11,000 repair buffers (``rebuffer`` cells) and the tie cells, the tree 2,191 clock buffers, and routing repair the
rest of the hold cells. The sign-off counts 55,689 cells without buffers and ties. The plan's estimate of 32,000
placed cells is corrected to the measured size, since the architecture keeps the design unpadded and uncut.

Power grid
----------

Each supply net passes the grid's connectivity check after the grid step, and the sign-off's ``grid`` check passes
7 of 7 items:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Density
-------

The sign-off's DRC leaves the density rules out by default, and the configuration does not turn them on. We ran
the kit's density rules alone on the final GDS (``run_drc.py --density_only``, 21 minutes on three threads). The
GDS has no metal or Activ fill, and every density rule fails:

.. code-block:: text

   Activ      Density % = 32.43%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 26.22%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 16.46%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % =  6.23%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.78%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M5Fil.h', 'AFil.g', 'M2.j', 'M4.j', 'M3Fil.h', 'M2Fil.h', 'M4Fil.h', 'TM1.c', 'M5.j', 'M1Fil.h', 'TM2.c', 'M1.j', 'M3.j'}

Fill is open. The integration notes say so.

Antennas at the macro edges
---------------------------

The macro views carry no antenna figures, so the sign-off's antenna check cannot see a net that crosses a macro's
edge. The flow puts an antenna diode beside every macro input and every gate that a macro drives
(``flow/macro_antennas.tcl``). We also ran a stricter copy of the kit's KLayout antenna rules on the final GDS, in
which only a diode of more than 0.16 um2 on the net protects a gate (18 minutes on one thread). It evaluated all 31 rule
categories and left no marker. That stricter run was not tried on a layout with a known antenna fault, so it has
not been seen to fail.

Not checked
-----------

The SRAM macros' insides (black boxes in DRC and LVS). The workload's power has no glitch power, since its activity
comes from a zero-delay run.
