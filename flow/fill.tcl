# Fill every row gap, taps kept, and write the database that sign-off reads

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(BUILD_DIR)/11_eco.odb

# Plain fillers of all three flavours, since each gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires above them, so none are used.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
