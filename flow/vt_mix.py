#!/usr/bin/env python3
"""Vt mix and utilization of a placed or routed hme DEF."""

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import read_def, read_lef_sizes
from settings import read_settings

SLVT_MOST = 25.0
RVT_LEAST = 35.0
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    die, components, _, _, _, _ = read_def(args.def_file)

    counts = Counter()
    cell_area = 0.0
    macro_area = 0.0
    for _, master, _, _, _ in components:
        width, height = sizes.get(master, (0.0, 0.0))
        if master in settings["macro_masters"]:
            macro_area += width * height
            continue
        if PHYSICAL.match(master):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            print(f"vt mix: no threshold voltage in {master}")
            sys.exit(1)
        counts[FLAVOURS[match.group(1)]] += 1
        cell_area += width * height

    total = sum(counts.values())
    if not total:
        print("vt mix: no standard cells placed")
        sys.exit(1)
    share = {flavour: 100.0 * counts[flavour] / total for flavour in ("SLVT", "LVT", "RVT")}

    margin = settings["core_margin"]
    core_area = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    utilization = 100.0 * (cell_area + macro_area) / core_area

    print(f"{args.def_file}: {total} standard cells (tap, fill and decap aside)")
    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for flavour in ("SLVT", "LVT", "RVT"):
        print(f"{flavour:8} {counts[flavour]:7d} {share[flavour]:6.1f}%")
    print(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")

    passed = share["SLVT"] <= SLVT_MOST and share["RVT"] >= RVT_LEAST
    print(f"vt mix: {'PASS' if passed else 'FAIL'} (SLVT {share['SLVT']:.1f}% against at most {SLVT_MOST:.0f}%, "
          f"RVT {share['RVT']:.1f}% against at least {RVT_LEAST:.0f}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
