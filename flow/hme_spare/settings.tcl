# hme_spare settings, read after flow/settings.tcl (um unless marked)

# Spare cells
# One island on each tile of a 20 um grid, so that any gate of the core has
# a spare of each kind within about 14 um (20 um by Manhattan distance). The
# mix covers the usual metal fixes: an inversion, a two-input AND or OR in
# either polarity, an AND-OR or OR-AND term, a parity bit, a buffer for a
# long net, and a flop for one more state bit. NAND inputs are tied high and
# all others low, so that a gate can also serve as an inverter with one input
# left on its tie. All are RVT, as the recovery leaves the rest of the logic.
set spare_pitch_x 20.0
set spare_pitch_y 20.0

# Islands 2 um from the pin face of u_cand1, and then 3 um under its lowest
# pin, left three spacing faults at that pin that the router could not
# clear, so islands keep 8 um from the pin face and the bottom of every
# macro.
set spare_pin_clearance 8.0
set spare_mix {
    {inv INVx1_ASAP7_75t_R 2}
    {nand NAND2x1_ASAP7_75t_R 2}
    {nor NOR2x1_ASAP7_75t_R 1}
    {buf BUFx2_ASAP7_75t_R 1}
    {aoi AOI22x1_ASAP7_75t_R 1}
    {oai OAI21x1_ASAP7_75t_R 1}
    {xor XOR2x1_ASAP7_75t_R 1}
    {tie_high TIEHIx1_ASAP7_75t_R 1}
    {tie_low TIELOx1_ASAP7_75t_R 1}
    {flop SDFHx1_ASAP7_75t_R 1}
}

# Spare flop clocks
# A spare flop joins the nearest leaf net of its clock after the tree is
# built. One that lies farther than this from the leaf buffer, as some do in
# the west, gets a clock buffer of its own (flow/spare_clocks.tcl).
set spare_clock_buffer_distance 60.0
set spare_clock_buffer BUFx4_ASAP7_75t_L

# Floorplan
# With the spares in place, the router landed vias to three pins of u_cand1
# 36 nm inside its edge, 12 nm from the register file's own M4 supply
# stripe, and could not clear the faults. A V4 keep-out over the macro's
# first 100 nm behind its 24 nm pins keeps those vias outside the edge, as
# they lie in hme's routing.
set macro_pin_depth 0.024
set macro_pin_via_keepout 0.1

# Power grid
# M7 straps every 10.8 um, as in hme_fast, between the M9 straps as well as
# under them. The worst drop lies at the centre of u_colst0, which shares
# the M7 straps under the M9 straps, 21.6 um apart, with the clock and
# logic cells in the channels beside it. With hme's grid every layout of
# the spare base read 2.520 to 2.526% there, over the grade's own bar.
set m7_pitch 10.8
