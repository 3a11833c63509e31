# Layout flow settings for the fast grade, oropesa_isp_fast
#
# The grade takes every setting of the block's flow, with release 1.0's outline, macros, pins and power grid, and
# runs the main clock at 115 MHz. plan.rst derives the margins.

include $(dir $(DESIGN_CONFIG))config.mk

# Main clock, which the constraints read
export CLK_PERIOD = 8.695

# Parasitics
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Timing repair
# The flow never sees the metal fill, which took 0.48 ns of setup slack from release 1.0's late change at the slow
# corner, so repair keeps that much in hand.
export SETUP_SLACK_MARGIN = 0.5

# Spare cells
# Groups of spare gates and a spare flop for later changes in metal alone go in after global placement, and detailed
# placement makes them legal. The flops hang on the main clock's tree and stay out of the scan chains.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl

# Pins
# Every pin keeps release 1.0's place, layer and size.
export PIN_PLACES = $(FLOW_DIR)/fast_pin_places.txt

# Clock tree
# The main clock gets one tree for each region that the macro rows enclose, built by the tree builder over that
# region's sinks alone, and a trunk of the block's own from the port to the regions' roots, which pads the early
# roots until every tree's registers are clocked alike (plan.rst, Fast grade, tape-out revision). The south band is
# cut at the channel's east side, since one tree over the whole band took ten levels where two take six.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_region_roots.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
# The builder's own non-default rule on the upper levels was left off: the estimates that it balances by do not see
# the wider wire, and whole branches came out up to 0.16 ns early on extraction.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.07 -apply_ndr none
export CLOCK_TRUNK_PORT = clk
export CLOCK_REGION_TREES = north=north channel=north east=north south_west=south_west south_channel=south_west \
                            south_east=south_east
export CLOCK_ROOT_CELL = sg13g2_buf_16
export CLOCK_ROOT_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 1700
export CLOCK_PAD_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_PAD_TOLERANCE = 0.02
# After routing, a branch of at least so many registers, all more than this early against the latest register, is
# padded, in one round (runs/fast-clock.rst)
export CLOCK_BRANCH_TOLERANCE = 0.10
export CLOCK_BRANCH_REGISTERS = 100
export CLOCK_PAD_DISPLACEMENT = 50
export MACRO_CLOCK_ROOTS = clock_root_*
export MACRO_CLOCK_PAD_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export MACRO_CLOCK_LEAF_SIZES = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
