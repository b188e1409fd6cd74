# hme_lp settings, read after flow/settings.tcl (um unless marked)

# Clock tree
# Every tree buffer toggles in every cycle. Behind the gates the tree
# drives fewer loads, and without BUFx12f its leaves drew 0.6 mW less at TT
# for 16 ps more insertion, with the slew at every clock pin within the
# limit (runs/hme_lp.rst).
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
