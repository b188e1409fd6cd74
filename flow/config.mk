# hme design configuration for make

TOP := hme
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# RTL files come from the design file, never from the environment, since a
# grade made from another grade names its own. The simulation models of the
# register files are left out, because synthesis takes the macros from
# Liberty.
DESIGN_FILE := design.json
RTL_FILES = $(filter-out sim/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))'))

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Simulation models of the register files and of the kit's clock gate
MACRO_MODELS := sim/fakeregfile_128x64.v sim/fakeregfile_32x46.v
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
