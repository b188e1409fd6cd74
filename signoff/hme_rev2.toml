include = ["signoff/hme_rev2.limits.toml", "signoff/hme_rev2_design.toml", "signoff/hme_common.toml"]

[files]
synth = "build/hme_rev2/synth.v"
def = "build/hme_rev2/final.def"
gds = "build/hme_rev2/final.gds"

# Only the patch's wires and vias change, on M1 to M4, so every cell, fill
# included, and every layer from V4 up stay as hme_spare_recovery left them.
[frozen]
start = "build/hme_spare_recovery/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only revision on M1 to M4: the base layers, the grid's M5 to M9 straps and the clock trunks on M5 to M7 stay as released, so the patch moves no clock arrival and no other wire"

# The revision-2 check of BUSY against CTUS must catch the race that the OR
# closes, with ID left at version 2.
[[fault]]
patch = "tests/faults/rev2_no_busy_or.patch"
build = "make rev2-copies"
fails = "bench"
