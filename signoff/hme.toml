include = ["signoff/hme.limits.toml", "signoff/hme_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme/synth.v"
def = "build/hme/final.def"
gds = "build/hme/final.gds"
