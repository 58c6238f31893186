include = ["signoff/wcd.limits.toml", "signoff/wcd_common.toml"]
design = "design.json"

[files]
synth = "build/wcd/1_synth.v"
def = "build/wcd/6_eco.def"
gds = "build/wcd/6_eco.gds"
