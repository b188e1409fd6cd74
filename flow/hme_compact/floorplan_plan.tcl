# Outline of hme_compact: a 2:1 die of 80% of hme's area at most, on hme's
# row and site grids (163 row pairs, 835 four-site steps). It is a fixed
# input, not sized again from the netlist.
set die_width 180.360
set die_height 90.180
set core_width 178.200
set core_height 88.020
set core_margin 1.080
set tallest_macro 33.600
