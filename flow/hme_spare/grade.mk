# hme_spare, hme at revision 1 with islands of spare cells in its base
# layers: hme's RTL, clock, SDCs, outline, pins and power pins, with spare
# cells placed after the scan stitch and M7 straps as in hme_fast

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

# hme's own figure, so that the chip's grid above the spare base keeps at
# least the share of the 3% per rail that hme leaves it
IR_LIMIT_PERCENT := 2.51
