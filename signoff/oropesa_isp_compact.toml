include = ["signoff/oropesa_isp_compact.limits.toml", "signoff/oropesa_isp.common.toml", "signoff/oropesa_isp.modes.toml",
           "signoff/oropesa_isp_compact.power.toml"]
design = "${eco_src}/design.json"

# The derivative carries the late change's function, so it reads the late change's copy of the sources and bench
[vars]
eco_src = "build/eco/src"

[files]
synth = "build/oropesa_isp_compact/synth/synth.v"
def = "build/oropesa_isp_compact/final.def"
gds = "build/oropesa_isp_compact/final.gds"
