#!/usr/bin/env python3
"""Counts the flops of a flat netlist by unit, and its cells in all.

Synthesis names its gates by number, so only registers, which keep their
RTL names, can be given to a unit."""

import argparse
import re
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = 0
    flops = Counter()
    for master, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", Path(args.netlist).read_text(), re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells += 1
        if re.match(r"(DFF|SDF)", master):
            unit = name.split(".")[0] if "." in name else "(top)"
            flops[re.sub(r"\[\d+\]$", "[*]", unit)] += 1

    print(f"{'unit':<16}{'flops':>8}")
    for unit, count in sorted(flops.items(), key=lambda item: -item[1]):
        print(f"{unit:<16}{count:>8}")
    print(f"{'all flops':<16}{sum(flops.values()):>8}")
    print(f"{'all cells':<16}{cells:>8}")


if __name__ == "__main__":
    main()
