#!/usr/bin/env python3
"""Holds a placed DEF of hme, hme_fast or hme_compact and the flow settings to the floorplan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

from pins import SOUTH_GROUPS, south_order
from settings import read_settings

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_lef_sizes(platform):
    sizes = {}
    for lef in Path(platform, "lef").glob("*.lef"):
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        components.append((name, master, float(x) / units, float(y) / units, orient))

    pins = []
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\S+)", block)
        layers = set(re.findall(r"\+ LAYER (\S+)", block))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        position = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        shapes = tuple(sorted(re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)))
        pins.append((name, use.group(1) if use else "SIGNAL", layers, position, shapes))

    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y = float(x) / units, float(y) / units
        rows.append((x, y, x + int(count) * float(step) / units, y + 0.27))

    special_layers = set()
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if section:
        special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section.group(0)))
    signal_layers = set()
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    if section:
        signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section.group(0)))
    return die, components, pins, rows, special_layers, signal_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--same-outline", metavar="DEF", help="a grade that keeps this DEF's outline and pins, whose utilization is only reported")
    parser.add_argument("--manager-pins", metavar="DEF", help="a grade in its own outline that keeps this DEF's places of the pins facing the hash-table manager")
    parser.add_argument("--plan", metavar="TCL", help="the grade's fixed outline")
    parser.add_argument("--final", metavar="DEF", help="a final layout whose utilization is reported")
    args = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    die, components, pins, rows, special_layers, signal_layers = read_def(args.def_file)
    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}: {name}: {detail}")

    # Outline and utilization
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    ratio = die_width / die_height
    check("outline", abs(ratio - settings["aspect_ratio"]) < 0.01, f"{die_width:.2f} x {die_height:.2f} um, {ratio:.3f}:1")

    macros = [item for item in components if item[1] in settings["macro_masters"]]
    cells = [item for item in components if item[1] not in settings["macro_masters"] and not re.match(r"(TAPCELL|FILLER|DECAP)", item[1])]
    unknown = sorted({item[1] for item in components if item[1] not in sizes})
    check("cell views", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    cell_area = sum(sizes[item[1]][0] * sizes[item[1]][1] for item in cells if item[1] in sizes)
    macro_area = sum(sizes[item[1]][0] * sizes[item[1]][1] for item in macros)
    utilization = (cell_area + macro_area) / core_area
    if args.same_outline:
        print(f"utilization: {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
        reference_die, _, reference_pins, _, _, _ = read_def(args.same_outline)
        check("same outline", die == reference_die, f"{die_width:.2f} x {die_height:.2f} um against {args.same_outline}")
        def places(pin_list):
            return {(name, use, tuple(sorted(layers)), position, shapes) for name, use, layers, position, shapes in pin_list}
        differing = sorted({pin[0] for pin in places(reference_pins) ^ places(pins)})
        check("same pins", not differing,
              f"{len(pins)} pins, power pins included, at the same places and with the same shapes and layers, {len(differing)} differ {differing[:3]}")
    else:
        target = settings["target_utilization"]
        check("utilization", abs(utilization - target) <= 0.02,
              f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, target {100 * target:.0f}% +-2)")
    if args.plan:
        plan = read_settings(args.plan)
        expected_die = [0.0, 0.0, plan["die_width"], plan["die_height"]]
        check("planned outline", all(abs(a - b) < 0.0005 for a, b in zip(die, expected_die)),
              f"{die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.0f} um2) against {plan['die_width']} x {plan['die_height']} um")
    if args.final:
        _, final_components, _, _, _, _ = read_def(args.final)
        final_cells = [item for item in final_components if item[1] not in settings["macro_masters"] and not re.match(r"(TAPCELL|FILLER|DECAP)", item[1])]
        final_area = sum(sizes[item[1]][0] * sizes[item[1]][1] for item in final_cells if item[1] in sizes)
        print(f"final utilization: {100 * (final_area + macro_area) / core_area:.1f}% (cells {final_area:.0f} um2 in {args.final})")

    # Macros on the north edge, in order, facing their channels
    check("macro count", len(macros) == 8, f"{len(macros)} register-file macros")
    boxes = {}
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height, ORIENTATIONS.get(orient, orient))
    for name, (x0, y0, x1, y1, orientation) in sorted(boxes.items(), key=lambda item: item[1][0]):
        flush = core[3] - y1
        check(f"macro {name}", orientation in ("R0", "MY") and 0 <= flush < 0.05 and x0 >= core[0] and x1 <= core[2],
              f"{orientation}, top {flush:.3f} um under the core edge")
        face = x0 if orientation == "R0" else x1
        facing = [other for other in boxes.values() if other[1] < y1 and y0 < other[3]
                  and (other[2] <= x0 if orientation == "R0" else other[0] >= x1)]
        if orientation == "R0":
            channel = min([face - other[2] for other in facing] + [face - core[0]])
        else:
            channel = min([other[0] - face for other in facing] + [core[2] - face])
        check(f"channel at {name}", channel >= settings["macro_min_channel"],
              f"{channel:.1f} um in front of its pin face (least {settings['macro_min_channel']})")
    # Rows stop at the halo, so the legalizer keeps cells out of it; global
    # placement alone still lets cells overlap.
    halo = settings["macro_halo"] - 0.01
    intruders = [row for row in rows
                 if any(box[0] - halo < row[2] and row[0] < box[2] + halo and box[1] - halo < row[3] and row[1] < box[3] + halo
                        for box in boxes.values())]
    check("macro keep-out", rows and not intruders, f"{len(intruders)} of {len(rows)} rows reach within {settings['macro_halo']} um of a macro")
    west_to_east = [name for name, _ in sorted(boxes.items(), key=lambda item: item[1][0])]
    expected = [name for group in settings["macro_groups"] for name in sorted((n for n in boxes if n.startswith(group)), key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])]
    check("macro order", west_to_east == expected, " ".join(name.split(".")[0] for name in west_to_east))

    # Scan
    flops = [item for item in cells if re.match(r"(DFF|SDF)", item[1])]
    plain = [item[0] for item in flops if not item[1].startswith("SDFH")]
    check("scan flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are SDFH {plain[:3]}")

    # Pins
    signal_pins = [pin for pin in pins if pin[1] not in ("POWER", "GROUND")]
    unplaced = [pin[0] for pin in signal_pins if pin[3] is None]
    check("pins placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")
    placed = [pin for pin in signal_pins if pin[3] is not None]
    south = [pin for pin in placed if pin[3][1] < die[1] + 0.5]
    west = [pin for pin in placed if pin[3][0] < die[0] + 0.5]
    south_names = [pin[0] for pin in sorted(south, key=lambda pin: pin[3][0])]
    wide = [pin[0] for pin in placed if any(pin[0].startswith(group + "_") for group in SOUTH_GROUPS)]
    check("south edge", sorted(south_names) == sorted(wide) and len(wide) == 427,
          f"{len(south_names)} pins, {len(wide)} wide-interface pins")
    buses = {}
    for name in wide:
        if "[" in name:
            bus, index = name.rstrip("]").split("[")
            buses.setdefault(bus, []).append(int(index))
    ports = [(name, None) for name in sorted(wide) if "[" not in name]
    ports += [(bus, (max(indexes), min(indexes))) for bus, indexes in sorted(buses.items())]
    expected_order = south_order(ports)
    check("south order", south_names == expected_order, "west to east in the hash-table manager's bit order")
    others = sorted(set(pin[0] for pin in placed) - set(wide))
    check("west edge", sorted(pin[0] for pin in west) == others, f"{len(west)} pins: AHB-Lite, clocks, resets and scan")

    # Pins of a grade in its own outline against hme's placed DEF. The pins
    # that face the hash-table manager keep their places and layers, the
    # rest keep their order and layers on each edge.
    if args.manager_pins:
        _, _, reference_pins, _, _, _ = read_def(args.manager_pins)
        manager_groups = [group for group in SOUTH_GROUPS if group not in settings.get("south_moved_groups", [])]
        def facing(pin_list):
            return {(name, use, tuple(sorted(layers)), position) for name, use, layers, position, _ in pin_list
                    if any(name.startswith(group + "_") for group in manager_groups)}
        reference_facing = facing(reference_pins)
        differing = sorted({pin[0] for pin in reference_facing ^ facing(pins)})
        check("manager pins", reference_facing and not differing,
              f"{len(reference_facing)} pins facing the hash-table manager at hme's places and layers, {len(differing)} differ {differing[:3]}")
        def edge_order(pin_list, edge):
            on_edge = [pin for pin in pin_list if pin[3] is not None and pin[1] not in ("POWER", "GROUND")
                       and (pin[3][1] < 0.5 if edge == "south" else pin[3][0] < 0.5)]
            return [(pin[0], tuple(sorted(pin[2]))) for pin in sorted(on_edge, key=lambda pin: pin[3][0] if edge == "south" else pin[3][1])]
        for edge in ("south", "west"):
            check(f"{edge} order and layers", edge_order(pins, edge) == edge_order(reference_pins, edge),
                  f"{len(edge_order(pins, edge))} pins in hme's order, each on hme's layer")
        # Neighbours on one layer stay three of its tracks apart or more.
        pitches = {"M5": 0.048, "M7": 0.064, "M4": 0.048, "M6": 0.064}
        crowded = []
        for layer, pitch in pitches.items():
            spots = sorted(pin[3][0] for pin in south if layer in pin[2])
            crowded += [(layer, round(b, 3)) for a, b in zip(spots, spots[1:]) if b - a < 3 * pitch - 0.001]
        check("south pin spacing", not crowded, f"{len(crowded)} pins closer than three tracks to a neighbour on their layer {crowded[:3]}")
    allowed = set(settings["pin_layers_allowed"])
    bad_layers = [pin[0] for pin in signal_pins if not pin[2] <= allowed]
    check("pin layers", not bad_layers, f"signal pins on {sorted(set().union(*(pin[2] for pin in signal_pins)))}")

    # Layers
    low, high = settings["signal_layers"].split("-")
    check("signal layers", LAYER_ORDER.index(high) <= LAYER_ORDER.index("M7") and not signal_layers - set(LAYER_ORDER[:7]),
          f"routing {low} to {high}, signal wires on {sorted(signal_layers) or 'none yet'}")
    power_pins = [pin for pin in pins if pin[1] in ("POWER", "GROUND")]
    power_pin_layers = set().union(*(pin[2] for pin in power_pins)) if power_pins else set()
    check("power layers", power_pin_layers == {"M8", "M9"} and {"M8", "M9"} <= special_layers,
          f"supply pins on {sorted(power_pin_layers)}, grid on {sorted(special_layers)}")

    passed = all(results)
    print(f"floorplan check: {'PASS' if passed else 'FAIL'} ({results.count(True)} passed, {results.count(False)} failed)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
