# hme_spare, hme at revision 1 with islands of spare cells in its base
# layers: hme's RTL, clock, SDCs, outline, pins and grid, with spare cells
# placed after the scan stitch

DESIGN_FILE := hme_spare.json
GRADE_SETTINGS := flow/hme_spare/settings.tcl
SPARE_CELLS := flow/spare_cells.tcl
FIXED_PLAN := flow/hme_outline.tcl
HANDOFF := build/handoff_hme_spare

# The testbench and RTL are hme's, and its mutants and coverage are run
# there.
SIGNOFF_CI_CHECKS := lock,design,bench

# The floorplan check holds the outline and every pin to hme's placed DEF.
FLOORPLAN_CHECK := --same-outline build/hme/6_place.def

# The hand-off lists every spare cell.
SPARE_LIST := 1

# hme's own figure: the spares draw no more than the chip's share of the
# 3% per rail that hme took.
IR_LIMIT_PERCENT := 2.51
