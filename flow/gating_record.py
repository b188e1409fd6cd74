#!/usr/bin/env python3
"""Clock gates of a synthesized netlist and the registers behind them."""

import argparse
import re
import sys
from collections import Counter, defaultdict

GATE_DETAIL = re.compile(r"behind the clock gate (\S+)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def unit_of(name):
    unit = name.split(".", 1)[0] if "." in name else "top"
    return re.sub(r"\[\d+\]$", "", unit)


def register_type(instance):
    """The kind of register that synthesis read in the RTL, from the instance name."""
    found = re.search(r"\$_(\w+?)_", instance)
    return found.group(1) if found else ""


def compress(names):
    """u.q[0] u.q[1] u.q[2] -> u.q[0:2]"""
    buses = defaultdict(list)
    plain = []
    for name in names:
        match = BUS_BIT.match(name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            plain.append(name)
    words = list(plain)
    for bus, bits in buses.items():
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            words.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return sorted(words)


def read_settings(path):
    text = open(path).read()
    settings = {}
    for name in ("clock_gate_cell", "clock_gate_bits", "clock_gate_except", "clock_gating_setup_margin"):
        match = re.search(r"^set\s+%s\s+(\{[^}]*\}|\S+)" % name, text, re.M)
        if not match:
            sys.exit(f"gating record: no {name} in {path}")
        settings[name] = match.group(1).strip("{}").split()
    return settings


def excepted(name, patterns):
    base = BUS_BIT.sub(r"\1", name)
    return any(base == pattern or re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), base) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers", help="register record of the synthesis")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("settings", help="clock gating settings of the grade")
    parser.add_argument("--gates", action="store_true", help="list every gate with its registers")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    least_bits = int(settings["clock_gate_bits"][0])
    gate_cell = settings["clock_gate_cell"][0]

    netlist = open(args.netlist).read()
    gate_instances = {name.lstrip("\\") for name in re.findall(r"^\s*ICG\w+\s+(\S+)\s*\(", netlist, re.M)}
    inserted_gates = {name for name in gate_instances if not name.endswith("u_icg")}
    placed_cells = Counter(re.findall(r"^\s*(ICG\w+)\s+\S+\s*\(", netlist, re.M))

    behind = defaultdict(list)
    rows = Counter()
    kept_muxes = defaultdict(list)
    lines = open(args.registers).read().splitlines()
    if len(lines) < 3 or not lines[1].startswith("# source"):
        sys.exit(f"gating record: {args.registers} is not a register record")
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"gating record: cannot read the line '{line}'")
        source, fate, instance, _, _, detail = fields
        if fate != "kept":
            rows["removed"] += 1
            continue
        gate = GATE_DETAIL.search(detail)
        with_enable = "E" in register_type(instance)
        if gate and gate.group(1) in inserted_gates:
            behind[gate.group(1)].append(source)
            rows["inserted gate"] += 1
        elif gate:
            if gate.group(1) not in gate_instances:
                sys.exit(f"gating record: {source} is behind {gate.group(1)}, which the netlist does not hold")
            rows["RTL gate"] += 1
            if with_enable:
                kept_muxes["behind an RTL gate, so not gated in series"].append(source)
        else:
            rows["free-running"] += 1
            if not with_enable:
                continue
            if excepted(source, settings["clock_gate_except"]):
                kept_muxes["loaded from an input port in the same cycle"].append(source)
            else:
                kept_muxes[f"enable shared by fewer than {least_bits} bits, or not worth a gate"].append(source)

    missing = inserted_gates - set(behind)
    if missing:
        sys.exit(f"gating record: {len(missing)} inserted gates drive no register of the record, such as {sorted(missing)[0]}")

    print(f"clock gate cell {gate_cell}, {least_bits} to {settings['clock_gate_bits'][1]} register bits a gate, "
          f"setup margin {settings['clock_gating_setup_margin'][0]} ps")
    print("gate cells in the netlist: " + ", ".join(f"{count} {cell}" for cell, count in sorted(placed_cells.items())))
    print()
    print("registers by clock")
    for kind in ("inserted gate", "RTL gate", "free-running"):
        print(f"  {kind:<16} {rows[kind]:>6}")
    print(f"  {'removed':<16} {rows['removed']:>6}")
    print()

    sizes = Counter(len(registers) for registers in behind.values())
    print(f"inserted gates {len(behind)}, registers behind them {sum(len(r) for r in behind.values())}")
    print("  registers a gate: " + ", ".join(f"{size} x{count}" for size, count in sorted(sizes.items())))
    by_unit = defaultdict(lambda: [0, 0])
    for gate, registers in behind.items():
        unit = unit_of(registers[0])
        by_unit[unit][0] += 1
        by_unit[unit][1] += len(registers)
    print(f"  {'unit':<12} {'gates':>6} {'registers':>10}")
    for unit, (gates, registers) in sorted(by_unit.items()):
        print(f"  {unit:<12} {gates:>6} {registers:>10}")
    print()

    print("registers with an enable that keep their multiplexer")
    for reason, names in sorted(kept_muxes.items()):
        print(f"  {len(names):>6}  {reason}")
        units = Counter(unit_of(name) for name in names)
        print("          " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
        if "port" in reason or "fewer" in reason:
            patterns = Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names)
            for pattern, count in sorted(patterns.items()):
                print(f"          {pattern} ({count})")
    if args.gates:
        print()
        print("gates and their registers")
        for gate in sorted(behind, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
            print(f"  {gate} ({len(behind[gate])}): {' '.join(compress(behind[gate]))}")


if __name__ == "__main__":
    main()
