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
