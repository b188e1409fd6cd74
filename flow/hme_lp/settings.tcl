# hme_lp settings, read after flow/settings.tcl (um unless marked)
