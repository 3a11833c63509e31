Number of SAD engines
=====================

``NUM_ENGINES`` is chosen between 2 and 4 to come nearest the plan's 32,000 placed cells while the sustained
workload still accepts 2.0 pixels a cycle. We synthesized the RTL of commit d1bbb19 at each value, with only the
top's default parameter changed (``make synth`` in a scratch copy), and took the cycles a block from the search
unit test at full rate (``doc/units/search.rst``).

============== ================== ====================== ================ ====================
NUM_ENGINES    cells (synthesis)  ``u_motion_search``    cycles a block   workload
============== ================== ====================== ================ ====================
2              61,315             19,070                 181 (184)        2.0 pixels a cycle
3              66,507             24,022                 129 (132)        not run
4              71,496             28,972                 101 (104)        not run
============== ================== ====================== ================ ====================

The cycles a block are the mean and, in parentheses, the longest. At sensor timing a band of 1600 pixels leaves 208
cycles for each block, so two engines keep up, and the bench's ``workload`` run gives ``FIGURE pixels_per_cycle 2``
and ``fullrate`` 184.7 cycles a block at 2 engines. Each engine adds about 5,000 cells, so we keep 2.

Every value is far above 32,000 cells, because the rest of the block is itself about 42,000 cells. The full-rate target of
128 cycles a block at 3 engines is missed by a little (129 mean, 132 longest) and stays open. The
workload at 3 and 4 engines was not run on the top-level bench.
