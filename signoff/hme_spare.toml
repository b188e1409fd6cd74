include = ["signoff/hme_spare.limits.toml", "signoff/hme_spare_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme_spare/synth.v"
def = "build/hme_spare/final.def"
gds = "build/hme_spare/final.gds"
