# hme_rev2, revision 2 of hme made in metal alone on hme_spare's recovered
# base. Its RTL and bench are copies of rtl/ and tb/ with the patches of
# eco/ applied, and its design file names those copies.

DESIGN_FILE := hme_rev2.json
REV2_PATCHES := eco/rev2_rtl.patch $(wildcard eco/rev2_bench.patch)
FIXED_PLAN := flow/hme_outline.tcl

# The base's settings, so that make rev2-grid-drop builds the base's grid
GRADE_SETTINGS := flow/hme_spare/settings.tcl
HANDOFF := build/handoff_hme_rev2

# The metal-only ECO that makes revision 2 on hme_spare's recovered base
METAL_BASE := build/hme_spare_recovery
METAL_PATCH := eco/rev2_metal.txt

# The bench of revision 2 runs in CI; the testbench's mutants and coverage
# are run on hme.
SIGNOFF_CI_CHECKS := lock,design,bench

# The equivalence check proves the ECO's netlist equal to the revision-2
# RTL.
EQUIV_NETLIST := build/hme_rev2/final.v

# The chains are the base's, which the metal ECO leaves as they are.
SCAN_CHAINS := build/hme_spare/scan_chains.txt

# The hand-off lists every spare cell, with those that the patch used.
SPARE_LIST := 1

# hme's own figure, as for the base
IR_LIMIT_PERCENT := 2.51
