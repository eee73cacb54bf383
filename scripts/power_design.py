#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path



class Unreadable(Exception):
    pass


# LIBERTY

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clock_pins = set()
        self.is_register = False
        self.is_clock_gate = False
        self.is_memory = False

    @property
    def is_macro(self):
        return self.is_memory

    @property
    def is_sequential(self):
        return self.is_register and not self.is_clock_gate


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            handle = open_text(path)
        except OSError as error:
            raise Unreadable(f"cannot read Liberty {path}: {error}")
        stack = []
        cell = None
        with handle:
            for line in handle:
                opens, closes = line.count("{"), line.count("}")
                opened = GROUP_OPEN.match(line) if opens else None
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                    elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                        cell.is_register = True
                    elif cell is not None and kind == "memory":
                        cell.is_memory = True
                    opens -= 1
                stack.extend([("", "")] * opens)
                attribute = ATTRIBUTE.match(line) if not opened else None
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and len(stack) == 3:
                        if key == "direction":
                            (cell.outputs if value in ("output", "inout") else cell.inputs).add(name)
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(name)
                    elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                        cell.is_clock_gate = True
                for _ in range(closes):
                    if not stack:
                        raise Unreadable(f"{path}: unbalanced braces near: {line.strip()[:60]}")
                    if stack.pop()[0] == "cell":
                        cell = None
        if stack:
            raise Unreadable(f"{path}: file ends inside group {stack[-1][0]} {stack[-1][1]}")
    if not cells:
        raise Unreadable("the Liberty files hold no cell")
    return cells


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[.(){},]")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_tokens(tokens, position):
    nets = []
    token = tokens[position]
    if token == "{":
        position += 1
        while tokens[position] != "}":
            if tokens[position] != ",":
                net, position = single_net(tokens, position)
                nets.append(net)
                continue
            position += 1
        return nets, position + 1
    if token == ")":
        return nets, position
    net, position = single_net(tokens, position)
    return [net], position


