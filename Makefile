# hme: synthesis through global placement, and the CI checks

# Variant: hme, hme_fast at 1.2 GHz, hme_compact in a smaller outline or
# hme_lp with the clocks of its held registers gated, whose make settings
# are read after hme's. make fast-TARGET, compact-TARGET and lp-TARGET make
# TARGET of hme_fast, hme_compact and hme_lp.
GRADE ?= hme
include flow/config.mk
ifneq ($(GRADE),hme)
include flow/$(GRADE)/grade.mk
endif
include tools/tools.mk
-include tools/sim.mk

BUILD := build/$(GRADE)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export DESIGN_TOP := $(TOP)
export RTL_FILES
export FUNC_SDC
export PLATFORM_DIR
export THREADS
export SHIFT_SDC
export GRADE_SETTINGS
export CLOCK_GATING
export EQUIV_CLOCK_GATES
export SPARE_CELLS
export FLOW_DIR := flow
export BUILD_DIR := $(BUILD)

.PHONY: copies patch-paths power-breakdown recovery-power-breakdown unit-regions release-def ir-check recovery-ir-check grid-drop negative-endpoints register-file-inputs macro-neighbourhood views synth scan floorplan pins grid place cts repair groute route eco final gds recovery handoff view-check ci-flow equiv check-floorplan early signoff-ci ci image image-routed clock-report vt-mix signoff signoff-run critical-paths recovery-run recovery-scan-sim recovery-clock-report recovery-vt-mix FORCE

synth: $(BUILD)/synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pins: $(BUILD)/4_pins.odb
grid: $(BUILD)/5_pdn.odb
place: $(BUILD)/6_place.def
cts: $(BUILD)/7_cts.odb
repair: $(BUILD)/8_repair.odb
groute: $(BUILD)/9_groute.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds

# Hash stamps
# A stamp is rewritten only when the hash of its inputs and settings changes,
# so a stage reruns on new content, never on a new date alone. The new hash
# goes to a file of the process's own, since CI checks one variant's stamps
# from several makes at once.
define stamp
$(STAMPS)/$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

# Stages
$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) flow/settings.tcl $(GRADE_SETTINGS) $(CLOCK_GATING) tools/synth.tcl tools/tools.mk,$(SYNTHESIZE) $(RTL_FILES)))
$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }

