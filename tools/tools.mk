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

# Four-state simulation: a file list, then the top.
SIMULATE = $(SIM_TOOL) sim --seed 1

# Equivalence of a netlist to the RTL: netlist, then the work folder.
PROVE = tools/equiv.sh
