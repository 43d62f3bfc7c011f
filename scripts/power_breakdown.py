#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw")
TOLERANCE = 0.001
SYNTHESIZED = re.compile(r"_\d+_$")
INDEXED_UNIT = re.compile(r"(\w+)\[\d+\]$")
CLASSES = (
    "SRAM macros",
    "clock tree, ungated leaf buffers",
    "clock tree, ungated branch and trunk buffers",
    "clock tree, gated buffers",
    "clock gates",
    "port registers",
    "pipeline and other registers",
    "hold buffers",
    "other repair buffers",
    "scan-enable and scan-mode trees",
    "multipliers",
    "other logic",
)
UNGATED = "clock tree, ungated"


class Failure(Exception):
    pass


# sign-off inputs

def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"{path} can't be read: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return {name: float(figures[name]) for name in FIGURES}, notes


def read_table(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rows = {}
    with open(path, newline="") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path} has no column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                raise Failure(f"{path} line {number} can't be parsed: {line.rstrip()!r}")
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise Failure(f"{path} line {number} can't be parsed: {line.rstrip()!r}")
            if not fields[index[0]] or not fields[index[1]]:
                raise Failure(f"{path} line {number} can't be parsed: {line.rstrip()!r}")
            if fields[index[0]] in rows:
                raise Failure(f"{path} line {number} repeats instance {fields[index[0]]}")
            rows[fields[index[0]]] = (fields[index[1]], values)
    if not rows:
        raise Failure(f"{path} has no instance")
    return rows


# liberty

def liberty_paths(folder):
    path = os.path.join(folder, "power", "power.tcl")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        match = re.search(r"set ::so::libs \[list (.*)\]", stream.read())
    if not match:
        raise Failure(f"{path} names no Liberty file")
    paths = re.findall(r'"([^"]+)"', match.group(1))
    for library in paths:
        if not os.path.isfile(library):
            raise Failure(f"{library} is missing")
    return paths


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack, statement = [], ""
        for token in re.finditer(r'"[^"]*"|[{};]|[^{};"]+', text):
            piece = token.group(0)
            if piece == "{":
                match = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?", statement)
                kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                stack.append((kind, name))
                if kind == "cell":
                    cells[name] = {"pins": {}, "sequential": False, "gate": False}
                elif kind in ("pin", "bus") and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["pins"][name] = {"direction": "", "clock": False, "function": ""}
                elif kind in ("ff", "latch") and len(stack) == 3:
                    cells[stack[1][1]]["sequential"] = True
                statement = ""
            elif piece == "}":
                if not stack:
                    raise Failure(f"{path} has an unbalanced brace")
                stack.pop()
                statement = ""
            elif piece == ";":
                match = re.match(r'\s*(\w+)\s*:\s*"?([^"]*)"?\s*$', statement)
                if match and len(stack) >= 2 and stack[1][0] == "cell":
                    cell = cells[stack[1][1]]
                    attribute, value = match.group(1), match.group(2).strip()
                    if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                        cell["gate"] = True
                    elif len(stack) == 3 and stack[2][0] in ("pin", "bus"):
                        pin = cell["pins"][stack[2][1]]
                        if attribute in ("direction", "function"):
                            pin[attribute] = value
                        elif attribute == "clock":
                            pin["clock"] = value == "true"
                statement = ""
            else:
                statement += piece
    return cells


