# hme_compact, hme in a smaller 2:1 outline: the same RTL, clock and SDCs,
# with its own design file, settings, outline and pin plan

DESIGN_FILE := hme_compact.json
GRADE_SETTINGS := flow/hme_compact/settings.tcl
FIXED_PLAN := flow/hme_compact/floorplan_plan.tcl
HANDOFF := build/handoff_hme_compact

# The chip grid above the smaller outline takes about 0.61% of the 3% per
# rail, at release 1.0's current over 16,265 um2.
IR_LIMIT_PERCENT := 2.38

# The RTL, clock and testbench are hme's, whose mutants and coverage are run
# there.
SIGNOFF_CI_CHECKS := lock,design,bench

# The floorplan check holds the outline to the plan, and the pins that face
# the hash-table manager to hme's placed DEF.
FLOORPLAN_CHECK := --manager-pins build/hme/6_place.def --plan $(FIXED_PLAN)

# The unit regions of the settings are a plan that the placement is judged
# against. make compact-place UNIT_FENCES=1 makes them fences for global
# placement, which cost timing (runs/hme_compact.rst).
ifeq ($(UNIT_FENCES),1)
UNIT_REGIONS = $(BUILD)/unit_regions.tcl
endif
