include = ["signoff/oropesa_isp.limits.toml", "signoff/oropesa_isp.common.toml", "signoff/oropesa_isp.modes.toml",
           "signoff/oropesa_isp.power.toml"]
design = "design.json"

[files]
synth = "build/oropesa_isp/synth/synth.v"
def = "build/oropesa_isp/final.def"
gds = "build/oropesa_isp/final.gds"

