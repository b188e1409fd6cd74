# Leakage recovery of the closed hme_lp, held to the same limits
include = ["signoff/hme_lp.limits.toml", "signoff/hme_lp_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme_lp/synth.v"
def = "build/hme_lp_recovery/final.def"
gds = "build/hme_lp_recovery/final.gds"

# The recovery swaps the threshold voltage of cells off the clock network
# and nothing else, so every cell stays in place and no wire changes.
[frozen]
start = "build/hme_lp/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a Vt swap keeps each cell's footprint, pins and place, so the logic, the clock tree and every wire stay as closed"
