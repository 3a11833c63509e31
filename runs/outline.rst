Outline from the first full synthesis
=====================================

The first synthesis of the full RTL, with every unit present, gave 83,129 cells, 14,303 of them flops. We ran the
floorplan on the planned core of 2720.16 x 1939.14 um. After the synthesis buffers were removed and every flop was
swapped to its scan twin, the cells and macros took 3.61 mm2 of the 5.27 mm2 core:

.. code-block:: text

   [INFO IFP-0104] Effective utilization:                0.659
   [INFO RSZ-0026] Removed 8005 buffers.
   [INFO FLW-0912] Swapped 14303 flops to their scan twins.
   Design area 3609323 um^2 68% utilization.

That is 68% against the target of 52%, because the standard cells take 1.46 mm2 where the plan assumed about
0.6 mm2. We kept the aspect of 1.4 and sized the core to 52% of this netlist: 3117.12 x 2226.42 um, 589 rows,
6.94 mm2. The macro rows, channel and pin gaps stay where they were, counted from the core's west, north and south
edges, and each logic band grew from 465 to 608.5 um. About 500 um east of the rows is new room.

The outline follows the netlist until RTL freeze. The cell count is far above the plan's 32,000 placed cells and
the ceiling of 64,000, so the size of the RTL, not the outline, is the open point.

Outline from the current netlist
================================

The strip buffer was rewritten to a third of its size, and the netlist shrank from 83,129 to 61,315 cells after
synthesis (12,313 flops). On the old outline the floorplan then measured 48.1%:

.. code-block:: text

   [INFO RSZ-0026] Removed 5615 buffers.
   [INFO FLW-0912] Swapped 12313 flops to their scan twins.
   core 3117.12 x 2222.64 um, 6.928 mm2, aspect 1.402
   standard cells 1.183 mm2, macros 2.149 mm2
   starting utilization 48.1%

We sized the core to 52% of this netlist at 1.4:1, 3.332 mm2 / 0.52 = 6.408 mm2, snapped to the site grid, and ran
the floorplan again (``scripts/check_outline.py``):

.. code-block:: text

   core 2995.20 x 2139.48 um, 6.408 mm2, aspect 1.400
   standard cells 1.183 mm2, macros 2.149 mm2
   starting utilization 52.0%
   outline and starting utilization within their targets

Each logic band is now 565.0 um high and the east column about 400 um wide. The macro rows, channel and pin gaps
keep their places from the core's west, north and south edges.
