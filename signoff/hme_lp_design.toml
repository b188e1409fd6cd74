# hme_lp, hme with the clocks of its held registers gated: design file and
# modes, shared by the closed design and its leakage recovery. The RTL,
# clock and SDCs are hme's.
design = "hme_lp.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
