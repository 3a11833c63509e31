Floorplan and clocking
======================

The block is laid out flat as one core with nine SRAM macros in three rows of three. Each macro faces its pin edge
into a logic band, so that the flops which capture the read data sit right at the pins. One vertical channel runs
through all three rows at the west column, and the interfaces sit on the edge next to the band or gap that holds
their logic. The sizes below are derived from the first synthesis of the full RTL.

Outline
-------

Starting utilization is the standard-cell area plus the macro area over the core area, taken on the netlist at the
floorplan, after the ABC buffers are removed and every flop is swapped to its scan twin. The target is 52% with a
core of about 1.4:1, wide east-west. The core is snapped to the site grid (0.48 um by 3.78 um) and the die leaves a
margin of 10.08 um east and west and 11.34 um north and south for the pins.

============================== ==================
quantity                       value
============================== ==================
macro area (7 + 2 macros)      2.149 mm2
standard cells at floorplan    1.477 mm2
core                           3117.12 x 2226.42 um (6.940 mm2)
rows                           589 rows of 6494 sites
aspect                         1.400
starting utilization           52.2%
die                            3137.28 x 2249.10 um
============================== ==================

The plan assumed about 0.6 mm2 of standard cells, which gave a 2.72 x 1.94 mm core. The first full synthesis had
83,100 cells and 1.46 mm2 at the floorplan, 68% of that core, so the core was sized to 52% of that netlist. The
netlist in the table (79,500 cells) is a later one at the same outline. The outline must be derived again from the
netlist at RTL freeze, and the sizes in the flow settings and in this table change with it.

Macro rows
----------

The 1024x64 macros are 784.48 x 336.46 um and the 512x32 macros 685.49 x 219.77 um. Their signal pins are all on
the bottom edge in Metal2, so orientation N faces the pins south and FS faces them north. The two logic bands
between the rows are of equal height, 608.5 um each. East of the rows a column of about 500 um joins the two bands.

====== ===================================== ====================== ========== ==============
row    west                                  gap                    east       orientation
====== ===================================== ====================== ========== ==============
north  SB0 (``u_strip_buf`` 0)               x 784 to 1024          SB1, SB2   N, pins south
middle RR0 (``u_ref_rows`` 0), N             x 784 to 1024 channel  SB3, SB4   east FS
south  RR1 (``u_ref_rows`` 1)                x 784 to 1240          TB0, TB1   FS, pins north
====== ===================================== ====================== ========== ==============

The x positions count from the core's west edge. TB0 and TB1 are the two ``u_ir_diff`` macros. Each macro has a
hard placement blockage 10 um round it. The middle row's channel has a soft blockage, so that global placement
leaves it to the buses between the bands while repair can still put buffers there. The north gap holds the first
feedthrough slice behind the ``ft_in_*`` pins, and the south gap the AXI manager and the second slice.

Pins
----

============================================== ====== ======================================
interface                                      edge   place
============================================== ====== ======================================
``pix_*``, ``clk``, ``rst_n``                  west   north band
``cfg_*``, ``cfg_clk``, ``cfg_rst_n``, scan    west   south band
``rgb_*``                                      east   north band
``ir_*``                                       east   south band
``ft_in_*``, ``ft_clk``, ``ft_rst_n``          north  gap between SB0 and SB1
``axi_*``, ``ft_out_*``                        south  gap between RR1 and TB0
============================================== ====== ======================================

Signal pins are on Metal2 (north and south) and Metal3 (east and west), 12 um clear of the macro edges.

Clocks and port budgets
-----------------------

The three clocks are asynchronous to each other. The only paths between ``cfg_clk`` and ``clk`` are the register
port crossing, which is bounded to one ``clk`` period without a hold check, and ``ft_clk`` has no path to either.
Port budgets count from the mean clock arrival at the registers, so the time left inside the block is the period
less the budget and the setup uncertainty.

=============== ========= ======== =========== =============== ==========================
interface       clock     period   uncertainty budget in, out  left inside
=============== ========= ======== =========== =============== ==========================
pixel input     clk       9.708    0.3         3.9             5.508
RGB and IR      clk       9.708    0.3         4.4             5.008
AXI4            clk       9.708    0.3         5.3             4.108
feedthrough     ft_clk    7.518    0.226       3.4             3.892
register port   cfg_clk   40.0     1.2         20.0            18.8
=============== ========= ======== =========== =============== ==========================

In the shift mode every clock runs at 40 ns and every port has 20 ns. Both modes derate cells and nets by 5% early
and late, drive every input from ``sg13g2_buf_4`` and load every port with 20 fF.

SRAM read and hold
------------------

The SRAM read path binds the main clock. Read data leaves a 1024x64 macro 7.66 ns after the clock edge at the slow
corner, derate included, and the capture flop's setup takes 0.35 ns, which leaves 1.23 ns of the 9.708 ns period on
the placed design with ideal clocks. No logic may stand between an ``A_DOUT`` pin and its flop, and the data pins
can drive only 64 fF. Each capture flop is therefore kept to a strip 30 um deep along its macro's pin edge.

Hold into the macros is the opposite problem. ``A_DIN`` of the 512x32 macro needs 0.87 ns of hold at the slow corner
and 0.33 ns at the fast one, so a flop next to the pin misses hold by 0.55 ns and 0.22 ns with ideal clocks. The
clock tree should reach the macro clock pins about 0.7 ns ahead of their flops, which removes most of that hold
repair and adds the same to the read slack.

Power grid
----------

============ ============ ======= ========= ================================================
layer        direction    width   pitch     role
============ ============ ======= ========= ================================================
Metal1       east-west    0.44    3.78      cell rails, joined by via stacks to TopMetal1
Metal5       east-west    2.0     100, 87.5 over the macros only, crossing their Metal4 pins
TopMetal1    north-south  2.2     75.6      straps and block supply pins
============ ============ ======= ========= ================================================

Metal1 and Metal5 both run east-west, so the rails cannot reach Metal5 and are joined straight to TopMetal1. Each
1024x64 macro gets four VDD and VSS pairs on Metal5 and each 512x32 three, placed so that one pair crosses the
periphery (``VDD!``) and the rest the array (``VDDARRAY!``). Metal5 is the only signal layer over the macros, which
is why the straps there are as few as the pins need. TopMetal2 is left to the chip. Each supply net passes the
grid's connectivity check after the grid step.

Scan
----

Every flop is swapped to its scan twin after the floorplan and before the grid. After a first global placement the
flops are stitched by location into eight chains, six on ``clk`` in bands of equal count from the south, one on
``ft_clk`` and one on ``cfg_clk``, so no chain crosses clocks. No chain ends on a synchronizer's first stage.
``scan_en`` gets its buffer tree in the repair step, and each group of up to eight tied pins gets its own tie cell.
Placement is timing driven.
