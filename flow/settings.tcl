# hme physical flow settings (um unless marked)

# Libraries
set corner_names {slow fast}
set corner_tags {slow SS typical TT fast FF}
set cell_vts {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64 fakeregfile_32x46}

# Cells kept out of synthesis and repair
# Every flop needs a scan twin, so DFFHQx4, the low-phase flops, the set/reset
# flop and latches are barred.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Scan flop swap
set scan_enable_port scan_en
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Floorplan
set target_utilization 0.54
set aspect_ratio 2.0
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set macro_groups {u_rhbuf u_colst u_cand}
set macro_channel 20.0
set macro_min_channel 15.0
set macro_halo 2.0
set macro_grid_halo 1.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set south_layers {M5 M7}
set west_layers {M4 M6}
set pin_edge_margin 4.0
set pin_layers_allowed {M4 M5 M6 M7}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 21.6
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 21.6
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set macro_strap_width 0.12
set macro_strap_pitch 2.4
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set place_seed 1

# Repair (ps)
# The register files' hold times come from a typical-only view, so their
# inputs are repaired to a wider hold margin than the rest. The margin at
# global route covers the 18 ps by which extraction read some of their hold
# slacks worse than the global-route estimate. The routed ECO holds them to
# the smaller margin on extracted wires.
set sdc_hold_uncertainty 8
set register_file_hold_margin 25
set register_file_eco_margin 12
set register_file_input_buffers 0
set register_file_input_buffer BUFx2_ASAP7_75t_R

# Clock report (ps)
# Port registers against the mean arrival, 5% of each clock's period
set port_register_limits {clk 44.45 hclk 100.0}

# Speed grade
# A grade other than hme reads its own settings after these.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}
