# hme_lp: clock gates that synthesis inserts at the enables of held
# registers, read by the synthesis script (ps and register bits)

# The kit's clock gate with a test enable. Its drive holds the slew at the
# registers within the sign-off clock slew limit with no buffer below it.
set clock_gate_cell ICGx3_ASAP7_75t_R

# A gate pays for its own clock pin from about four registers on, and
# sixteen keep its output within the slew limit.
set clock_gate_bits {4 16}

# An enable path loses the gate's own delay and the gate's longer enable
# setup against the multiplexer that it replaces, about 100 ps at SS.
set clock_gating_setup_margin 100

# Registers that load from an input port in the same cycle keep their
# multiplexers: the output registers of the insert, request and match skid
# buffers and the insert skid entry, which ins_ready, req_ready and
# mat_ready load.
set clock_gate_except {
    u_ins.ins_data u_ins.out_valid u_ins.skid_data u_ins.skid_valid
    u_lookup.out_entry u_lookup.out_valid u_lookup.skid_valid
    u_extend.out_entry u_extend.out_valid u_extend.skid_valid
}
