include = ["signoff/lupus_eft.limits.toml", "signoff/lupus_eft.common.toml"]
design = "design.json"

[files]
synth = "build/synth/lupus_eft.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"
