#!/usr/bin/env python3
"""Power of a level at TT by group and by unit, from sign-off's per-instance power report and the workload's activity."""

import argparse
import csv
import gzip
import json
import math
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.05
MAX_VARIABLES = 16
BUFFER_CHAIN = 4
ESCAPE = re.compile(r"\\(.)")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIBERTY_FLAVOURS = ("LVT", "RVT", "SLVT")
LIBERTY_ITEM = re.compile(
    r'^\s*(?:(cell|pin|bus|pg_pin|ff|latch|statetable)\s*\(([^)]*)\)'
    r'|(direction|function|clock|clock_gate_enable_pin|clock_gating_integrated_cell|next_state|data_in)\s*:\s*"?([^";]*)"?\s*;)',
    re.M)


def fail(message):
    sys.exit(f"power breakdown: FAIL ({message})")


def unescape(name):
    return ESCAPE.sub(r"\1", name)


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.decompress(Path(path).read_bytes()).decode()
        return Path(path).read_text()
    except (OSError, EOFError, UnicodeDecodeError, gzip.BadGzipFile) as error:
        fail(f"cannot read {path}: {error}")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def unit_of(instance):
    if "." not in instance:
        return "top"
    return re.sub(r"\[\d+\]$", "", instance.split(".")[0])


def is_rtl_gate(instance):
    return instance == "u_icg" or instance.endswith(".u_icg")


# Liberty

