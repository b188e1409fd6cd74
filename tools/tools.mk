# Tools of the hme flow: synthesis, layout, simulation and equivalence

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis reads DESIGN_TOP, RTL_FILES, FUNC_SDC, BUILD_DIR and THREADS
# from the environment.
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Layout stages are Tcl scripts in OpenROAD's commands.
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS)

# Four-state simulation: $(call simulate,TOP,FILES,CELL_MODELS), with cell
# models read as libraries and their timing checks off
simulate = $(SIM_TOOL) sim --seed 1 --timescale 1ns/1ps -nospecify --top $(1) $(foreach model,$(3),-v $(model)) $(2)

# Equivalence of a netlist to the RTL: netlist, then the work folder.
PROVE = tools/equiv.sh
