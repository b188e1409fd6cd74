# hme_compact, hme in a smaller outline: design file and modes, shared by
# the closed design and its leakage recovery. The RTL, clock and SDCs are
# hme's.
design = "hme_compact.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
