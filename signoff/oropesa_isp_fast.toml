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

[files]
synth = "build/oropesa_isp_fast/synth/synth.v"
def = "build/oropesa_isp_fast/final.def"
gds = "build/oropesa_isp_fast/final.gds"
