# hme_compact settings, read after flow/settings.tcl (um unless marked)

# Floorplan
# Cells and macros over the core, placed, as the floorplan check holds it
set target_utilization 0.69

# Each channel is sized from the signal pins on its two macro faces, 20 um
# for the 420 of a 128x64 pair as in hme, so the 304 of the column-state
# pair get 14.5 um. The rest of the row goes to the gaps between pairs.
set macro_channels {20.0 14.5 20.0 20.0}
set macro_min_channel 14.0

# Pins
# The groups that face the hash-table manager keep their places on hme's
# 201.96 um edge, and the match group takes the east end of the edge. The
# west edge keeps hme's order.
set south_reference_width 201.960
set south_moved_groups {mat}
set south_moved_span {168.2 179.0}
set west_reference_height 100.980

# Power grid
# The current per unit area is 25% above hme's, and the chip's grid above
# leaves the block 2.38%. Over the faster grade's M7 straps, M5 straps at
# half hme's pitch took sign-off's drop to 1.84%. M7 straps at 5.4 um
# instead left the router faults at a candidate bank's pins, where the M6
# straps end beside their vias.
set m5_pitch 2.7
set m7_pitch 10.8

# Placement
# The unit regions below are the plan that placement is judged against. As
# fences they cost setup slack (make compact-place UNIT_FENCES=1).
set place_density 0.75

# Repair
set register_file_input_buffers 1

# Unit regions (um, die corners)
# The regions tile the core, drawn from the data flow: the window staging
# by its input pins at the south-west, the row-hash lanes around the
# row-hash buffers, the column hash around the column state and down to the
# crossing, the crossing between the insert pins and lookup, lookup by the
# request and response pins, and extension among the candidate banks. Units
# without a region of their own join the one named in region_members. The
# two rows along the south edge stay free for the tie cells of constant
# outputs.
set region_u_ins {34.0 2.16 122.0 5.4}
set region_u_win {1.08 2.16 34.0 46.0 34.0 5.4 74.0 44.0}
set region_g_row {1.08 46.0 34.0 89.1 34.0 44.0 52.3 89.1}
set region_u_col {52.3 44.0 87.0 89.1 74.0 19.0 108.0 44.0}
set region_u_cdc {74.0 5.4 108.0 19.0}
set region_u_lookup {108.0 5.4 179.28 44.0 122.0 2.16 179.28 5.4}
set region_u_extend {87.0 44.0 179.28 89.1}
set region_members {u_rhbuf0 g_row u_rhbuf1 g_row u_colst0 u_col u_colst1 u_col u_seq u_col u_cand0 u_lookup u_cand1 u_lookup u_cand2 u_lookup u_cand3 u_lookup u_regs u_cdc u_rst_sync u_cdc}
