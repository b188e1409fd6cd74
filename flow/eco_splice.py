#!/usr/bin/env python3
"""Put the routed ECO nets into the patched DEF, leaving its other text as it was."""

import argparse
import sys


def entries(lines, section):
    """Line span (first, end) of each entry of a DEF section, by net name."""
    start = next((number for number, line in enumerate(lines) if line.startswith(section + " ")), None)
    if start is None:
        sys.exit(f"no {section} section")
    spans = {}
    name = None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("END " + section):
            return spans
        if name is None and line.lstrip().startswith("- "):
            name = line.split()[1]
            first = number
        if name is not None and line.rstrip().endswith(";"):
            spans[name] = (first, number + 1)
            name = None
    sys.exit(f"{section} has no END")


def connections(lines, span):
    words = " ".join(lines[span[0]:span[1]]).split()
    end = next(number for number, word in enumerate(words) if word in ("+", ";"))
    return words[:end]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("patched", help="DEF with the ECO nets connected and unrouted")
parser.add_argument("routed", help="DEF written by the ECO routing session")
parser.add_argument("nets", help="ECO net names, one a line")
parser.add_argument("output", help="final DEF")
args = parser.parse_args()

with open(args.patched, newline="") as file:
    patched = file.readlines()
with open(args.routed, newline="") as file:
    routed = file.readlines()
with open(args.nets) as file:
    names = list(dict.fromkeys(line.strip() for line in file if line.strip()))

patched_nets = entries(patched, "NETS")
patched_special = entries(patched, "SPECIALNETS")
routed_nets = entries(routed, "NETS")
routed_special = entries(routed, "SPECIALNETS")

# Every ECO net routed, on the same pins
errors = []
for name in names:
    if name not in patched_nets:
        errors.append(f"{name} is not a net of {args.patched}")
    elif name not in routed_nets:
        errors.append(f"{name} is not a net of {args.routed}")
    elif connections(patched, patched_nets[name]) != connections(routed, routed_nets[name]):
        errors.append(f"{name} has other pins in {args.routed}")
    elif not any("+ ROUTED" in line for line in routed[slice(*routed_nets[name])]):
        errors.append(f"{name} has no wires in {args.routed}")

# The routing session turns every held net into a special net. Any other
# special net would be wiring that this splice leaves out.
held = set(patched_nets) - set(names)
for name in routed_special:
    if name not in patched_special and name not in held:
        errors.append(f"special net {name} was added by the routing session")

if errors:
    sys.exit("\n".join(errors))

# Splice
final = []
position = 0
for name in sorted(names, key=lambda name: patched_nets[name][0]):
    first, end = patched_nets[name]
    final += patched[position:first]
    final += routed[slice(*routed_nets[name])]
    position = end
final += patched[position:]

with open(args.output, "w", newline="") as file:
    file.writelines(final)
print(f"replaced {len(names)} of {len(patched_nets)} nets in {args.output}")
