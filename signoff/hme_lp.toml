include = ["signoff/hme_lp.limits.toml", "signoff/hme_lp_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme_lp/synth.v"
def = "build/hme_lp/final.def"
gds = "build/hme_lp/final.gds"
