# Layout flow settings for oropesa_isp, by stage

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = oropesa_isp
export DESIGN_NICKNAME = oropesa_isp
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/oropesa_isp/synth/synth.v
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc

# Macros
# Both SRAMs take the kit's own views. The platform's copy of the 1024x64 Liberty gives A_DOUT a capacitance limit
# of 6.4e-14 pF, which no load meets, where the kit has 0.064 pF.
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

# Corners
# Repair sees the slow and the fast corner together, each with the SRAM views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Floorplan
# The core holds three rows of macros and two logic bands; plan.rst derives the sizes.
export DIE_AREA = 0 0 3015.36 2165.94
export CORE_AREA = 10.08 11.34 3005.28 2154.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1

# Macro placement and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/first_place.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_DENSITY = 0.60
# Timing-driven placement took the placed setup slack on clk from -0.65 to +0.76 ns in the run records.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repair keeps a share of each capacitance and slew limit in hand. Extracted loads ran up to 5% over the estimate,
# and a weak gate on a 577 um wire to a clock-gate enable reached 2.85 ns of slew against the limit of 2.51.
export CAP_MARGIN = 10
export SLEW_MARGIN = 20

# Clock tree
# The library's fanout limit of 8 holds on clock nets too, so each leaf buffer drives at most eight sinks. Timing
# repair waits until the tree is built and the constraints are read again, since port delays follow the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FUNCTIONAL_SDC = $(CONSTRAINTS_DIR)/flow.sdc

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Decap and fill
# Decap cells go in before detailed routing, which then keeps clear of their Metal1 (M1.b); the gaps left get plain
# fill cells after routing.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decaps.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
