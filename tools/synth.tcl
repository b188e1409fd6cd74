# hme synthesis at the slow corner (gatesyn)

set kit $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(BUILD_DIR)

# Libraries
# The first file sets the units (ps, fF), so a cell library leads and the
# register files, which are in ns and pF, come last.
foreach vt {LVT RVT SLVT} {
    read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit/fakeregfile_128x64.lib
read_liberty $kit/fakeregfile_32x46.lib

# Cells kept out
# Scan flops come only from the swap after synthesis.
source $::env(FLOW_DIR)/settings.tcl
set_dont_use [concat $dont_use_cells SDF*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Register rules
# Registers keep their RTL names and polarity so the sign-off RTL check can
# pair them, at about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(THREADS)

# Design
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# Clock gates that the RTL places
set_dont_touch [get_cells -quiet -hierarchical *u_icg]

# Clock gates at register enables, for a grade whose settings name them
# (CLOCK_GATING): the gate cell, the fewest and most register bits behind
# one gate, the registers that keep their multiplexers, and the setup margin
# for the clock tree below a gate, which ideal clocks leave out.
set gating [expr {[info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) ne ""}]
if {$gating} {
    source $::env(CLOCK_GATING)
    set_clock_gating -cells $clock_gate_cell \
        -min_bits [lindex $clock_gate_bits 0] -max_bits [lindex $clock_gate_bits 1] \
        -not_behind_gates -except $clock_gate_except
    set_clock_gating_check -setup $clock_gating_setup_margin
}

synthesize -stages $out/synth_stages

report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
write_netlist $out/synth.v
if {$gating} {
    write_hints $out/synth_hints
    write_register_record $out/synth_registers.tsv
}
