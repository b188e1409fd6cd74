# Leakage recovery of the closed hme_spare, held to the same limits. Its
# cells, places, fill and Vt are the base layers of revision 2.
include = ["signoff/hme_spare.limits.toml", "signoff/hme_spare_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme_spare/synth.v"
def = "build/hme_spare_recovery/final.def"
gds = "build/hme_spare_recovery/final.gds"

# The recovery swaps the threshold voltage of cells off the clock network
# and nothing else, so every cell stays in place and no wire changes.
[frozen]
start = "build/hme_spare/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "a Vt swap keeps each cell's footprint, pins and place, so the logic, the clock tree and every wire stay as closed"