def kind_of(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if cell["gate"]:
        return "gate"
    if cell["sequential"]:
        return "register"
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell["pins"][outputs[0]]["function"].replace(" ", "")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
    return "logic"


# netlist

def read_netlist(folder):
    path = os.path.join(folder, "layout", "final.v")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]", text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path} ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path} can't be parsed near {' '.join(tokens[max(0, position - 8):position + 4])}")
        position += 1
        return token

    def name(token):
        return token[1:] if token.startswith("\\") else token

    widths = {}

    def expression():
        token = take()
        if token == "{":
            bits = expression()
            while tokens[position] == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if "'" in token:
            return [None]
        net = name(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = 1 if high < low else -1
                return [f"{net}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{net}[{high}]"]
        if net in widths:
            high, low = widths[net]
            step = 1 if high < low else -1
            return [f"{net}[{i}]" for i in range(high, low + step, step)]
        return [net]

    ports, instances, modules = {}, {}, 0
    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                raise Failure(f"{path} holds more than one module, and a flat netlist is expected")
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bounds = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                bounds = (high, low)
            while True:
                net = name(take())
                if bounds:
                    widths[net] = bounds
                if token != "wire":
                    for bit in expression_of(net, bounds):
                        ports[bit] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise Failure(f"{path} can't be parsed near {net}")
        elif token == "endmodule":
            pass
        elif token in ("assign", "always", "initial", "reg", "parameter", "#"):
            raise Failure(f"{path} has a statement ({token}) that a flat netlist never holds")
        else:
            cell = token
            instance = name(take())
            take("(")
            pins = []
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = expression() if tokens[position] != ")" else []
                take(")")
                pins.append((pin, bits))
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            if instance in instances:
                raise Failure(f"{path} repeats instance {instance}")
            instances[instance] = (cell, pins)
    if not modules:
        raise Failure(f"{path} holds no module")
    return ports, instances


def expression_of(net, bounds):
    if not bounds:
        return [net]
    high, low = bounds
    step = 1 if high < low else -1
    return [f"{net}[{i}]" for i in range(high, low + step, step)]


# connectivity

class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for bit, direction in ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for instance, (cell, pins) in instances.items():
            if cell not in cells:
                raise Failure(f"cell {cell} of {instance} is in no Liberty file that sign-off read")
            library = cells[cell]["pins"]
            for pin, bits in pins:
                if pin not in library:
                    raise Failure(f"pin {pin} of {instance} ({cell}) is not in its Liberty cell")
                direction = library[pin]["direction"]
                for bit in bits:
                    if bit is None:
                        continue
                    if direction == "output":
                        self.driver[bit] = (instance, pin)
                        self.outputs[instance].append(bit)
                    else:
                        self.loads[bit].append((instance, pin))
                        self.inputs[instance].append((pin, bit))
        self.kind = {instance: kind_of(cells[cell]) for instance, (cell, _) in instances.items()}
        self.macro = {instance for instance, (cell, _) in instances.items() if not cell.startswith("sg13g2_")}

    def is_clock_pin(self, instance, pin):
        return self.cells[self.instances[instance][0]]["pins"][pin]["clock"]

    def single_input(self, instance):
        return [bit for pin, bit in self.inputs[instance]]


def unit_of_name(instance, units):
    head = instance.split(".")[0]
    return head if head in units and "." in instance else None


def sub_unit_of_name(instance):
    for part in instance.split(".")[1:]:
        if part.startswith("u_"):
            return part
    return "lane own"


def analyse(design):
    instances = design.instances
    registers = [i for i in instances if design.kind[i] == "register"]
    units = sorted({i.split(".")[0] for i in registers if "." in i})
    if not units:
        raise Failure("no register has a hierarchical name")
    named = {i: unit_of_name(i, units) for i in instances}

    # clock network, traced back from every clock pin
    clock_cells, gate_above, sink_pins = set(), {}, []
    for instance in instances:
        if design.kind[instance] in ("register", "gate") or instance in design.macro:
            for pin, bit in design.inputs[instance]:
                if design.is_clock_pin(instance, pin):
                    sink_pins.append((instance, bit))
    for instance, bit in sink_pins:
        while True:
            source, _ = design.driver.get(bit, ("port", None))
            if source == "port" or source in clock_cells:
                break
            if design.kind[source] not in ("buffer", "inverter"):
                break
            clock_cells.add(source)
            bit = design.single_input(source)[0]

    def gate_of(cell):
        bit = design.single_input(cell)[0]
        while True:
            source, _ = design.driver.get(bit, ("port", None))
            if source == "port":
                return None
            if design.kind[source] == "gate":
                return source
            if source not in clock_cells:
                return None
            bit = design.single_input(source)[0]

    for cell in clock_cells:
        gate_above[cell] = gate_of(cell)

    # clock pins below each tree cell
    sinks_below = {}

    def collect(cell):
        if cell in sinks_below:
            return sinks_below[cell]
        found = []
        for bit in design.outputs[cell]:
            for load, pin in design.loads[bit]:
                if load == "port":
                    continue
                if load in clock_cells:
                    found += collect(load)
                elif design.is_clock_pin(load, pin):
                    found.append(load)
        sinks_below[cell] = found
        return found

    sys.setrecursionlimit(10000)
    for cell in clock_cells:
        collect(cell)

    # port registers, through buffers only
    def through_buffers_back(bit):
        while True:
            source, _ = design.driver.get(bit, ("port", None))
            if source == "port":
                return ("port", bit)
            if design.kind[source] != "buffer":
                return (source, None)
            bit = design.single_input(source)[0]

    # the last register of each scan chain drives scan_out but is no port register
    port_registers = set()
    port_unit = {}
    for bit, direction in design.ports.items():
        if direction != "output":
            continue
        source, _ = through_buffers_back(bit)
        if source != "port" and (design.kind[source] == "register" or source in design.macro):
            if design.kind[source] == "register" and not bit.startswith("scan_"):
                port_registers.add(source)
            port_unit[bit] = (named[source] or "ports", source)
        else:
            port_unit[bit] = ("ports", "")
    for register in registers:
        for pin, bit in design.inputs[register]:
            if pin == "D" and through_buffers_back(bit)[0] == "port":
                port_registers.add(register)

    # unnamed cells: breadth-first search back from register, macro, gate and port inputs
    label = {}

    def fixed(instance):
        return (named[instance] is not None or instance in clock_cells
                or design.kind[instance] in ("register", "gate") or instance in design.macro)

    def search(seeds):
        frontier = []
        for bit, seed in seeds:
            source, _ = design.driver.get(bit, ("port", None))
            if source != "port" and not fixed(source) and source not in label:
                label[source] = seed
                frontier.append(source)
        while frontier:
            following = []
            for cell in frontier:
                for _, bit in design.inputs[cell]:
                    source, _ = design.driver.get(bit, ("port", None))
                    if source != "port" and not fixed(source) and source not in label:
                        label[source] = label[cell]
                        following.append(source)
            frontier = following

    data, scan, other = [], [], []
    for instance in instances:
        if not fixed(instance) or instance in clock_cells:
            continue
        if named[instance] is None:
            raise Failure(f"{instance} ({instances[instance][0]}) has no unit in its name")
        seed = (named[instance], instance)
        for pin, bit in design.inputs[instance]:
            if design.is_clock_pin(instance, pin):
                continue
            if pin == "D" or design.kind[instance] != "register":
                data.append((bit, seed))
            elif pin == "SCD":
                scan.append((bit, seed))
            else:
                other.append((bit, seed))
    for bit, seed in sorted(port_unit.items()):
        data.append((bit, seed))
    search(data)
    search(scan)
    search(other)

    # what no search reached: antenna diodes, ties and dangling cells
    for instance in instances:
        if fixed(instance) or instance in label:
            continue
        nets = design.outputs[instance] + design.single_input(instance)
        for bit in nets:
            owners = [label.get(load) or (named[load], load) for load, _ in design.loads[bit]
                      if load != "port" and load != instance and (load in label or named[load])]
            source, _ = design.driver.get(bit, ("port", None))
            if source != "port" and source != instance and (source in label or named[source]):
                owners.insert(0, label.get(source) or (named[source], source))
            if owners:
                label[instance] = owners[0]
                break
        else:
            label[instance] = ("unattributed", "")

    return {
        "units": units, "named": named, "label": label, "clock_cells": clock_cells,
        "gate_above": gate_above, "sinks_below": sinks_below, "port_registers": port_registers,
        "registers": registers,
    }


def classify(design, found):
    named, label = found["named"], found["label"]
    unit, sub_unit, klass = {}, {}, {}
    for instance, (cell, _) in design.instances.items():
        if instance in found["clock_cells"]:
            gate = found["gate_above"][instance]
            if gate:
                unit[instance] = named[gate]
                sub_unit[instance] = sub_unit_of_name(gate)
                klass[instance] = "clock tree, gated buffers"
            else:
                unit[instance] = UNGATED
                leaf = instance.startswith("clkbuf_leaf")
                klass[instance] = ("clock tree, ungated leaf buffers" if leaf
                                   else "clock tree, ungated branch and trunk buffers")
            continue
        if named[instance]:
            unit[instance] = named[instance]
            sub_unit[instance] = sub_unit_of_name(instance)
        else:
            unit[instance], seed = label[instance]
            if seed and named.get(seed):
                sub_unit[instance] = sub_unit_of_name(seed)
        if instance in design.macro:
            klass[instance] = "SRAM macros"
        elif design.kind[instance] == "gate":
            klass[instance] = "clock gates"
        elif design.kind[instance] == "register":
            klass[instance] = ("port registers" if instance in found["port_registers"]
                               else "pipeline and other registers")
        elif instance.startswith("hold"):
            klass[instance] = "hold buffers"
        elif instance.startswith(("scan_en_tree", "scan_mode_tree")):
            klass[instance] = "scan-enable and scan-mode trees"
        elif named[instance] or SYNTHESIZED.match(instance) or instance.startswith("ANTENNA"):
            seed = label.get(instance, ("", ""))[1]
            klass[instance] = "multipliers" if ".u_fir.product_" in seed else "other logic"
        else:
            klass[instance] = "other repair buffers"
    return unit, sub_unit, klass


# sums

def add(sums, key, values):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for i, value in enumerate(values):
        entry[i + 1] += value * 1e3


def breakdown(folder):
    figures, notes = read_figures(folder)
    table = read_table(folder)
    cells = read_liberty(liberty_paths(folder))
    ports, instances = read_netlist(folder)
    design = Design(ports, instances, cells)

    total = sum(values[3] for _, values in table.values()) * 1e3
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise Failure(f"the instance table sums to {total:.4f} mW and report.json gives "
                      f"power_mw {figures['power_mw']:.4f} mW, more than {100 * TOLERANCE:g}% apart")
    missing = [i for i in instances if i not in table]
    if missing:
        raise Failure(f"{len(missing)} netlist instances are not in the power table, e.g. {missing[0]}")
    extra = [i for i, (_, values) in table.items() if i not in instances and values[3] > 0]
    if extra:
        raise Failure(f"{len(extra)} instances with power are not in the netlist, e.g. {extra[0]}")
    mismatch = [i for i in instances if table[i][0] != instances[i][0]]
    if mismatch:
        raise Failure(f"{mismatch[0]} is {instances[mismatch[0]][0]} in the netlist and "
                      f"{table[mismatch[0]][0]} in the power table")

    found = analyse(design)
    unit, sub_unit, klass = classify(design, found)
    by_class, by_unit, by_lane_unit, by_tree, by_macro = {}, {}, {}, {}, {}
    for instance in instances:
        values = table[instance][1]
        add(by_class, klass[instance], values)
        add(by_unit, unit[instance], values)
        if instance in design.macro:
            add(by_macro, instances[instance][0], values)
        if INDEXED_UNIT.match(unit[instance]) and instance in sub_unit:
            add(by_lane_unit, sub_unit[instance], values)

    # clock tree by part, with the register loads of each leaf
    leaf_loads = defaultdict(list)
    for cell in found["clock_cells"]:
        gated = "gated" if found["gate_above"][cell] else "ungated"
        part = f"{gated} leaf" if cell.startswith("clkbuf_leaf") else f"{gated} branch and trunk"
        add(by_tree, part, table[cell][1])
        if cell.startswith("clkbuf_leaf"):
            direct = [load for bit in design.outputs[cell] for load, pin in design.loads[bit]
                      if load != "port" and design.kind[load] == "register" and design.is_clock_pin(load, pin)]
            leaf_loads[gated].append(len(direct))

    # ungated tree shared out over the units of the clock pins below each cell
    tree_share = defaultdict(float)
    tree_sinks = defaultdict(int)
    for cell in found["clock_cells"]:
        if found["gate_above"][cell]:
            continue
        sinks = found["sinks_below"][cell]
        for sink in sinks:
            tree_share[found["named"][sink] or "unattributed"] += table[cell][1][3] * 1e3 / len(sinks)
    for instance in instances:
        if design.kind[instance] in ("register", "gate") or instance in design.macro:
            tree_sinks[unit[instance]] += 1

    # hold buffers by the pins at the end of their chain
    by_hold, by_hold_unit = {}, {}
    for instance in instances:
        if klass[instance] != "hold buffers":
            continue
        ends, bits, seen = set(), list(design.outputs[instance]), set()
        while bits:
            bit = bits.pop()
            for load, pin in design.loads[bit]:
                if load == "port":
                    ends.add("output port")
                elif design.kind[load] == "buffer" and load not in seen:
                    seen.add(load)
                    bits += design.outputs[load]
                elif design.kind[load] == "register":
                    ends.add(f"register {pin}")
                elif load in design.macro:
                    ends.add("macro input")
                elif design.kind[load] != "buffer":
                    ends.add("logic")
        add(by_hold, " and ".join(sorted(ends)) or "nothing", table[instance][1])
        add(by_hold_unit, unit[instance], table[instance][1])

    registers = defaultdict(lambda: [0, 0.0])
    for register in found["registers"]:
        registers[klass[register]][0] += 1
        registers[klass[register]][1] += table[register][1][3] * 1e3
        registers[unit[register]][0] += 1
        registers[unit[register]][1] += table[register][1][3] * 1e3

    return {
        "figures": figures, "notes": notes, "total": total, "by_class": by_class, "by_unit": by_unit,
        "by_lane_unit": by_lane_unit, "by_tree": by_tree, "by_hold": by_hold, "by_macro": by_macro, "by_hold_unit": by_hold_unit, "leaf_loads": leaf_loads,
        "tree_share": tree_share, "tree_sinks": tree_sinks,
        "registers": registers, "units": found["units"],
    }


# output

def unit_order(result):
    plain = [u for u in result["units"] if not INDEXED_UNIT.match(u)]
    indexed = [u for u in result["units"] if INDEXED_UNIT.match(u)]
    rest = sorted(u for u in result["by_unit"] if u not in result["units"])
    return plain + indexed + rest


def rows_of(result):
    power = result["figures"]["power_mw"]
    tables = []

    def power_rows(sums, order):
        rows = []
        for key in order:
            if key not in sums:
                continue
            count, internal, switching, leakage, total = sums[key]
            rows.append([key, count, internal, switching, leakage, total, 100 * total / power])
        count = sum(r[1] for r in rows)
        rows.append(["total"] + [count] + [sum(r[i] for r in rows) for i in range(2, 7)])
        return rows

    tables.append(("figures", ["figure", "mW", "share (%)"],
                   [[name, result["figures"][name], 100 * result["figures"][name] / power] for name in FIGURES]))
    header = ["", "count", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share (%)"]
    tables.append(("class", ["class"] + header[1:], power_rows(result["by_class"], CLASSES)))
    tables.append(("unit", ["unit"] + header[1:], power_rows(result["by_unit"], unit_order(result))))
    lane_order = sorted(result["by_lane_unit"])
    lane_rows = power_rows(result["by_lane_unit"], lane_order)
    tables.append(("lane", ["lane part, four lanes"] + header[1:], lane_rows))
    tables.append(("macro", ["macro"] + header[1:], power_rows(result["by_macro"], sorted(result["by_macro"]))))
    tree_order = ["ungated leaf", "ungated branch and trunk", "gated leaf", "gated branch and trunk"]
    tree_rows = power_rows(result["by_tree"], tree_order)
    for row in tree_rows:
        loads = result["leaf_loads"].get(row[0].split()[0]) if row[0].endswith("leaf") else None
        row.append(sum(loads) / len(loads) if loads else "")
    tree_rows[-1][-1] = ""
    tables.append(("tree", ["clock tree part"] + header[1:] + ["registers per leaf"], tree_rows))
    tables.append(("hold", ["hold buffers feeding"] + header[1:],
                   power_rows(result["by_hold"], sorted(result["by_hold"], key=lambda k: -result["by_hold"][k][4]))))
    tables.append(("hold_unit", ["unit"] + header[1:], power_rows(result["by_hold_unit"], unit_order(result))))
    register_rows = []
    for key in ("port registers", "pipeline and other registers") + tuple(unit_order(result)):
        if key in result["registers"]:
            count, total = result["registers"][key]
            register_rows.append([key, count, total, 1e3 * total / count])
    tables.append(("registers", ["registers", "count", "total (mW)", "mean (uW)"], register_rows))
    share_rows = []
    for key in unit_order(result):
        if key in result["tree_sinks"] or key in result["tree_share"]:
            share_rows.append([key, result["tree_sinks"].get(key, 0), result["tree_share"].get(key, 0.0),
                               100 * result["tree_share"].get(key, 0.0) / power])
    tables.append(("tree_share", ["unit", "clock pins", "ungated tree (mW)", "share (%)"], share_rows))
    return tables


TITLES = {
    "figures": "Sign-off figures",
    "class": "By class",
    "unit": "By unit",
    "lane": "Lane parts, summed over the lanes",
    "macro": "SRAM macros",
    "tree": "Clock tree",
    "hold": "Hold buffers by the pins that their chains end on",
    "hold_unit": "Hold buffers by unit",
    "registers": "Registers",
    "tree_share": "Ungated clock tree shared out by the clock pins below each buffer",
}


def text_of(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def print_rst(folder, result, stream):
    title = f"Power of {os.path.basename(os.path.normpath(folder))}"
    print(title, file=stream)
    print("=" * len(title), file=stream)
    print(file=stream)
    print(f"Instance table total {result['total']:.3f} mW, power_mw {result['figures']['power_mw']:.3f} mW.",
          file=stream)
    sums = {name: sum(result["by_class"].get(k, [0, 0, 0, 0, 0])[4] for k in keys)
            for name, keys in (("clock_power_mw", CLASSES[1:5]), ("sequential_power_mw", CLASSES[5:7]),
                               ("macro_power_mw", CLASSES[:1]), ("combinational_power_mw", CLASSES[7:]))}
    for name, value in sums.items():
        print(f"Classes for {name}: {value:.3f} mW, sign-off {result['figures'][name]:.3f} mW.", file=stream)
    for note in result["notes"]:
        print(f"Sign-off's note: {note}.", file=stream)
    for name, header, rows in rows_of(result):
        print(file=stream)
        print(TITLES[name], file=stream)
        print("-" * len(TITLES[name]), file=stream)
        print(file=stream)
        cells = [header] + [[text_of(v) for v in row] for row in rows]
        widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        print(rule, file=stream)
        print("  ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), file=stream)
        print(rule, file=stream)
        for row in cells[1:]:
            row = [c if c else ".." if i == 0 else c for i, c in enumerate(row)]
            print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip(), file=stream)
        print(rule, file=stream)


def print_flat(folder, result, stream, delimiter):
    writer = csv.writer(stream, delimiter=delimiter, lineterminator="\n")
    writer.writerow(["design", "table", "row", "count", "internal_mw", "switching_mw", "leakage_mw",
                     "total_mw", "share_pct"])
    design = os.path.basename(os.path.normpath(folder))
    for name, header, rows in rows_of(result):
        for row in rows:
            if name == "figures":
                writer.writerow([design, name, row[0], "", "", "", "", f"{row[1]:.6f}", f"{row[2]:.4f}"])
            elif name in ("registers", "tree_share"):
                writer.writerow([design, name, row[0], row[1], "", "", "", f"{row[2]:.6f}", ""])
            else:
                writer.writerow([design, name, row[0], row[1]] + [f"{v:.6f}" for v in row[2:6]]
                                + [f"{row[6]:.4f}"])


# self-test on damaged copies of a good folder

def selftest(folder):
    script = os.path.abspath(__file__)
    problems = []

    def run(path):
        done = subprocess.run([sys.executable, script, "--format", "csv", path],
                              stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
        return done.returncode, done.stderr.strip().splitlines()[-1:] or [""]

    code, message = run(folder)
    print(f"good folder: exit {code} {message[0]}")
    if code != 0:
        problems.append("the good folder failed")

    with tempfile.TemporaryDirectory() as scratch:
        def damaged(title, change):
            copy = os.path.join(scratch, title)
            for part in ("power", "layout"):
                os.makedirs(os.path.join(copy, part))
            shutil.copy(os.path.join(folder, "report.json"), copy)
            for part in ("power/instances.tsv", "power/power.tcl", "layout/final.v"):
                shutil.copy(os.path.join(folder, part), os.path.join(copy, part))
            change(copy)
            code, message = run(copy)
            print(f"{title}: exit {code} {message[0]}")
            if code == 0:
                problems.append(f"{title} passed")
            shutil.rmtree(copy)

        def truncate(copy):
            path = os.path.join(copy, "power", "instances.tsv")
            with open(path, "rb+") as stream:
                stream.truncate(os.path.getsize(path) * 2 // 3)

        def drop_column(copy):
            path = os.path.join(copy, "power", "instances.tsv")
            with open(path) as stream:
                lines = stream.readlines()
            lines[0] = lines[0].replace("switching_w", "switching")
            with open(path, "w") as stream:
                stream.writelines(lines)

        def bad_number(copy):
            path = os.path.join(copy, "power", "instances.tsv")
            with open(path) as stream:
                lines = stream.readlines()
            fields = lines[100].split("\t")
            fields[2] = "nan?"
            lines[100] = "\t".join(fields)
            with open(path, "w") as stream:
                stream.writelines(lines)

        def drop_line(copy):
            path = os.path.join(copy, "power", "instances.tsv")
            with open(path) as stream:
                lines = stream.readlines()
            heaviest = max(range(1, len(lines)), key=lambda i: float(lines[i].split("\t")[5]))
            del lines[heaviest]
            with open(path, "w") as stream:
                stream.writelines(lines)

        def scale_total(copy):
            path = os.path.join(copy, "report.json")
            with open(path) as stream:
                report = json.load(stream)
            report["figures"]["power_mw"] *= 1.002
            with open(path, "w") as stream:
                json.dump(report, stream)

        def no_netlist(copy):
            os.remove(os.path.join(copy, "layout", "final.v"))

        def no_report(copy):
            os.remove(os.path.join(copy, "report.json"))

        for title, change in (("truncated table", truncate), ("missing column", drop_column),
                              ("unparsed number", bad_number), ("missing heaviest instance", drop_line),
                              ("power_mw 0.2% high", scale_total), ("missing netlist", no_netlist),
                              ("missing report", no_report)):
            damaged(title, change)

    if problems:
        raise Failure("self-test: " + ", ".join(problems))
    print("self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off folder by class and by unit.")
    parser.add_argument("folder", help="sign-off output folder, e.g. build/signoff/bhs_slice")
    parser.add_argument("--format", choices=("rst", "csv", "tsv"), default="rst")
    parser.add_argument("--selftest", action="store_true",
                        help="run on the folder and on damaged copies of it, which must fail")
    arguments = parser.parse_args()
    try:
        if not os.path.isdir(arguments.folder):
            raise Failure(f"{arguments.folder} is not a folder")
        if arguments.selftest:
            selftest(arguments.folder)
            return
        result = breakdown(arguments.folder)
        if arguments.format == "rst":
            print_rst(arguments.folder, result, sys.stdout)
        else:
            print_flat(arguments.folder, result, sys.stdout, "," if arguments.format == "csv" else "\t")
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