def single_net(tokens, position):
    net = plain(tokens[position])
    position += 1
    if tokens[position].startswith("["):
        net += tokens[position]
        position += 1
    return net, position


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise Unreadable(f"{path}: expected one flat module, found {len(modules)}")
    top, _, body = modules[0]
    ports = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            width = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in width.group(4).split(","):
                name = plain(name.strip())
                nets = [name]
                if width.group(1):
                    high, low = int(width.group(2)), int(width.group(3))
                    nets = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                ports[name] = (head, nets)
            continue
        if head in ("wire", "supply0", "supply1", "tri"):
            continue
        if head == "assign":
            raise Unreadable(f"{path}: assign statements are not handled: {statement[:80]}")
        tokens = TOKEN.findall(statement)
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Unreadable(f"{path}: cannot parse statement: {statement[:80]}")
        cell, name = tokens[0], plain(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Unreadable(f"{path}: cannot parse pins of {name}: {statement[:80]}")
            pin = tokens[position + 1]
            nets, position = net_tokens(tokens, position + 3)
            if tokens[position] != ")":
                raise Unreadable(f"{path}: cannot parse pin {pin} of {name}")
            pins[pin] = nets
            position += 1
        instances.append(Instance(name, cell, pins))
    if not instances:
        raise Unreadable(f"{path}: the module {top} holds no instance")
    return top, ports, instances


# DESIGN

CONSTANT = re.compile(r"^\d+'[bdhBDH]")
SPARE = re.compile(r"^spare_\d+_\w+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDEX = re.compile(r"\[\d+\]$")


def register_name(instance_name):
    name = REGISTER_SUFFIX.sub("", instance_name)
    return BIT_INDEX.sub("", name)


def top_unit(instance_name):
    return instance_name.split(".", 1)[0] if "." in instance_name else ""


class Design:
    def __init__(self, netlist, liberty, clocks):
        self.top, self.ports, self.instances = read_netlist(netlist)
        self.cells = read_liberty(liberty)
        self.by_name = {instance.name: instance for instance in self.instances}
        self.missing = sorted({i.cell for i in self.instances if i.cell not in self.cells and i.pins})
        if self.missing:
            raise Unreadable(f"no Liberty cell for {', '.join(self.missing[:8])}")
        self.driver = {}
        self.sinks = defaultdict(list)
        for instance in self.instances:
            cell = self.cells.get(instance.cell)
            if cell is None:
                continue
            for pin, nets in instance.pins.items():
                for position, net in enumerate(nets):
                    if CONSTANT.match(net):
                        continue
                    if pin in cell.outputs:
                        # Concatenations list a bus from its highest bit down.
                        bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                        self.driver[net] = (instance, bit)
                    elif pin in cell.inputs:
                        self.sinks[net].append((instance, pin))
                    else:
                        raise Unreadable(f"pin {pin} of {instance.cell} ({instance.name}) is not in its Liberty")
        self.trace_clocks(clocks)

    def kind(self, instance):
        # Sign-off's order: a macro counts as macro although the timer lists
        # it among the registers, and a clock gate is clock, not sequential.
        cell = self.cells.get(instance.cell)
        if cell is None:
            return "physical"
        if cell.is_macro:
            return "macro"
        if cell.is_sequential:
            return "sequential"
        if instance.name in self.clock_cells:
            return "clock"
        return "combinational"

    def trace_clocks(self, clocks):
        # Follow each clock port forward through the tree. A clock gate passes
        # the clock from its clock pin only, and every other cell that the
        # clock reaches carries it, as the timer sees it.
        self.clock_cells = {}
        self.clock_sinks = {}
        for root in clocks:
            if root not in self.ports:
                raise Unreadable(f"the clock {root} is no port of {self.top}")
            pending = [(root, None, None)]
            while pending:
                net, parent, gate = pending.pop()
                for instance, pin in self.sinks.get(net, []):
                    cell = self.cells[instance.cell]
                    if cell.is_macro or cell.is_sequential:
                        if pin in cell.clock_pins:
                            self.clock_sinks[instance.name] = (root, parent, gate)
                        continue
                    if cell.is_clock_gate and pin not in cell.clock_pins:
                        continue
                    if instance.name in self.clock_cells:
                        continue
                    self.clock_cells[instance.name] = (root, parent, gate)
                    below = instance.name if cell.is_clock_gate else gate
                    for output in cell.outputs:
                        for out_net in instance.pins.get(output, []):
                            pending.append((out_net, instance.name, below))
        # Spare flops have their clocks tied low and belong to no clock.
        unclocked = [i.name for i in self.instances
                     if self.cells.get(i.cell) and (self.cells[i.cell].is_sequential or self.cells[i.cell].is_macro)
                     and i.name not in self.clock_sinks and not SPARE.match(i.name)]
        if unclocked:
            raise Unreadable(f"{len(unclocked)} registers or macros are reached by no clock of "
                             f"{', '.join(clocks)}, first {unclocked[0]}")
        self.top_gates = {}
        for name in self.clock_cells:
            if self.cells[self.by_name[name].cell].is_clock_gate and name.count(".") == 1:
                self.top_gates[top_unit(name)] = name
        self.sink_units = defaultdict(set)
        for name, (_, parent, _) in self.clock_sinks.items():
            unit = top_unit(name)
            while parent is not None:
                if unit in self.sink_units[parent]:
                    break
                self.sink_units[parent].add(unit)
                parent = self.clock_cells[parent][1]

    def gate_chain(self, gate):
        chain = []
        while gate is not None:
            chain.insert(0, gate.rsplit(".", 1)[0] if "." in gate else gate)
            gate = self.clock_cells[gate][2]
        return " / ".join(chain) if chain else "none"

    def unit_of(self, instance_name):
        # Clock cells, and the logic of a clock gate instance at the top, go
        # to the unit that their sinks belong to when there is exactly one.
        if instance_name in self.clock_cells:
            units = self.sink_units.get(instance_name, set())
            return next(iter(units)) if len(units) == 1 else None
        unit = top_unit(instance_name)
        gate = self.top_gates.get(unit)
        return self.unit_of(gate) if gate else unit

    def registers(self):
        banks = defaultdict(list)
        for instance in self.instances:
            cell = self.cells.get(instance.cell)
            if cell is not None and cell.is_sequential and not SPARE.match(instance.name):
                banks[register_name(instance.name)].append(instance)
        return banks


# BANK LIST

def write_banks(design, path, minimum):
    lines = ["register\tunit\tclock\tflops\tgate"]
    for name, flops in sorted(design.registers().items()):
        if len(flops) < minimum:
            continue
        roots = {design.clock_sinks[flop.name][0] for flop in flops}
        gates = {design.clock_sinks[flop.name][2] or "-" for flop in flops}
        if len(roots) != 1:
            raise Unreadable(f"register {name} takes more than one clock: {', '.join(sorted(roots))}")
        lines.append(f"{name}\t{top_unit(name)}\t{roots.pop()}\t{len(flops)}\t{','.join(sorted(gates))}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines) - 1


def write_macros(design, path):
    lines = ["instance\tcell\tclock\tgate"]
    for instance in design.instances:
        if design.kind(instance) == "macro":
            root, _, gate = design.clock_sinks[instance.name]
            lines.append(f"{instance.name}\t{instance.cell}\t{root}\t{gate or '-'}")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines) - 1


def main():
    parser = argparse.ArgumentParser(description="Register banks of a flat netlist, with clock and clock gate.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--min-width", type=int, default=1)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--macros", required=True)
    args = parser.parse_args()
    try:
        design = Design(args.netlist, args.liberty, args.clocks)
        registers = write_banks(design, args.registers, args.min_width)
        macros = write_macros(design, args.macros)
    except Unreadable as error:
        sys.exit(f"power_design: {error}")
    print(f"{registers} registers written to {args.registers}, {macros} macros to {args.macros}")


if __name__ == "__main__":
    main()
