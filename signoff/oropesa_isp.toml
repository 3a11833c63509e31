include = "signoff/oropesa_isp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/oropesa_isp.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
