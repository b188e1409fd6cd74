# hme_spare, hme at revision 1 with spare cells in its base layers: design
# file and modes, shared by the closed design and its leakage recovery. The
# RTL, clocks and SDCs are hme's.
design = "hme_spare.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
