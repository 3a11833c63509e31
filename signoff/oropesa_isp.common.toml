# Sign-off settings shared by both revisions, the compact derivative and the fast grade: macros, scan, crossings and
# allowed constants

# The kit's own SRAM views. The flow platform's copy of the 1024x64 Liberty
# gives A_DOUT a capacitance limit a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan ports in functional mode: the chain ends are ordinary port registers
# there, held to the tightest of the functional budgets of the clocks that
# the chains run on.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n", "ft_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n", "ft_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets"

# Register port crossing, as the interface specification describes it
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_in_reset", "u_cfg_port.req_toggle", "u_cfg_regs.ack_toggle", "u_cfg_regs.core_in_reset"]
reason = "request and acknowledge toggles and each side's reset state, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_addr", "u_cfg_port.held_wdata", "u_cfg_port.held_we"]
reason = "held request, stable while the request toggle crosses and read on clk only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.held_rdata"]
to = ["u_cfg_port.cfg_rdata"]
reason = "held read data, stable while the acknowledge toggle crosses and loaded on cfg_clk only after it"

# Fixed AXI fields: INCR bursts of at most 16 beats of 8 bytes, 8-byte aligned, full strobes, writes on ID 0
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_wstrb",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "the manager issues INCR bursts of 8-byte beats, at most 16 long and 8-byte aligned, with full write strobes and writes on ID 0"

# Response IDs that carry nothing, and the register port's byte offset
[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "cfg_addr[0]", "cfg_addr[1]"]
reason = "every write uses ID 0, the two read IDs (2 and 3) differ in bit 0 alone, and the register port ignores address bits 1:0"

# The block is signed off as a block: its DRC runs the kit's main and extra rules with no waiver, and leaves the
# kit's density deck out, since that deck's global rules are a whole chip's and TopMetal2 (TM2.c) belongs to the
# chip. The filled GDS's density is judged by the configurations named *_density, which add that deck alone.
