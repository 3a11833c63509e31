include = ["signoff/oropesa_isp_fast.limits.toml", "signoff/oropesa_isp.common.toml", "signoff/oropesa_isp.power.toml"]
design = "build/oropesa_isp_fast/design.json"

# The grade carries the late change's function, so it reads the late change's copy of the sources and bench, with the
# main clock's period changed in its design description
[vars]
eco_src = "build/eco/src"

# Modes at the grade's main clock, which the constraints read as CLK_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "8.695" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "8.695" }

# The layout is release 1.3's with the slot-release mend wired from its spare cells; the synthesized netlist, which
# the final netlist is proved equal to, is the mended sources' own
[files]
synth = "build/oropesa_isp_fast/synth/synth.v"
def = "build/oropesa_isp_fast_mend/final.def"
gds = "build/oropesa_isp_fast_mend/final.gds"

# The mend is a change in metal alone on release 1.3's routed database: against the release's final DEF, no cell,
# fill cell, pin or port moves, the clock tree and the top metals stay
[frozen]
start = "build/oropesa_isp_fast_release/src/build/oropesa_isp_fast/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "the slot-release mend on spare cells that release 1.3 already holds: no cell, fill cell or port moves and the top metals stay"
