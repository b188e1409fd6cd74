# Outline of hme as released, which hme_fast and hme_lp keep so that they
# take its place in the chip. flow/pins.py places the pins from it as for hme.
set die_width 201.960
set die_height 100.980
set core_width 199.800
set core_height 98.820
set core_margin 1.080
set tallest_macro 33.600
