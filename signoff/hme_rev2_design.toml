# hme_rev2, revision 2 of hme made in metal on hme_spare's recovered base:
# its design file names the revision-2 copies of the RTL and bench that make
# writes under build/hme_rev2/. Clocks and SDCs are hme's.
design = "hme_rev2.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
