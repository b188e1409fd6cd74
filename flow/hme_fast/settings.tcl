# hme_fast settings, read after flow/settings.tcl (um unless marked)

# Repair
# A buffer of its own at each register-file input keeps hold padding off
# the branches that the column hash shares with the row-hash buffer.
set register_file_input_buffers 1

# Clock report (ps)
# 5% of 833 ps, rounded down
set port_register_limits {clk 41.6 hclk 100.0}

# Power grid
# M7 straps every 10.8 um, not only under the M9 straps, so the
# current from the chip's M8 and M9 reaches the M6 mesh at twice as many
# points. On hme's routed database, make fast-grid-drop read 27% less drop
# with them than make grid-drop without, at 7% more power.
set m7_pitch 10.8
