# hme_fast at 1.2 GHz: design file and modes, shared by the closed design
# and its leakage recovery. Scan shift is the same mode as in hme.
design = "hme_fast.json"

[[mode]]
name = "func"
sdc = ["constraints/hme_fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
