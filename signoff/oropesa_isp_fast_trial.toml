include = ["signoff/oropesa_isp_fast.limits.toml", "signoff/oropesa_isp.common.toml", "signoff/oropesa_isp.power.toml"]
design = "build/oropesa_isp_fast/design.json"

# The trial's layout and the release's layout that it starts from. A trial on another routed database with spare
# groups names both folders with -D.
[vars]
eco_src = "build/eco/src"
trial = "build/oropesa_isp_fast_trial"
release = "build/oropesa_isp_fast"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "8.695" }

# The trial changes no RTL, so the grade's synthesized netlist stands
[files]
synth = "build/oropesa_isp_fast/synth/synth.v"
def = "${trial}/final.def"
gds = "${trial}/final.gds"

[frozen]
start = "${release}/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "a metal-only change on spare cells that the release already holds: no cell, fill cell or port moves and the top metals stay"
