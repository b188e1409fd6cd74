# hme_fast, the 1.2 GHz grade: its own design file, functional SDC, settings
# and fixed outline. Scan shift is the same 200 MHz mode as in hme.

DESIGN_FILE := hme_fast.json
FUNC_SDC := constraints/hme_fast/func.sdc
GRADE_SETTINGS := flow/hme_fast/settings.tcl
FIXED_PLAN := flow/hme_outline.tcl
HANDOFF := build/handoff_hme_fast

# Scaled to the faster grade's power, the chip's share of the 3% per rail
# is about 0.52%, so the block keeps its own drop within 2.48%.
IR_LIMIT_PERCENT := 2.48

# The testbench is the same as hme's, and its mutants and coverage are run
# there.
SIGNOFF_CI_CHECKS := lock,design,bench

# The floorplan check holds the outline and every pin to hme's placed DEF.
FLOORPLAN_CHECK := --same-outline build/hme/6_place.def
