# hme: synthesis through global placement, and the CI checks

include flow/config.mk
include tools/tools.mk
-include tools/sim.mk

BUILD := build/hme
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export DESIGN_TOP := $(TOP)
export RTL_FILES
export FUNC_SDC
export PLATFORM_DIR
export THREADS
export FLOW_DIR := flow
export BUILD_DIR := $(BUILD)

.PHONY: synth scan floorplan pins grid place ci-flow equiv check-floorplan early signoff-ci ci image FORCE

synth: $(BUILD)/synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pins: $(BUILD)/4_pins.odb
grid: $(BUILD)/5_pdn.odb
place: $(BUILD)/6_place.def

# Hash stamps
# A stamp is rewritten only when the hash of its inputs and settings changes,
# so a stage reruns on new content, never on a new date alone.
define stamp
$(STAMPS)/$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Stages
$(eval $(call stamp,synth,$(RTL_FILES) $(FUNC_SDC) flow/settings.tcl tools/synth.tcl tools/tools.mk,$(SYNTHESIZE) $(RTL_FILES)))
$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }

$(eval $(call stamp,scan,$(BUILD)/synth.v flow/scan.tcl flow/libraries.tcl flow/settings.tcl,$(LAYOUT)))
$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(LAYOUT) flow/scan.tcl > $(LOGS)/2_scan.log 2>&1 || { tail -30 $(LOGS)/2_scan.log; exit 1; }

$(eval $(call stamp,floorplan,$(BUILD)/2_scan.odb $(BUILD)/2_scan_area.txt flow/floorplan.py flow/settings.py flow/floorplan.tcl flow/settings.tcl,$(LAYOUT)))
$(BUILD)/3_floorplan.odb: $(STAMPS)/floorplan
	python3 flow/floorplan.py $(BUILD)/2_scan_area.txt $(BUILD)/floorplan_plan.tcl
	$(LAYOUT) flow/floorplan.tcl > $(LOGS)/3_floorplan.log 2>&1 || { tail -30 $(LOGS)/3_floorplan.log; exit 1; }

$(eval $(call stamp,pins,$(BUILD)/3_floorplan.odb $(BUILD)/synth.v flow/pins.py flow/settings.py flow/pins.tcl flow/settings.tcl,$(LAYOUT)))
$(BUILD)/4_pins.odb: $(STAMPS)/pins
	python3 flow/pins.py $(BUILD)/synth.v $(BUILD)/floorplan_plan.tcl $(BUILD)/pin_plan.tcl
	$(LAYOUT) flow/pins.tcl > $(LOGS)/4_pins.log 2>&1 || { tail -30 $(LOGS)/4_pins.log; exit 1; }

$(eval $(call stamp,grid,$(BUILD)/4_pins.odb flow/pdn.tcl flow/settings.tcl,$(LAYOUT)))
$(BUILD)/5_pdn.odb: $(STAMPS)/grid
	$(LAYOUT) flow/pdn.tcl > $(LOGS)/5_pdn.log 2>&1 || { tail -30 $(LOGS)/5_pdn.log; exit 1; }

$(eval $(call stamp,place,$(BUILD)/5_pdn.odb $(FUNC_SDC) flow/place.tcl flow/scan_chains.tcl flow/libraries.tcl flow/settings.tcl,$(LAYOUT)))
$(BUILD)/6_place.def: $(STAMPS)/place
	rm -f $(BUILD)/6_place_timing.rpt
	SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/place.tcl > $(LOGS)/6_place.log 2>&1 || { tail -30 $(LOGS)/6_place.log; exit 1; }

# Checks
ci-flow: $(BUILD)/6_place.def
	SDC_FILE=$(FUNC_SDC) $(LAYOUT) flow/checks.tcl > $(LOGS)/checks_func.log 2>&1; status=$$?; grep -E "^(FAIL|flow checks)" $(LOGS)/checks_func.log; exit $$status
	SDC_FILE=$(SHIFT_SDC) $(LAYOUT) flow/checks.tcl > $(LOGS)/checks_shift.log 2>&1; status=$$?; grep -E "^(FAIL|flow checks)" $(LOGS)/checks_shift.log; exit $$status

equiv: $(BUILD)/6_place.def
	$(PROVE) $(BUILD)/6_place.v $(BUILD)/equiv > $(LOGS)/equiv.log 2>&1; status=$$?; tail -3 $(LOGS)/equiv.log; exit $$status

check-floorplan: $(BUILD)/6_place.def
	python3 flow/check_floorplan.py $(BUILD)/6_place.def

early: $(BUILD)/6_place.def
	signoff run signoff/hme.toml --early $(BUILD)/6_place.def --out build/signoff-early

signoff-ci:
	signoff run signoff/hme.toml --only lock,design,bench,mutants --out build/signoff-ci

# Layout picture, drawn by OpenROAD because the layout tool draws none
image: doc/hme_placed.png
doc/hme_placed.png: $(BUILD)/6_place.def flow/image.tcl
	IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(LOGS)/image.log 2>&1

CI_PARTS := signoff-ci ci-flow early equiv check-floorplan xcheck
ci:
	@passed=0; failed=0; \
	for part in $(CI_PARTS); do \
		echo "== $$part"; \
		if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$part failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
