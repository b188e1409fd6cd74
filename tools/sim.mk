# Simulation of hme: the top-level testbench and the four-state check

SIM_BUILD := build/tb$(if $(filter-out hme,$(GRADE)),_$(GRADE))
BENCH_TOP := hme_tb
BENCH_BIN := $(SIM_BUILD)/verilated/$(BENCH_TOP)

design_field = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print($(1))')
BENCH_RUNS := $(call design_field,";".join(d["bench"]["plusargs"]).replace(" ", "@"))
CLK_PERIOD_NS := $(call design_field,d["clocks"][0]["period_ns"])
BENCH_FILES := $(call design_field," ".join(d["bench"]["files"]))

# Model of the kit's clock gate for the two-state build. The kit's own cell
# model is built from primitives that the two-state build does not take.
ICG_MODEL ?= sim/icg_model.sv

.PHONY: bench bench-run xcheck

# Two-state bench: built as sign-off builds it, one process per run
$(BENCH_BIN): $(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) $(ICG_MODEL)
	@test -f $(ICG_MODEL) || { echo "bench: FAIL ($(ICG_MODEL) is missing)"; exit 1; }
	@mkdir -p $(@D)
	$(SIM_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
		--top-module $(BENCH_TOP) --Mdir $(@D)/obj -o ../$(BENCH_TOP) \
		$(ICG_MODEL) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_BUILD)/verilate.log 2>&1 \
		|| { tail -20 $(SIM_BUILD)/verilate.log; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(subst ;, ,$(BENCH_RUNS)); do \
		args="$$(echo $$run | tr @ ' ')"; \
		log=$(SIM_BUILD)/$$(echo $$run | tr -c 'a-z0-9_\n' '_').log; \
		start=$$(date +%s%N); \
		$(BENCH_BIN) $$args +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
		milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
		if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-32s %s %6d ms  %s\n' "$$args" $$verdict $$milliseconds "$$(grep -h '^FIGURE' $$log)"; \
	done; \
	test $$failed -eq 0

# One run: make bench-run RUN="+test=backpressure +seed=3"
bench-run: $(BENCH_BIN)
	$(BENCH_BIN) $(RUN) +period_ns=$(CLK_PERIOD_NS)

# Four-state check, with the kit's cell models and the register-file models
xcheck:
	@mkdir -p $(SIM_BUILD)
	$(call simulate,hme_xcheck_tb,$(MACRO_MODELS) $(RTL_FILES) tb/hme_xcheck_tb.sv,$(KIT_CELL_MODELS)) \
		> $(SIM_BUILD)/xcheck.log 2>&1; status=$$?; \
	grep -E '^(XCHECK|unknown)' $(SIM_BUILD)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(SIM_BUILD)/xcheck.log; then echo "xcheck: FAIL"; exit 1; fi

# Scan shift through every chain of the stitched netlist: make scan-sim
# SCAN_NETLIST=build/hme/6_place.v. By default it takes the newest netlist
# that the layout flow wrote after the stitch. Spare flops stand outside the
# chains, so the chain list is held to the count of the other scan flops.
SCAN_BUILD := build/scan$(if $(filter-out hme,$(GRADE)),_$(GRADE))
SCAN_NETLIST ?= $(firstword $(shell ls -t $(BUILD)/[6-9]_*.v $(BUILD)/final.v 2>/dev/null))
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_CELLS := $(SCAN_BUILD)/cells/asap7_cells.v

.PHONY: scan-sim

$(SCAN_CELLS): tb/kit_cell_models.py
	@mkdir -p $(@D)
	python3 tb/kit_cell_models.py $(PLATFORM_DIR) $@

scan-sim: $(SCAN_CELLS)
	@test -f "$(SCAN_NETLIST)" || { echo "scan-sim: FAIL (no stitched netlist in $(BUILD))"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: FAIL ($(SCAN_CHAINS) is missing)"; exit 1; }
	@echo "scan-sim: $(SCAN_NETLIST) with $(SCAN_CHAINS), spare flops outside the chains: $$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_\S+ spare_' $(SCAN_NETLIST))"
	@start=$$(date +%s); \
	$(call simulate,hme_scan_tb,$(MACRO_MODELS) $(SCAN_NETLIST) tb/hme_scan_tb.sv,$(SCAN_CELLS)) \
		--threads $(THREADS) +chains=$(SCAN_CHAINS) +scan_flops=$$(grep -E '^ *SDF[HL]x[0-9]+_ASAP7_75t_' $(SCAN_NETLIST) | grep -vcE '^ *\S+ spare_') \
		> $(SCAN_BUILD)/scan_sim.log 2>&1; status=$$?; \
	grep -E '^(chain|FAIL|SCAN|FATAL|[0-9]+ shift)' $(SCAN_BUILD)/scan_sim.log; \
	echo "scan-sim: $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_BUILD)/scan_sim.log; then echo "scan-sim: FAIL"; exit 1; fi
