#!/usr/bin/env python3
"""Gives every cell of a flat netlist to a unit, and writes the unit regions.

Synthesis keeps the RTL names of registers, clock gates and macros only, so
each other cell goes to the unit whose named cells it feeds by the fewest
stages, and failing that to the unit that feeds it. The regions of the
variant's settings are written as Tcl for global placement, with each
unit's area against the area of its boxes."""

import argparse
import re
from collections import defaultdict
from pathlib import Path

from settings import read_settings


def read_lef(platform):
    """Output pins and sizes of every cell in the kit's LEFs."""
    outputs, sizes = {}, {}
    for lef in Path(platform, "lef").glob("*.lef"):
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", lef.read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes.setdefault(name, float(size.group(1)) * float(size.group(2)))
            outputs.setdefault(name, set(re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+OUTPUT", body, re.S)))
    return outputs, sizes


def read_netlist(path):
    """Cells as name -> (master, {pin: net})."""
    cells = {}
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        cells[name.lstrip("\\")] = (master, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)))
    return cells


def unit_of(name, units):
    head = name.split(".")[0] if "." in name else ""
    head = re.sub(r"\[\d+\]$", "", head)
    return head if head in units else None


def assign(cells, outputs, units):
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs.get(master, ()):
                drivers[net] = name
            else:
                loads[net].append(name)

    owner = {name: unit_of(name, units) for name in cells}
    owner = {name: unit for name, unit in owner.items() if unit}

    # Backward from the named cells through their fan-in, one stage at a
    # time, then forward for logic that only feeds others' outputs
    def spread(step):
        frontier = sorted(owner)
        while frontier:
            votes = defaultdict(lambda: defaultdict(int))
            for name in frontier:
                for neighbour in step(name):
                    if neighbour not in owner:
                        votes[neighbour][owner[name]] += 1
            for name, count in votes.items():
                owner[name] = max(sorted(count), key=lambda unit: count[unit])
            frontier = sorted(votes)

    def fan_in(name):
        master, pins = cells[name]
        return [drivers[net] for pin, net in pins.items() if pin not in outputs.get(master, ()) and net in drivers]

    def fan_out(name):
        master, pins = cells[name]
        return [load for pin, net in pins.items() if pin in outputs.get(master, ()) for load in loads.get(net, ())]

    spread(fan_in)
    spread(fan_out)
    return owner


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def report_placed(path, platform, settings, layout, owner):
    """Each unit's placed area over its region's free area (the boxes less
    the macros and their halos), the share of the unit inside its region, and
    the density of all cells in the region, and the same for the two halves
    of the core."""
    from check_floorplan import read_def, read_lef_sizes

    sizes = read_lef_sizes(platform)
    die, components, _, _, _, _ = read_def(path)
    halo = settings["macro_halo"]
    margin = settings["core_margin"]
    blocked = []
    placed = []
    for name, master, x, y, _ in components:
        width, height = sizes[master]
        if master in settings["macro_masters"]:
            blocked.append((x - halo, y - halo, x + width + halo, y + height + halo))
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", master):
            placed.append((owner.get(name.replace("\\", ""), "(added)"), x + width / 2, y + height / 2, width * height))

    def inside(boxes, x, y):
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)

    def free_area(boxes):
        return sum((box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, block) for block in blocked) for box in boxes)

    print(f"\nplaced in {path}")
    print(f"{'region':<12}{'unit um2':>10}{'free um2':>10}{'unit/free':>10}{'in region':>11}{'all um2':>10}{'density':>9}")
    for unit, boxes in sorted(layout.items()):
        unit_area = sum(area for owner_unit, _, _, area in placed if owner_unit == unit)
        unit_inside = sum(area for owner_unit, x, y, area in placed if owner_unit == unit and inside(boxes, x, y))
        all_inside = sum(area for _, x, y, area in placed if inside(boxes, x, y))
        free = free_area(boxes)
        print(f"{unit:<12}{unit_area:>10.0f}{free:>10.0f}{100 * unit_area / free:>9.0f}%{100 * unit_inside / unit_area:>10.0f}%{all_inside:>10.0f}{100 * all_inside / free:>8.0f}%")
    middle = (die[0] + die[2]) / 2
    for half, box in (("west half", (die[0] + margin, die[1] + margin, middle, die[3] - margin)),
                      ("east half", (middle, die[1] + margin, die[2] - margin, die[3] - margin))):
        all_inside = sum(area for _, x, y, area in placed if inside([box], x, y))
        free = free_area([box])
        print(f"{half:<12}{'':>10}{free:>10.0f}{'':>10}{'':>11}{all_inside:>10.0f}{100 * all_inside / free:>8.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("platform")
    parser.add_argument("--tcl", help="Tcl file of the regions and their cells, for global placement")
    parser.add_argument("--placed", metavar="DEF", help="a placed layout, whose density is reported by region")
    args = parser.parse_args()

    settings = read_settings()
    # region_UNIT holds the corners of the unit's boxes, four numbers a box
    layout = {}
    for name, values in settings.items():
        if name.startswith("region_") and name != "region_members":
            values = [float(value) for value in values]
            layout[name[len("region_"):]] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
    outputs, sizes = read_lef(args.platform)
    cells = read_netlist(args.netlist)

    # Every unit that names cells takes part, with or without a region.
    units = {re.sub(r"\[\d+\]$", "", name.split(".")[0]) for name in cells if "." in name}
    owner = assign(cells, outputs, units)
    members = dict(zip(settings.get("region_members", [])[::2], settings.get("region_members", [])[1::2]))
    owner = {name: members.get(unit, unit) for name, unit in owner.items()}

    area = defaultdict(float)
    count = defaultdict(int)
    for name, (master, _) in cells.items():
        if master.startswith("fakeregfile"):
            continue
        unit = owner.get(name, "(none)")
        area[unit] += sizes.get(master, 0.0)
        count[unit] += 1

    print(f"{'unit':<12}{'cells':>8}{'area um2':>10}{'region um2':>12}{'density':>9}  boxes")
    for unit in sorted(area, key=lambda unit: (unit not in layout, -area[unit])):
        boxes = layout.get(unit, [])
        box_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        density = f"{100 * area[unit] / box_area:.0f}%" if box_area else "-"
        print(f"{unit:<12}{count[unit]:>8}{area[unit]:>10.0f}{box_area:>12.0f}{density:>9}  {' '.join('(%g %g %g %g)' % box for box in boxes)}")
    print(f"{'all':<12}{sum(count.values()):>8}{sum(area.values()):>10.0f}")

    if args.placed:
        report_placed(args.placed, args.platform, settings, layout, owner)

    if args.tcl:
        lines = ["# Generated by flow/unit_regions.py from the synthesized netlist; do not edit"]
        for unit, boxes in sorted(layout.items()):
            members = sorted(name for name, value in owner.items() if value == unit and not cells[name][0].startswith("fakeregfile"))
            lines.append(f"set region [odb::dbRegion_create $block {unit}_region]")
            for box in boxes:
                lines.append("odb::dbBox_create $region " + " ".join(str(round(value * 1000)) for value in box))
            lines.append(f"set group [odb::dbGroup_create $region {unit}_group]")
            lines.append("foreach name {")
            lines += [f"    {{{name}}}" for name in members]
            lines.append("} {")
            lines.append("    $group addInst [$block findInst $name]")
            lines.append("}")
        Path(args.tcl).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
