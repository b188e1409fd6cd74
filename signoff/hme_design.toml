# hme at 1.125 GHz: design file and modes, shared by the closed design and
# its leakage recovery
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
