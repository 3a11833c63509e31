include = ["signoff/oropesa_isp.limits.toml", "signoff/oropesa_isp.common.toml", "signoff/oropesa_isp.modes.toml",
           "signoff/oropesa_isp.power.toml"]
design = "${eco_src}/design.json"

# The late-change copy of the sources, which the late-change make fragment writes
[vars]
eco_src = "build/eco/src"

[files]
synth = "build/oropesa_isp_eco/synth/synth.v"
def = "build/oropesa_isp_eco/final.def"
gds = "build/oropesa_isp_eco/final.gds"

# The ECO starts from the base's final layout. Only the threshold cone is new: the macros, pins, power grid and
# clock tree stay, and no base cell moves. Decap and fill cells that made room are not counted as removed.
[frozen]
start = "build/oropesa_isp/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "after netlist freeze the macros, pins, power grid and clock tree are frozen, and the ECO adds and moves few cells"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 500
