include = ["signoff/hme_compact.limits.toml", "signoff/hme_compact_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme_compact/synth.v"
def = "build/hme_compact/final.def"
gds = "build/hme_compact/final.gds"
