# Layout flow settings for the compact derivative, oropesa_isp_compact
#
# The derivative takes every setting of the block's flow and changes only the outline, the macro columns and the
# pin order. plan.rst derives the sizes.

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
export DIE_AREA = 0 0 2704.32 1931.58
export CORE_AREA = 10.08 11.34 2694.24 1920.24

# Macro columns
# The east macros of each row stand against the core's east edge, about a micron inside it, so the channel and the
# south row's gap take all the width that the rows leave. Offsets are from the core's west edge.
export MACRO_CHANNEL_LEFT = 784.48
export MACRO_CHANNEL_RIGHT = 1109.0
export MACRO_SOUTH_GAP_RIGHT = 1307.4
# The middle row splits its channel in two, west and east of its first strip buffer, since every net between the
# bands must cross that row
export MACRO_MIDDLE_CHANNEL_RIGHT = 974.5
export MACRO_MIDDLE_PAIR_GAP = 139.3

# Clock tree
# A macro clock's leaf buffer moves only to an ancestor driven by an 8x buffer or stronger. Hung on a 1x buffer of a
# padding chain, 790 um away, RR1's leaf made the AXI read-data registers below that chain 0.4 ns late, past the
# sign-off's bound on the skew of port registers.
export MACRO_CLOCK_MIN_DRIVE = 8

# Pins
# Each edge keeps release 1.0's order of pins, so that the chip wires the same interfaces in the same order.
export PIN_ORDER = $(FLOW_DIR)/compact_pin_order.txt