def compile_function(text):
    """Turns a Liberty function into Python code over truth tables held as integers."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unknown token in '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(FULL ^ {primary()})"
        if token == "(":
            result = f"({alternatives()})"
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
        elif token == "1":
            result = "FULL"
        elif token == "0":
            result = "0"
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"pins[{token!r}]"
        else:
            raise ValueError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = f"(FULL ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def product():
        result = exclusive()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def alternatives():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {product()})"
        return result

    expression = alternatives()
    if peek() is not None:
        raise ValueError(f"trailing '{peek()}' in '{text}'")
    return compile(expression, text, "eval")


def evaluate(code, pins, full):
    return eval(code, {"pins": pins, "FULL": full})


@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    clock_pins: list = field(default_factory=list)
    enable_pin: str = ""
    state: list = field(default_factory=list)
    next_state: str = ""
    sequential: bool = False
    gate: bool = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(pin.split("[")[0])

    def combinational(self, pin):
        return not self.sequential and not self.gate and pin in self.functions

    def one_input(self):
        outputs = self.outputs()
        return len(self.inputs()) == 1 and len(outputs) == 1 and self.combinational(outputs[0])

    def loads_inverted(self):
        """True when the output pin carries the complement of the value loaded from D, scan enable low."""
        load = compile_function(self.next_state)
        pins = {pin: 0 for pin in self.inputs()}
        loaded = []
        for value in (0, 1):
            pins["D"] = value
            loaded.append(evaluate(load, pins, 1))
        if loaded[0] == loaded[1]:
            raise ValueError("the loaded value does not follow D")
        state = {self.state[0]: loaded[1], self.state[1]: 1 ^ loaded[1]}
        return evaluate(self.functions[self.outputs()[0]], state, 1) != 1


def read_liberty(path, wanted, cells):
    cell = None
    pin = None
    for match in LIBERTY_ITEM.finditer(read_text(path)):
        group, name, attribute, value = match.groups()
        name = name.strip().strip('"') if name else name
        if group:
            pin = name if group in ("pin", "bus") else None
        if group == "cell":
            cell = Cell(name) if name in wanted and name not in cells else None
            if cell:
                cells[name] = cell
        elif cell is None:
            continue
        elif group in ("ff", "latch"):
            cell.sequential = True
            cell.state = [part.strip() for part in name.split(",")]
        elif group == "statetable":
            cell.sequential = True
        elif attribute == "direction" and pin:
            cell.directions[pin] = value.strip()
        elif attribute == "function" and pin:
            try:
                cell.functions[pin] = compile_function(value)
            except ValueError as error:
                fail(f"{path}: {cell.name} pin {pin}: {error}")
        elif attribute == "clock" and pin and value.strip() == "true":
            cell.clock_pins.append(pin)
        elif attribute == "clock_gate_enable_pin" and pin and value.strip() == "true":
            cell.enable_pin = pin
        elif attribute == "clock_gating_integrated_cell":
            cell.gate = True
        elif attribute in ("next_state", "data_in"):
            cell.next_state = value


# Sign-off outputs

def read_def(path):
    masters = {}
    ports = {}
    nets = []
    declared = {}
    section = None
    port = None
    connecting = False
    with open_input(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", stripped)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if stripped == f"END {section}":
                section = None
                continue

            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                masters[unescape(fields[1])] = fields[2]
            elif section == "PINS":
                if stripped.startswith("- "):
                    port = unescape(stripped.split()[1])
                    ports[port] = None
                match = re.search(r"\+ DIRECTION (\S+)", stripped)
                if match:
                    ports[port] = match.group(1)
            elif section == "NETS":
                if stripped.startswith("- "):
                    nets.append([])
                    connecting = True
                    stripped = stripped[2:].lstrip().partition(" ")[2]
                if connecting:
                    connections, plus, _ = stripped.partition("+")
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
                        nets[-1].append((unescape(instance), unescape(pin)))
                    connecting = not plus and not stripped.endswith(";")

    for section, items in (("COMPONENTS", masters), ("PINS", ports), ("NETS", nets)):
        if section not in declared:
            fail(f"{path} has no {section} section")
        if declared[section] != len(items):
            fail(f"{path} declares {declared[section]} {section} and holds {len(items)}")
    return masters, ports, nets


def read_power(path):
    power = {}
    with open_input(path) as file:
        if file.readline().rstrip("\n").split("\t") != POWER_HEADER:
            fail(f"{path}: the header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if not line.endswith("\n") or len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: malformed line '{line.rstrip()}'")

            # A cut number can still parse, so the three parts must add up to the
            # total. Internal power may be a little below zero, as some Liberty
            # tables are.
            if not all(math.isfinite(value) for value in values) or min(values[1:3]) < 0 \
                    or abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
                fail(f"{path}:{number}: the powers do not add up in '{line.rstrip()}'")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} appears twice")
            power[fields[0]] = (fields[1], values[3] * 1e3)
    return power


def read_activity(path):
    activity = {}
    trailer = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY_LINE.match(line)
        if match and not trailer:
            toggles, high = float(match.group(2)), float(match.group(3))
            if toggles < 0 or not 0 <= high <= 1:
                fail(f"{path}:{number}: activity out of range in '{line}'")
            activity[unescape(match.group(1))] = high
        else:
            trailer.append((number, line))

    # Sign-off ends the file with the loop that applies the array. Anything else after the data is malformed.
    for position, (number, line) in enumerate(trailer):
        if (position == 0 and not line.startswith("foreach ")) or "::so::activity(" in line.replace("($name)", ""):
            fail(f"{path}:{number}: malformed line '{line}'")
    text = "".join(line for _, line in trailer)
    if text.count("{") != text.count("}"):
        fail(f"{path}: the loop at the end is cut short")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Netlist

class Design:
    def __init__(self, masters, ports, nets, cells, activity):
        self.masters = masters
        self.nets = nets
        self.cells = cells
        self.activity = activity
        self.pin_net = {}
        self.driver = {}
        self.traces = {}
        self.tables = {}

        for index, connections in enumerate(nets):
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in ports:
                        fail(f"a net connects to port {pin}, which the DEF does not declare")
                    if ports[pin] != "INPUT":
                        continue
                    source = ("PIN", pin)
                else:
                    master = masters.get(instance)
                    if master is None:
                        fail(f"a net connects to {instance}, which is not a component")
                    if master not in cells:
                        continue
                    direction = cells[master].direction(pin)
                    if direction is None:
                        fail(f"{master} has no pin {pin} ({instance})")
                    self.pin_net[instance, pin] = index
                    if direction != "output":
                        continue
                    source = (instance, pin)
                if index in self.driver:
                    fail(f"the net of {source[0]} {source[1]} has a second driver {' '.join(self.driver[index])}")
                self.driver[index] = source

    def cell_of(self, instance):
        return self.cells[self.masters[instance]]

    def driving_cell(self, net):
        source = self.driver.get(net)
        if source is None or source[0] == "PIN":
            return None, None
        return source, self.cell_of(source[0])

    def high(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        keys = [source[1] if source[0] == "PIN" else f"{source[0]}.{source[1]}"]
        keys += [pin if instance == "PIN" else f"{instance}.{pin}" for instance, pin in self.nets[net]]
        for key in keys:
            if key in self.activity:
                return self.activity[key]
        return None

    def trace(self, net):
        """The port that a clock net comes from and the cells on the way, through buffers, inverters and gates."""
        seen = []
        chain = []
        while net not in self.traces:
            seen.append(net)
            source = self.driver.get(net)
            if source is None:
                result = (None, ())
                break
            if source[0] == "PIN":
                result = (source[1], ())
                break
            cell = self.cell_of(source[0])
            if cell.gate and cell.clock_pins:
                next_pin = cell.clock_pins[0]
            elif cell.one_input():
                next_pin = cell.inputs()[0]
            else:
                next_pin = None
            if (source[0], next_pin) not in self.pin_net or len(seen) > 100:
                result = (None, (source[0],))
                break
            chain.append(source[0])
            net = self.pin_net[source[0], next_pin]
        else:
            result = self.traces[net]
        for position, walked in enumerate(seen):
            self.traces[walked] = (result[0], tuple(chain[position:]) + result[1])
        return self.traces[seen[0]] if seen else result

    def fed_back(self, net, output):
        if net == output:
            return True
        source, cell = self.driving_cell(net)
        return bool(cell) and cell.one_input() and self.pin_net.get((source[0], cell.inputs()[0])) == output

    def variables(self, count):
        if count not in self.tables:
            size = 1 << count
            rows = []
            for index in range(count):
                width = 1 << index
                row = ((1 << width) - 1) << width
                span = 2 * width
                while span < size:
                    row |= row << span
                    span *= 2
                rows.append(row)
            self.tables[count] = ((1 << size) - 1, rows)
        return self.tables[count]

    def cone(self, data, output, depth):
        """Truth tables of the nets in the cone of D over its leaves, with the register output as variable 0.

        The cone takes in up to depth cells with more than one input, and any short chain of buffers and
        inverters, so that an enable and its complement become one variable."""
        order = []
        structure = {}

        def visit(net, cells_left, chain_left):
            if net in structure:
                return
            if net == output:
                structure[net] = None
                return
            source, cell = self.driving_cell(net)
            inputs = {pin: self.pin_net.get((source[0], pin)) for pin in cell.inputs()} if cell else {}
            if not cell or not cell.combinational(source[1]) or None in inputs.values():
                expand = False
            elif cell.one_input():
                expand = chain_left > 0
            else:
                expand = cells_left > 0
            if not expand:
                structure[net] = None
                order.append(net)
                return
            structure[net] = (cell.functions[source[1]], inputs)
            for child in inputs.values():
                if cell.one_input():
                    visit(child, cells_left, chain_left - 1)
                else:
                    visit(child, cells_left - 1, BUFFER_CHAIN)
            order.append(net)

        visit(data, depth, BUFFER_CHAIN)
        leaves = [net for net in order if structure[net] is None]
        if len(leaves) + 1 > MAX_VARIABLES:
            return None
        full, rows = self.variables(len(leaves) + 1)
        values = {output: rows[0]}
        for position, net in enumerate(leaves, 1):
            values[net] = rows[position]
        for net in order:
            if structure[net] is not None:
                code, inputs = structure[net]
                values[net] = evaluate(code, {pin: values[child] for pin, child in inputs.items()}, full)
        return full, rows[0], values


def depends(function, row, full):
    shift = (row & -row).bit_length() - 1
    return ((function & row) >> shift) != (function & (full ^ row))


def load_rate(design, instance, inverted):
    """Whether D takes the register output back, and the lowest load rate that any enable in its cone gives.

    An enable is a net whose value, at one level, keeps D at the stored value whatever the leaves are, so the
    register can only load while the net is at the other level."""
    data = design.pin_net.get((instance, "D"))
    output = design.pin_net.get((instance, design.cell_of(instance).outputs()[0]))
    if data is None or output is None:
        return False, None, None
    feedback = False
    for depth in (1, 2):
        result = design.cone(data, output, depth)
        if result is None:
            continue
        full, output_row, values = result
        if not depends(values[data], output_row, full):
            continue
        feedback = True
        mismatch = values[data] ^ (full ^ output_row if inverted else output_row)
        if not mismatch:
            return True, depth, 0.0
        best = None
        for net, function in values.items():
            if net in (data, output) or depends(function, output_row, full):
                continue
            high = design.high(net)
            for level, mask in ((1, function), (0, full ^ function)):
                if high is not None and mask and not mismatch & mask:
                    rate = 1 - high if level else high
                    best = rate if best is None else min(best, rate)
        if best is not None:
            return True, depth, best
    return feedback, None, None


def percent(rates):
    if not rates:
        return "no rates"
    return f"median {100 * statistics.median(rates):.2f}%, mean {100 * statistics.mean(rates):.2f}%"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="output folder of a sign-off run with the power check")
    parser.add_argument("--limits", default=str(ROOT / "signoff/hme.limits.toml"))
    parser.add_argument("--def", dest="def_file", help="the layout that sign-off read (default: its own copy)")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--csv", metavar="FILE")
    args = parser.parse_args()
    folder = Path(args.signoff_dir)

    # Sign-off figures and the macro share
    try:
        report = json.loads(read_text(folder / "report.json"))
        figures = report["figures"]
        signoff_mw = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"no power_mw in {folder / 'report.json'}: {error!r}")
    try:
        macro_mw = {master: float(value) for master, value in
                    tomllib.loads(read_text(args.limits))["power"]["macro_mw"].items()}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError, AttributeError) as error:
        fail(f"no [power.macro_mw] in {args.limits}: {error!r}")

    power = read_power(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    masters, ports, nets = read_def(args.def_file or folder / "layout/final.def")

    # Layout against the power report
    missing = sorted(set(masters) - set(power))
    extra = sorted(set(power) - set(masters))
    if missing or extra:
        fail(f"{len(missing)} instances of the DEF are not in the power report {missing[:1]}, "
             f"and {len(extra)} of the power report are not in the DEF {extra[:1]}")
    for instance, master in masters.items():
        if power[instance][0] != master:
            fail(f"{instance} is {master} in the DEF and {power[instance][0]} in the power report")

    # Liberty of the placed masters
    wanted = {master for master in masters.values() if not PHYSICAL.match(master)}
    cells = {}
    library = Path(args.liberty_dir)
    for family in LIBERTY_FAMILIES:
        for flavour in LIBERTY_FLAVOURS:
            found = sorted(library.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"expected one {family} {flavour} TT Liberty file in {library}, found {len(found)}")
            read_liberty(found[0], wanted, cells)
    for master in sorted(wanted & set(macro_mw)):
        read_liberty(library / f"{master}.lib", wanted, cells)
    unknown = sorted(wanted - set(cells))
    if unknown:
        fail(f"no Liberty cell for {', '.join(unknown[:5])}")
    for instance, master in masters.items():
        if PHYSICAL.match(master) and power[instance][1] != 0:
            fail(f"{instance} ({master}) has no Liberty cell but draws {power[instance][1]:.6f} mW")

    design = Design(masters, ports, nets, cells, activity)

    # Clock traces from register and register-file clock pins
    registers = {}
    macros = []
    tree = defaultdict(set)
    for instance, master in masters.items():
        cell = cells.get(master)
        if master in macro_mw:
            macros.append(instance)
            starts = cell.clock_pins
        elif cell and cell.sequential and not cell.gate and cell.clock_pins:
            starts = cell.clock_pins[:1]
        else:
            continue
        for pin in starts:
            if (instance, pin) not in design.pin_net:
                fail(f"clock pin {pin} of {instance} is not connected")
            port, path = design.trace(design.pin_net[instance, pin])
            if port is None:
                stop = f" but stops at {path[-1]} ({masters[path[-1]]})" if path else ""
                fail(f"the clock of {instance} pin {pin} does not reach a port{stop}")
            for name in path:
                tree[name].add("macro" if master in macro_mw else "register")
            if master not in macro_mw:
                registers[instance] = (port, path)

    # Register classes
    classes = {}
    gate_rates = []
    for instance, (port, path) in registers.items():
        gates = [name for name in path if design.cell_of(name).gate]
        if any(is_rtl_gate(name) for name in gates):
            classes[instance] = "rtl"
        elif gates:
            classes[instance] = "inserted"
            enable = design.pin_net.get((gates[0], design.cell_of(gates[0]).enable_pin))
            rate = design.high(enable) if enable is not None else None
            if rate is not None:
                gate_rates.append(rate)
        else:
            classes[instance] = "free"
    doubly_gated = sum(1 for instance, (_, path) in registers.items() if classes[instance] == "rtl" and any(
        design.cell_of(name).gate and not is_rtl_gate(name) for name in path))

    # Free-running registers: feedback and enables
    inverted = {}
    direct = set()
    analysis = {}
    for instance, register_class in classes.items():
        if register_class != "free":
            continue
        cell = design.cell_of(instance)
        if cell.name not in inverted:
            try:
                if "D" not in cell.directions or len(cell.outputs()) != 1 or len(cell.state) != 2:
                    raise ValueError("no single data pin and output")
                inverted[cell.name] = cell.loads_inverted()
            except (ValueError, KeyError) as error:
                fail(f"cannot read register {cell.name}: {error}")
        data = design.pin_net.get((instance, "D"))
        output = design.pin_net.get((instance, cell.outputs()[0]))
        source, data_cell = design.driving_cell(data) if data is not None else (None, None)
        if data_cell and any(design.fed_back(design.pin_net.get((source[0], pin)), output)
                             for pin in data_cell.inputs()):
            direct.add(instance)
        analysis[instance] = load_rate(design, instance, inverted[cell.name])

    # Groups
    def group_of(instance):
        master = masters[instance]
        if PHYSICAL.match(master):
            return "physical"
        if master in macro_mw:
            return "macro"
        if instance in registers:
            return "register"
        if instance in tree:
            return "tree"
        return "other"

    groups = {instance: group_of(instance) for instance in masters}
    share = {instance: macro_mw[masters[instance]] for instance in macros}
    mw = {instance: power[instance][1] + share.get(instance, 0.0) for instance in masters}
    total_mw = sum(mw.values())
    if abs(total_mw - signoff_mw) > TOLERANCE_MW:
        fail(f"the instances add up to {total_mw:.3f} mW and sign-off's power_mw is {signoff_mw:.3f} mW")

    def tree_kind(instance):
        if not design.cell_of(instance).gate:
            return "buffers and inverters"
        return "RTL gates" if is_rtl_gate(instance) else "inserted gates"

    def summed(instances):
        instances = list(instances)
        return len(instances), sum(mw[instance] for instance in instances)

    members = defaultdict(list)
    for instance, group in groups.items():
        members[group].append(instance)
    free = [instance for instance in registers if classes[instance] == "free"]
    held = [instance for instance in free if instance in direct]
    further = [instance for instance in free if instance not in direct and analysis[instance][0]]
    loading = [instance for instance in free if instance not in direct and not analysis[instance][0]]
    rtl_gates = {name for _, path in registers.values() for name in path if is_rtl_gate(name)}
    inserted_gates = {name for _, path in registers.values() for name in path
                      if design.cell_of(name).gate and not is_rtl_gate(name)}
    rows = []

    # Groups table
    def line(label, instances, indent=0, value=None):
        count, total = summed(instances)
        shown = f"{count:,}"
        if value is not None:
            shown, total = "", value
        rows.append(("group", label, "", "" if value is not None else count, f"{total:.6f}"))
        print(f"{'  ' * indent + label:<50}{shown:>8}{total:>10.3f}{100 * total / total_mw:>8.1f}%")

    print(f"Power of {report.get('name', '?')} at TT with the workload, from {folder}")
    print(f"{len(masters):,} instances in the DEF and in the power report, "
          f"{len(members['physical']):,} of them filler and tap cells without power")
    print()
    print(f"{'Group':<50}{'cells':>8}{'mW':>10}{'share':>9}")
    line("Registers", registers)
    line(f"behind an RTL gate ({len(rtl_gates)} gates)", [i for i in registers if classes[i] == "rtl"], 1)
    line(f"behind an inserted gate ({len(inserted_gates)} gates)",
         [i for i in registers if classes[i] == "inserted"], 1)
    line("free-running", free, 1)
    line("held (output back into the cell driving D)", held, 2)
    line("output back further up the D path", further, 2)
    line("loading every cycle", loading, 2)
    line("Clock tree", members["tree"])
    for kind in ("buffers and inverters", "RTL gates", "inserted gates"):
        line(kind, [i for i in members["tree"] if tree_kind(i) == kind], 1)
    line("Register files", macros)
    line("Liberty", macros, 1, sum(power[i][1] for i in macros))
    line("specification's share", macros, 1, sum(share.values()))
    line("Other logic", members["other"])
    line("Total", [i for i in masters if groups[i] != "physical"])
    print(f"{'Sign-off power_mw':<50}{'':>8}{signoff_mw:>10.3f}  difference {total_mw - signoff_mw:+.4f} mW")
    rows.append(("group", "sign-off power_mw", "", "", f"{signoff_mw:.6f}"))

    # Clocks and enables
    print()
    ports_used = Counter(port for port, _ in registers.values())
    print("Registers by clock port: " + ", ".join(f"{port} {count:,}" for port, count in sorted(ports_used.items())))
    macro_only = [i for i in members["tree"] if design.cell_of(i).gate and "register" not in tree[i]]
    print(f"Clock gates on the registers' traces: {len(rtl_gates)} of the RTL and {len(inserted_gates)} inserted. "
          f"A further {len(macro_only)} gates ({summed(macro_only)[1]:.3f} mW) clock only register files.")
    if doubly_gated:
        print(f"{doubly_gated:,} registers behind an RTL gate are behind an inserted gate as well.")
    print()

    def enables(label, instances):
        known = [analysis[i] for i in instances if analysis[i][2] is not None]
        in_cell = sum(1 for _, depth, _ in known if depth == 1)
        rates = [rate for _, _, rate in known]
        print(f"{label}: {len(instances):,}, enable known for {len(known):,} ({in_cell:,} within one cell, "
              f"{len(known) - in_cell:,} in a two-cell cone), none for {len(instances) - len(known):,}")
        print(f"  load rate, the time the enable is at its loading value: {percent(rates)}")
        print(f"  of which found within one cell: {percent([r for _, d, r in known if d == 1])}")
        if rates:
            rows.append(("load rate", label, "median", len(rates), f"{statistics.median(rates):.6f}"))
            rows.append(("load rate", label, "mean", len(rates), f"{statistics.mean(rates):.6f}"))

    enables("Held registers", held)
    enables("Registers with their output further up the D path", further)
    print(f"Registers behind inserted gates: {sum(1 for c in classes.values() if c == 'inserted'):,}, "
          f"gate enable known for {len(gate_rates):,}")
    print(f"  load rate, the time the gate enable is high: {percent(gate_rates)}")
    if gate_rates:
        rows.append(("load rate", "inserted gates", "median", len(gate_rates),
                     f"{statistics.median(gate_rates):.6f}"))
        rows.append(("load rate", "inserted gates", "mean", len(gate_rates), f"{statistics.mean(gate_rates):.6f}"))

    # Clock tree by master
    print()
    print(f"{'Clock tree cell':<26}{'kind':<24}{'cells':>7}{'mW':>9}{'for registers':>15}{'files only':>12}")
    by_master = defaultdict(list)
    for instance in members["tree"]:
        by_master[masters[instance], tree_kind(instance)].append(instance)
    for (master, kind), instances in sorted(by_master.items(), key=lambda item: -summed(item[1])[1]):
        count, total = summed(instances)
        for_registers = sum(1 for i in instances if "register" in tree[i])
        print(f"{master:<26}{kind:<24}{count:>7,}{total:>9.3f}{for_registers:>15,}{count - for_registers:>12,}")
        rows.append(("clock tree", master, kind, count, f"{total:.6f}"))

    # Units
    units = defaultdict(lambda: defaultdict(list))
    for instance, group in groups.items():
        if group != "physical":
            units[unit_of(instance)][group].append(instance)
    for instance in registers:
        units[unit_of(instance)][classes[instance]].append(instance)
    for name, instances in (("held", held), ("further", further), ("loading", loading)):
        for instance in instances:
            units[unit_of(instance)][name].append(instance)
    unit_totals = {unit: sum(summed(parts[group])[1] for group in ("register", "tree", "macro", "other"))
                   for unit, parts in units.items()}
    order = sorted(units, key=lambda name: -unit_totals[name])

    def unit_table(columns, totals):
        print()
        print(f"{'Unit':<12}" + "".join(f"{title:>9}{'mW':>9}" for title, _ in columns)
              + (f"{'total mW':>10}" if totals else ""))
        for unit in order:
            text = f"{unit:<12}"
            for _, group in columns:
                count, total = summed(units[unit][group])
                text += f"{count:>9,}{total:>9.3f}"
                rows.append(("unit", unit, group, count, f"{total:.6f}"))
            print(text + (f"{unit_totals[unit]:>10.3f}" if totals else ""))

    unit_table((("registers", "register"), ("clock", "tree"), ("files", "macro"), ("other", "other")), True)
    unit_table((("RTL gate", "rtl"), ("inserted", "inserted"), ("free", "free"), ("held", "held"),
                ("deeper", "further"), ("loading", "loading")), False)

    print()
    print("Sign-off's figures (mW): " + ", ".join(f"{name.removesuffix('_power_mw').removesuffix('_mw')} "
                                                  f"{float(value):.3f}" for name, value in figures.items()
                                                  if name.endswith("_mw")))

    if args.csv:
        try:
            with open(args.csv, "w", newline="") as file:
                writer = csv.writer(file)
                writer.writerow(["table", "name", "kind", "cells", "value"])
                writer.writerows(rows)
        except OSError as error:
            fail(f"cannot write {args.csv}: {error}")


if __name__ == "__main__":
    main()
