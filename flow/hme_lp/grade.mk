# hme_lp, hme with the clocks of its held registers gated: the same RTL,
# clock, SDCs, outline, pins and grid, with its own design file, settings
# and clock gates that synthesis inserts at register enables

DESIGN_FILE := hme_lp.json
GRADE_SETTINGS := flow/hme_lp/settings.tcl
CLOCK_GATING := flow/hme_lp/clock_gating.tcl
FIXED_PLAN := flow/hme_outline.tcl
HANDOFF := build/handoff_hme_lp

# hme's own figure: at lower power under hme's grid, the chip's share of
# the 3% per rail is no larger than at hme's.
IR_LIMIT_PERCENT := 2.51

# The testbench is the same as hme's, and its mutants and coverage are run
# there.
SIGNOFF_CI_CHECKS := lock,design,bench

# The floorplan check holds the outline and every pin to hme's placed DEF.
FLOORPLAN_CHECK := --same-outline build/hme/6_place.def

# The equivalence of the layout's netlist reads the inserted clock gates as
# register enables, as synthesis made them.
EQUIV_CLOCK_GATES := enables
