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

# Pins
# Every pin keeps release 1.0's place, layer and size.
export PIN_PLACES = $(FLOW_DIR)/fast_pin_places.txt