# Revision 2 sources: copies of rtl/ and tb/ in the build folder with the
# patches of eco/ applied, so that the released sources stay as they are
ifneq ($(REV2_PATCHES),)
REV2_SOURCES := $(wildcard rtl/*.sv tb/*.sv)
REV2_COPIES := $(addprefix $(BUILD)/,$(REV2_SOURCES))
$(eval $(call stamp,copies,$(REV2_SOURCES) $(REV2_PATCHES),))
$(REV2_COPIES) &: $(STAMPS)/copies
	rm -rf $(BUILD)/rtl $(BUILD)/tb
	mkdir -p $(BUILD)/rtl $(BUILD)/tb
	cp rtl/*.sv $(BUILD)/rtl/
	cp tb/*.sv $(BUILD)/tb/
	for patch in $(REV2_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(BUILD) < $$patch || exit 1; done
	touch $(REV2_COPIES)
endif
copies: $(REV2_COPIES)

$(eval $(call stamp,scan,$(BUILD)/synth.v flow/scan.tcl flow/libraries.tcl flow/settings.tcl $(GRADE_SETTINGS),$(LAYOUT)))
$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(LAYOUT) flow/scan.tcl > $(LOGS)/2_scan.log 2>&1 || { tail -30 $(LOGS)/2_scan.log; exit 1; }

# hme sizes its outline from the scan netlist's area. The other variants
# name a fixed outline in FIXED_PLAN.
ifeq ($(FIXED_PLAN),)
plan_outline = python3 flow/floorplan.py $(BUILD)/2_scan_area.txt $(BUILD)/floorplan_plan.tcl
else
plan_outline = cp $(FIXED_PLAN) $(BUILD)/floorplan_plan.tcl
endif
$(eval $(call stamp,floorplan,$(BUILD)/2_scan.odb $(BUILD)/2_scan_area.txt flow/floorplan.py flow/settings.py flow/floorplan.tcl flow/settings.tcl $(GRADE_SETTINGS) $(FIXED_PLAN),$(LAYOUT)))
$(BUILD)/3_floorplan.odb: $(STAMPS)/floorplan
	$(plan_outline)
	$(LAYOUT) flow/floorplan.tcl > $(LOGS)/3_floorplan.log 2>&1 || { tail -30 $(LOGS)/3_floorplan.log; exit 1; }

$(eval $(call stamp,pins,$(BUILD)/3_floorplan.odb $(BUILD)/synth.v flow/pins.py flow/settings.py flow/pins.tcl flow/settings.tcl $(GRADE_SETTINGS),$(LAYOUT)))
$(BUILD)/4_pins.odb: $(STAMPS)/pins
	python3 flow/pins.py $(BUILD)/synth.v $(BUILD)/floorplan_plan.tcl $(BUILD)/pin_plan.tcl
	$(LAYOUT) flow/pins.tcl > $(LOGS)/4_pins.log 2>&1 || { tail -30 $(LOGS)/4_pins.log; exit 1; }

$(eval $(call stamp,grid,$(BUILD)/4_pins.odb flow/pdn.tcl flow/settings.tcl $(GRADE_SETTINGS),$(LAYOUT)))
$(BUILD)/5_pdn.odb: $(STAMPS)/grid
	$(LAYOUT) flow/pdn.tcl > $(LOGS)/5_pdn.log 2>&1 || { tail -30 $(LOGS)/5_pdn.log; exit 1; }

# A variant with unit regions gives each cell of the synthesized netlist to
# a unit and writes the regions as Tcl.
ifneq ($(UNIT_REGIONS),)
$(eval $(call stamp,regions,$(BUILD)/synth.v flow/unit_regions.py flow/settings.py flow/settings.tcl $(GRADE_SETTINGS),))
$(UNIT_REGIONS): $(STAMPS)/regions
	python3 flow/unit_regions.py $(BUILD)/synth.v $(PLATFORM_DIR) --tcl $@ > $(BUILD)/unit_regions.txt
	@cat $(BUILD)/unit_regions.txt
endif
export UNIT_REGIONS

$(eval $(call stamp,place,$(BUILD)/5_pdn.odb $(FUNC_SDC) flow/place.tcl flow/scan_chains.tcl flow/libraries.tcl flow/settings.tcl $(GRADE_SETTINGS) $(UNIT_REGIONS) $(SPARE_CELLS),$(LAYOUT)))
$(BUILD)/6_place.def: $(STAMPS)/place
	rm -f $(BUILD)/6_place_timing.rpt
	SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/place.tcl > $(LOGS)/6_place.log 2>&1 || { tail -30 $(LOGS)/6_place.log; exit 1; }

# Stages behind placement time both modes at both corners.
TIMED := flow/libraries.tcl flow/modes.tcl flow/timing_summary.tcl flow/settings.tcl $(GRADE_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC)
run_layout = $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }

$(eval $(call stamp,cts,$(BUILD)/6_place.def flow/cts.tcl $(SPARE_CELLS:spare_cells.tcl=spare_clocks.tcl) $(TIMED),$(LAYOUT)))
$(BUILD)/7_cts.odb: $(STAMPS)/cts
	$(call run_layout,cts,7_cts)

# The clock report runs right behind the tree, at all three corners, and
# prints PASS or FAIL. Repair waits for it but is not redone when only the
# report changes.
$(BUILD)/clock_report.txt: $(BUILD)/7_cts.odb flow/clock_report.tcl
	TIMING_CORNERS="slow typical fast" CLOCK_DB=$< CLOCK_REPORT=$@ $(call run_layout,clock_report,clock_report)
	@tail -1 $@

$(eval $(call stamp,repair,$(BUILD)/7_cts.odb flow/repair.tcl $(TIMED),$(LAYOUT)))
$(BUILD)/8_repair.odb: $(STAMPS)/repair | $(BUILD)/clock_report.txt
	$(call run_layout,repair,8_repair)
	@grep '^timing ' $(LOGS)/8_repair.log

$(eval $(call stamp,groute,$(BUILD)/8_repair.odb flow/groute.tcl $(TIMED),$(LAYOUT)))
$(BUILD)/9_groute.odb: $(STAMPS)/groute
	$(call run_layout,groute,9_groute)
	@grep -E '^timing |overflow' $(LOGS)/9_groute.log | tail -12

$(eval $(call stamp,route,$(BUILD)/9_groute.odb flow/route.tcl $(TIMED),$(LAYOUT)))
$(BUILD)/10_route.odb: $(STAMPS)/route
	$(call run_layout,route,10_route)

$(eval $(call stamp,eco,$(BUILD)/10_route.odb flow/eco.tcl flow/parasitics.tcl $(TIMED),$(LAYOUT)))
$(BUILD)/11_eco.odb: $(STAMPS)/eco
	$(call run_layout,eco,11_eco)
	@grep -E '^(timing |setup misses|before|after)' $(LOGS)/11_eco.log

ifeq ($(METAL_PATCH),)
$(eval $(call stamp,final,$(BUILD)/11_eco.odb flow/fill.tcl flow/libraries.tcl flow/settings.tcl $(GRADE_SETTINGS),$(LAYOUT)))
$(BUILD)/final.def: $(STAMPS)/final
	$(call run_layout,fill,12_final)
else
# Metal-only ECO on a recovered base: the netlist patch on its spare cells,
# the patch's nets routed with every other wire held, and their wiring
# spliced into the patched DEF. It lists the cells and nets it touched.
$(eval $(call stamp,metal,$(METAL_BASE)/final.def $(METAL_PATCH) eco/metal_patch.tcl eco/metal_final.tcl flow/eco_route.tcl flow/eco_splice.py flow/settings.tcl $(GRADE_SETTINGS),$(LAYOUT)))
$(BUILD)/final.def: $(STAMPS)/metal
	@mkdir -p $(LOGS)
	METAL_BASE=$(METAL_BASE)/final.odb METAL_PATCH=$(METAL_PATCH) METAL_DIR=$(BUILD) \
		$(LAYOUT) eco/metal_patch.tcl > $(LOGS)/metal_patch.log 2>&1 || { tail -30 $(LOGS)/metal_patch.log; exit 1; }
	@grep -E '^(patch|FAIL)' $(LOGS)/metal_patch.log
	ECO_DEF=$(BUILD)/patched.def ECO_NETS=$(BUILD)/route_nets.txt ECO_ROUTED=$(BUILD)/routed.def \
		$(LAYOUT) flow/eco_route.tcl > $(LOGS)/eco_route.log 2>&1 || { tail -30 $(LOGS)/eco_route.log; exit 1; }
	python3 flow/eco_splice.py $(BUILD)/patched.def $(BUILD)/routed.def $(BUILD)/route_nets.txt $(BUILD)/spliced.def
	METAL_DEF=$(BUILD)/spliced.def METAL_DIR=$(BUILD) METAL_LEFS="$(KIT_LEFS)" \
		$(LAYOUT) eco/metal_final.tcl > $(LOGS)/metal_final.log 2>&1 || { tail -30 $(LOGS)/metal_final.log; exit 1; }
	@grep -E '^(metal|FAIL)' $(LOGS)/metal_final.log
	cp $(BUILD)/spliced.def $@
endif

# GDS by KLayout from the DEF and the kit's cell layouts. The register files
# have no layout and stay empty.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call stamp,gds,$(BUILD)/final.def flow/gds.py,$(KIT_LEFS) $(KIT_GDS)))
write_gds = klayout -zz -r flow/gds.py -rd def_file=$(1) -rd out_file=$(2) -rd platform=$(PLATFORM_DIR) \
	-rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd allow_empty='fakeregfile_.*' \
	> $(3) 2>&1 || { tail -20 $(3); exit 1; }; tail -1 $(3)
$(BUILD)/final.gds: $(STAMPS)/gds
	@$(call write_gds,$(BUILD)/final.def,$@,$(LOGS)/gds.log)

# Leakage recovery
# An ECO on the closed database: Vt swaps of cells off the clock network, in
# slack order, with no cell moved and no wire changed. It writes a database
# of its own, so the closed design stays as make builds it.
RECOVERY := build/$(GRADE)_recovery
recovery: $(RECOVERY)/final.gds

$(eval $(call stamp,recovery,$(BUILD)/final.def eco/recovery.tcl flow/parasitics.tcl $(TIMED),$(LAYOUT)))
$(RECOVERY)/final.def: $(STAMPS)/recovery
	@mkdir -p $(RECOVERY)/logs
	RECOVERY_START=$(BUILD)/final.odb RECOVERY_DIR=$(RECOVERY) $(LAYOUT) eco/recovery.tcl > $(RECOVERY)/logs/recovery.log 2>&1 || { tail -30 $(RECOVERY)/logs/recovery.log; exit 1; }
	@grep -E '^(pass|clock pins|FAIL)' $(RECOVERY)/logs/recovery.log

$(eval $(call stamp,recovery_gds,$(RECOVERY)/final.def flow/gds.py,$(KIT_LEFS) $(KIT_GDS)))
$(RECOVERY)/final.gds: $(STAMPS)/recovery_gds
	@$(call write_gds,$(RECOVERY)/final.def,$@,$(RECOVERY)/logs/gds.log)

# Hand-off views for chip integration, from each grade's recovered
# database (hme_rev2's own, which has no recovery), in build/handoff/ and
# build/handoff_GRADE/, with the list of spare cells where there are any.
# The timing views take a copy of the functional SDC without its port
# drivers, because a driving cell on the clock port is counted into every arc
# of the model. Each corner's view is written in a session of its own, and so are
# the hand-off SDCs, whose port delays carry that corner's clock arrival.
# They are committed in constraints/handoff/ and rewritten here.
HANDOFF ?= build/handoff
HANDOFF_SDC := constraints/handoff
CORNERS := SS TT FF
VIEW_SOURCE := $(if $(METAL_PATCH),$(BUILD),$(RECOVERY))
handoff_view = HANDOFF_DB=$(VIEW_SOURCE)/final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_NAME=$(GRADE) HANDOFF_CORNER=$(1) HANDOFF_LAYOUT=$(2) \
	$(LAYOUT) flow/handoff.tcl > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1).log; exit 1; }
handoff:
	@$(MAKE) --no-print-directory GRADE=hme views
	@$(MAKE) --no-print-directory GRADE=hme_fast views
	@$(MAKE) --no-print-directory GRADE=hme_compact views
	@$(MAKE) --no-print-directory GRADE=hme_lp views
	@$(MAKE) --no-print-directory GRADE=hme_spare views
	@$(MAKE) --no-print-directory GRADE=hme_rev2 views

views: $(VIEW_SOURCE)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF_SDC)
	cp $(VIEW_SOURCE)/final.gds $(HANDOFF)/$(GRADE).gds
	$(if $(SPARE_LIST),python3 flow/spare_list.py $(VIEW_SOURCE)/final.def $(HANDOFF)/$(GRADE)_spares.csv $(if $(METAL_PATCH),--used $(BUILD)/patch_cells.txt))
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(HANDOFF)/views_func.sdc
	$(call handoff_view,SS,1)
	$(call handoff_view,TT,0)
	$(call handoff_view,FF,0)
	cp $(foreach corner,$(CORNERS),$(HANDOFF)/$(GRADE)_func_$(corner).sdc $(HANDOFF)/$(GRADE)_shift_$(corner).sdc) $(HANDOFF_SDC)/
	@ls -l $(HANDOFF)/$(GRADE)*
	@$(MAKE) --no-print-directory view-check

# Load check of the hand-off views: the abstract and each corner's timing
# view as the one instance of a netlist, timed with that corner's hand-off
# SDC. Ports that the design leaves constant or unread have no arc.
view-check:
	python3 flow/allowed_ports.py signoff/hme_common.toml > $(HANDOFF)/no_arc_ports.txt
	@for corner in $(CORNERS); do \
		VIEW_DIR=$(HANDOFF) VIEW_NAME=$(GRADE) VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF)/$(GRADE)_func_$$corner.sdc VIEW_LIB=$(HANDOFF)/$(GRADE)_$$corner.lib \
		VIEW_NO_ARC=$(HANDOFF)/no_arc_ports.txt $(LAYOUT) flow/view_check.tcl > $(HANDOFF)/logs/view_check_$$corner.log 2>&1; \
		status=$$?; grep -E '^(FAIL|worst slack|view check)' $(HANDOFF)/logs/view_check_$$corner.log || tail -5 $(HANDOFF)/logs/view_check_$$corner.log; \
		test $$status -eq 0 || exit 1; \
	done

# Reports on any layout: make vt-mix LAYOUT_FILE=build/hme/8_repair.odb
LAYOUT_FILE ?= $(BUILD)/final.def
vt-mix:
	@case "$(LAYOUT_FILE)" in \
	*.odb) DB_FILE=$(LAYOUT_FILE) DEF_FILE=$(BUILD)/vt_mix.def $(LAYOUT) flow/write_def.tcl > $(LOGS)/vt_mix.log 2>&1 || exit 1; \
		python3 flow/vt_mix.py $(BUILD)/vt_mix.def ;; \
	*) python3 flow/vt_mix.py $(LAYOUT_FILE) ;; \
	esac

FINAL_DIR ?= $(BUILD)
clock-report:
	TIMING_CORNERS="slow typical fast" CLOCK_DB=$(FINAL_DIR)/final.odb CLOCK_EXTRACT=1 CLOCK_REPORT=$(FINAL_DIR)/clock_report_final.txt $(LAYOUT) flow/clock_report.tcl \
		> $(FINAL_DIR)/clock_report_final.log 2>&1 || { tail -30 $(FINAL_DIR)/clock_report_final.log; exit 1; }
	@cat $(FINAL_DIR)/clock_report_final.txt

# Runs each part, whatever the others give, and ends with the pass and fail count
define run_parts
	@passed=0; failed=0; \
	for part in $(1); do \
		echo "== $$part"; \
		if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$part failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Whole sign-off from a clean checkout, then the project's own checks, for
# every variant. It runs outside CI, one at a time on this machine.
SIGNOFF_PARTS := signoff-run critical-paths scan-sim xcheck clock-report check-floorplan vt-mix \
	recovery-run recovery-scan-sim recovery-clock-report recovery-vt-mix
FAST_PARTS := $(addprefix fast-,signoff-run critical-paths scan-sim xcheck clock-report check-floorplan vt-mix ir-check \
	recovery-run recovery-scan-sim recovery-clock-report recovery-vt-mix recovery-ir-check)
COMPACT_PARTS := $(subst fast-,compact-,$(FAST_PARTS))
LP_PARTS := $(subst fast-,lp-,$(FAST_PARTS)) lp-power-breakdown lp-recovery-power-breakdown
SPARE_PARTS := $(subst fast-,spare-,$(FAST_PARTS))
REV2_PARTS := $(addprefix rev2-,signoff-run critical-paths patch-paths equiv scan-sim xcheck clock-report vt-mix ir-check)
signoff: gds recovery fast-gds fast-recovery compact-gds compact-recovery lp-gds lp-recovery spare-gds spare-recovery rev2-synth rev2-gds
	$(call run_parts,$(SIGNOFF_PARTS) $(FAST_PARTS) $(COMPACT_PARTS) $(LP_PARTS) $(SPARE_PARTS) $(REV2_PARTS))

fast-%:
	@$(MAKE) --no-print-directory GRADE=hme_fast $*

compact-%:
	@$(MAKE) --no-print-directory GRADE=hme_compact $*

lp-%:
	@$(MAKE) --no-print-directory GRADE=hme_lp $*

spare-%:
	@$(MAKE) --no-print-directory GRADE=hme_spare $*

rev2-%:
	@$(MAKE) --no-print-directory GRADE=hme_rev2 $*

# Releases 1.0 to 1.4 rebuild bit for bit: the final DEFs of every variant
# and its recovery keep the SHA-256 that the release runs gave them. Run it
# on a checkout of commit 3b28f94 (release 1.4 and its records), since the
# RTL has changed since then and make signoff no longer runs it.
release-def:
	sha256sum --check runs/release_1.0.sha256 runs/release_1.1.sha256 runs/release_1.2.sha256 runs/release_1.3.sha256 runs/release_1.4.sha256

# make signoff RECORD=--record writes the run's figures to runs/signoff.csv,
# which later runs are held to. RELEASE=--release applies the release bars,
# under which nothing may be open.
RECORD ?=
RELEASE ?=
signoff-run: $(REV2_COPIES) $(BUILD)/synth.v $(BUILD)/final.gds
	signoff run signoff/$(GRADE).toml --out build/signoff/$(GRADE) $(RECORD) $(RELEASE)

recovery-run: $(RECOVERY)/final.gds
	signoff run signoff/$(GRADE)_recovery.toml --out build/signoff/$(GRADE)_recovery $(RECORD) $(RELEASE)

# The ten worst setup endpoints at SS and hold endpoints at FF in mode func,
# as the sign-off run ranks them, with their paths on its extracted wires
critical_paths = TIMING_CORNERS=$(1) PATHS_CHECK=$(2) PATHS_DB=$(BUILD)/final.odb PATHS_SIGNOFF_DIR=build/signoff/$(GRADE) \
	PATHS_REPORT=$(BUILD)/critical_paths_$(2).txt $(LAYOUT) flow/critical_paths.tcl > $(LOGS)/critical_paths_$(2).log 2>&1 \
	|| { tail -30 $(LOGS)/critical_paths_$(2).log; exit 1; }
critical-paths:
	$(call critical_paths,slow,max)
	$(call critical_paths,fast,min)
	@cat $(BUILD)/critical_paths_max.txt $(BUILD)/critical_paths_min.txt

# The worst setup and hold path through each cell of a metal patch, at SS,
# TT and FF, on the sign-off run's extracted wires
patch_paths = TIMING_CORNERS=$(1) PATHS_DB=$(BUILD)/final.odb PATHS_SIGNOFF_DIR=build/signoff/$(GRADE) \
	PATHS_CELLS=$(BUILD)/patch_cells.txt PATHS_REPORT=$(BUILD)/patch_paths_$(1).txt $(LAYOUT) flow/patch_paths.tcl \
	> $(LOGS)/patch_paths_$(1).log 2>&1 || { tail -30 $(LOGS)/patch_paths_$(1).log; exit 1; }
patch-paths:
	$(call patch_paths,slow)
	$(call patch_paths,typical)
	$(call patch_paths,fast)
	@cat $(BUILD)/patch_paths_slow.txt $(BUILD)/patch_paths_typical.txt $(BUILD)/patch_paths_fast.txt

# The grade's own bar on sign-off's static IR drop, where it is tighter than
# the specification's, because the chip grid above it takes the rest
ir-check:
	python3 flow/ir_check.py build/signoff/$(GRADE)/report.json $(IR_LIMIT_PERCENT)

recovery-ir-check:
	python3 flow/ir_check.py build/signoff/$(GRADE)_recovery/report.json $(IR_LIMIT_PERCENT)

# Power at TT by group and by unit, from the last sign-off run's
# per-instance power report and the workload's activity
power-breakdown:
	python3 flow/power_breakdown.py build/signoff/$(GRADE) --limits signoff/$(GRADE).limits.toml --csv build/signoff/$(GRADE)/power_breakdown.csv

recovery-power-breakdown:
	python3 flow/power_breakdown.py build/signoff/$(GRADE)_recovery --limits signoff/$(GRADE).limits.toml --csv build/signoff/$(GRADE)_recovery/power_breakdown.csv

recovery-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(RECOVERY)/final.v

recovery-clock-report:
	@$(MAKE) --no-print-directory clock-report FINAL_DIR=$(RECOVERY)

recovery-vt-mix:
	@$(MAKE) --no-print-directory vt-mix LAYOUT_FILE=$(RECOVERY)/final.def

# Static drop of this grade's grid on any layout, for judging grid settings:
# make fast-grid-drop GRID_DB=build/hme/final.odb
GRID_DB ?= $(BUILD)/final.odb
grid-drop:
	GRID_DB=$(GRID_DB) $(LAYOUT) flow/grid_drop.tcl > $(LOGS)/grid_drop.log 2>&1 || { tail -30 $(LOGS)/grid_drop.log; exit 1; }
	@grep -E '^(Net|Total power|Percentage drop)' $(LOGS)/grid_drop.log

# Every setup miss at SS of a routed layout under this grade's SDC, by unit:
# make fast-negative-endpoints ENDPOINTS_DB=build/hme/final.odb
ENDPOINTS_DB ?= $(BUILD)/final.odb
negative-endpoints:
	TIMING_CORNERS=slow PATHS_DB=$(ENDPOINTS_DB) PATHS_REPORT=$(BUILD)/negative_endpoints.txt $(LAYOUT) flow/negative_endpoints.tcl \
		> $(LOGS)/negative_endpoints.log 2>&1 || { tail -30 $(LOGS)/negative_endpoints.log; exit 1; }
	@sed -n '/^unit/,$$p' $(BUILD)/negative_endpoints.txt

# Each unit's cells and area, and the density of the variant's unit regions
# at global placement: make compact-unit-regions
unit-regions: $(BUILD)/6_place.def
	@python3 flow/unit_regions.py $(BUILD)/synth.v $(PLATFORM_DIR) --placed $(BUILD)/6_place.def

# Standard cells within 5, 10 and 20 um of one macro and the power that they
# draw by kind, by the layout tool's own estimate at TT:
# make spare-macro-neighbourhood NEIGHBOURHOOD_MACRO=u_colst0.u_macro
NEIGHBOURHOOD_DB ?= $(BUILD)/final.odb
NEIGHBOURHOOD_MACRO ?= u_colst0.u_macro
macro-neighbourhood:
	TIMING_CORNERS=typical NEIGHBOURHOOD_DB=$(NEIGHBOURHOOD_DB) NEIGHBOURHOOD_MACRO=$(NEIGHBOURHOOD_MACRO) $(LAYOUT) flow/macro_neighbourhood.tcl \
		> $(LOGS)/macro_neighbourhood.log 2>&1 || { tail -30 $(LOGS)/macro_neighbourhood.log; exit 1; }
	@sed -n '/^neighbourhood/,$$p' $(LOGS)/macro_neighbourhood.log

# How each register-file input is driven: make fast-register-file-inputs
INPUTS_DB ?= $(BUILD)/final.odb
register-file-inputs:
	INPUTS_DB=$(INPUTS_DB) $(LAYOUT) flow/register_file_inputs.tcl > $(LOGS)/register_file_inputs.log 2>&1 || { tail -30 $(LOGS)/register_file_inputs.log; exit 1; }
	@sed -n '/^register-file inputs/,$$p' $(LOGS)/register_file_inputs.log

# Checks
ci-flow: $(BUILD)/6_place.def
	SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/checks.tcl > $(LOGS)/checks_func.log 2>&1; status=$$?; grep -E "^(FAIL|flow checks)" $(LOGS)/checks_func.log; exit $$status
	SDC_FILE=$(SHIFT_SDC) $(LAYOUT) flow/checks.tcl > $(LOGS)/checks_shift.log 2>&1; status=$$?; grep -E "^(FAIL|flow checks)" $(LOGS)/checks_shift.log; exit $$status

EQUIV_NETLIST ?= $(BUILD)/6_place.v
equiv: $(if $(METAL_PATCH),$(BUILD)/final.def,$(BUILD)/6_place.def)
	$(PROVE) $(EQUIV_NETLIST) $(BUILD)/equiv > $(LOGS)/equiv.log 2>&1; status=$$?; tail -3 $(LOGS)/equiv.log; exit $$status

# A variant compares its outline or its pins with hme's placed DEF, as its
# FLOORPLAN_CHECK gives, and reports the final utilization once there is a
# final layout.
check-floorplan: $(BUILD)/6_place.def $(if $(FLOORPLAN_CHECK),build/hme/6_place.def)
	python3 flow/check_floorplan.py $(BUILD)/6_place.def $(FLOORPLAN_CHECK) $(if $(wildcard $(BUILD)/final.def),--final $(BUILD)/final.def)

early: $(BUILD)/6_place.def
	signoff run signoff/$(GRADE).toml --early $(BUILD)/6_place.def --out build/signoff-early/$(GRADE)

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
signoff-ci: $(REV2_COPIES)
	signoff run signoff/$(GRADE).toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff-ci/$(GRADE)

# Layout picture, drawn by OpenROAD because the layout tool draws none
image: doc/hme_placed.png
doc/hme_placed.png: $(BUILD)/6_place.def flow/image.tcl
	IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(LOGS)/image.log 2>&1

image-routed: runs/$(GRADE)_routed.png
ifeq ($(SPARE_LIST),)
runs/$(GRADE)_routed.png: $(BUILD)/final.def flow/image_routed.tcl
	IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image_routed.tcl > $(LOGS)/image_routed.log 2>&1
else
# With spare cells, KLayout draws the GDS and marks the islands, which a
# headless OpenROAD cannot highlight.
runs/$(GRADE)_routed.png: $(BUILD)/final.gds flow/image_spares.py flow/spare_list.py
	python3 flow/spare_list.py $(BUILD)/final.def $(BUILD)/spares.csv
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/image_spares.py -rd gds=$(BUILD)/final.gds -rd spares=$(BUILD)/spares.csv -rd out=$@ \
		> $(LOGS)/image_routed.log 2>&1
endif

CI_PARTS := signoff-ci ci-flow early equiv scan-sim check-floorplan xcheck \
	fast-signoff-ci fast-ci-flow fast-early fast-equiv fast-check-floorplan \
	compact-ci-flow compact-early compact-equiv compact-check-floorplan \
	lp-ci-flow lp-early lp-equiv lp-check-floorplan \
	spare-ci-flow spare-early spare-equiv spare-check-floorplan spare-scan-sim rev2-signoff-ci
# CI first places the five variants side by side, then runs the parts
# CI_JOBS at a time, each into a log of its own, at a thread count pinned
# for CI.
CI_JOBS ?= 3
ci: THREADS = 5
ci:
	@mkdir -p build/ci
	@rm -f build/ci/*.result
	$(MAKE) --no-print-directory -j5 ci-place-place ci-place-fast-place ci-place-compact-place ci-place-lp-place ci-place-spare-place
	-@$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(addprefix ci-part-,$(CI_PARTS))
	@for part in $(CI_PARTS); do \
		if [ "$$(cat build/ci/$$part.result 2>/dev/null)" != passed ]; then echo "== $$part failed"; tail -30 build/ci/$$part.log; fi; \
	done
	@passed=$$(grep -l '^passed$$' build/ci/*.result | wc -l); total=$(words $(CI_PARTS)); \
	echo "$$passed passed, $$((total - passed)) failed"; \
	test $$passed -eq $$total

# Each stage of one variant waits for the one before it, whose files it
# names only in part, so every sub-make runs its own stages one at a time.
ci-place-%:
	$(MAKE) --no-print-directory -j1 $* > build/ci/$*.log 2>&1 || { tail -30 build/ci/$*.log; exit 1; }

ci-part-%:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* > build/ci/$*.log 2>&1; then result=passed; else result=failed; fi; \
	echo $$result > build/ci/$*.result; \
	echo "== $* $$result in $$(($$(date +%s) - start)) s"

FORCE:
