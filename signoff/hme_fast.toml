include = ["signoff/hme_fast.limits.toml", "signoff/hme_fast_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme_fast/synth.v"
def = "build/hme_fast/final.def"
gds = "build/hme_fast/final.gds"
