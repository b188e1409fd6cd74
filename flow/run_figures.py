#!/usr/bin/env python3
"""Prints a row of runs/runs.csv from a placed build: timing, overflow, area and cells."""

import argparse
import re
import subprocess
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="name of the run")
    parser.add_argument("--build", default="build/hme")
    parser.add_argument("--record", default="")
    args = parser.parse_args()

    build = Path(args.build)
    timing = (build / "6_place_timing.rpt").read_text()
    place_log = (build / "logs" / "6_place.log").read_text()
    placed = (build / "6_place.def").read_text()

    setup = float(re.search(r"^worst slack max (\S+)", timing, re.M).group(1))
    hold = float(re.search(r"^worst slack min (\S+)", timing, re.M).group(1))
    tns = float(re.search(r"^tns max (\S+)", timing, re.M).group(1))
    area = float(re.search(r"^Design area (\S+) um\^2", timing, re.M).group(1))
    overflow = float(re.search(r"Final overflow: (\S+)", place_log).group(1))
    components = re.search(r"^COMPONENTS.*?^END COMPONENTS", placed, re.S | re.M).group(0)
    cells = sum(1 for line in components.splitlines() if line.lstrip().startswith("- ") and "TAPCELL" not in line)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()

    print(f"{args.run},global placement,{setup:.1f},{tns:.1f},{hold:.1f},{overflow:.3f},,{area:.0f},{cells},{commit},{args.record},")


if __name__ == "__main__":
    main()
