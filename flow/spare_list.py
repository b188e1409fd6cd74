#!/usr/bin/env python3
"""List every spare cell of a layout: kind, master, place, clock and tie nets."""

import argparse
import csv
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--used", help="cells of a metal patch (patch_cells.txt), marked as used")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

components = {}
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
    name, master, x, y, orient = match.groups()
    components[name] = (master, int(x), int(y), orient)

# Nets: the pins on each, and the net on each pin
pins = {}
net_pins = {}
ports = set()
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    match = re.match(r"\s*- (\S+)", entry)
    if not match:
        continue
    net = match.group(1)
    head = entry.split("+")[0]
    members = re.findall(r"\( (\S+) (\S+) \)", head)
    net_pins[net] = members
    for inst, pin in members:
        if inst == "PIN":
            ports.add(net)
        else:
            pins[(inst, pin)] = net

# Clock of a flop: up the tree through buffers and inverters to a port
def clock_of(net):
    for _ in range(64):
        if net in ports:
            return net
        drivers = [inst for inst, pin in net_pins.get(net, []) if pin == "Y" and inst in components
                   and re.match(r"(BUF|INV|CKINV)", components[inst][0])]
        if not drivers:
            return ""
        net = pins.get((drivers[0], "A"), "")
    return ""

used = set()
if args.used:
    used = {line.split()[0] for line in open(args.used) if line.strip()}

rows = []
for name in sorted(components):
    match = re.match(r"(spare_\d+)_(.+)_(\d+)$", name)
    if not match:
        continue
    island, kind, _ = match.groups()
    master, x, y, orient = components[name]
    cell_pins = sorted(pin for inst, pin in pins if inst == name)
    ties = sorted({pins[(name, pin)] for pin in cell_pins if "_tie_" in pins[(name, pin)]})
    clock = clock_of(pins[(name, "CLK")]) if (name, "CLK") in pins else ""
    connections = " ".join(f"{pin}={pins[(name, pin)]}" for pin in cell_pins)
    rows.append([name, island, kind, master, f"{x / units:.3f}", f"{y / units:.3f}", orient, clock,
                 " ".join(ties), "used" if name in used else "free", connections])

if not rows:
    sys.exit(f"no spare cells in {args.def_file}")
with open(args.output, "w", newline="") as file:
    file.write(f"# Spare cells of {args.def_file}, written by flow/spare_list.py\n")
    writer = csv.writer(file)
    writer.writerow(["cell", "island", "kind", "master", "x_um", "y_um", "orient", "clock", "tie_nets", "state", "pins"])
    writer.writerows(rows)

kinds = {}
for row in rows:
    kinds[row[2]] = kinds.get(row[2], 0) + 1
flops = [row for row in rows if row[2] == "flop"]
unclocked = [row[0] for row in flops if row[7] not in ("clk", "hclk")]
print(f"spare cells: {len(rows)} in {len({row[1] for row in rows})} islands, " +
      ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) +
      f"; flops on clk {sum(row[7] == 'clk' for row in flops)}, on hclk {sum(row[7] == 'hclk' for row in flops)}" +
      f"; used {sum(row[9] == 'used' for row in rows)}")
# Reach: straight-line distance from every other standard cell to the
# nearest island's centre
islands = {}
for row in rows:
    islands.setdefault(row[1], []).append((float(row[4]), float(row[5])))
centres = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)) for places in islands.values()]
reach = sorted(min(math.hypot(x / units - cx, y / units - cy) for cx, cy in centres)
               for name, (master, x, y, _) in components.items()
               if not name.startswith("spare_") and not re.match(r"(FILLER|TAPCELL|DECAP|fakeregfile)", master))
print(f"reach: half the cells within {reach[len(reach) // 2]:.1f} um of an island, 99% within "
      f"{reach[int(0.99 * len(reach))]:.1f} um, all within {reach[-1]:.1f} um; {sum(r > 25.0 for r in reach)} of {len(reach)} beyond 25 um")
if unclocked:
    sys.exit(f"FAIL spare flops without a clock: {' '.join(unclocked)}")
