#!/usr/bin/env python3
import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from power_design import CONSTANT, Design, Unreadable, top_unit

CLASSES = ["sequential", "combinational", "clock", "macro"]
FIGURES = {name: f"{name}_power_mw" for name in CLASSES}
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')
BANK_MIN_WIDTH = 8
QUIET_SHARE = 0.01
ISOLATION_ROWS = 30
SUBINSTANCE_ROWS = 25


# INPUTS

def signoff_folder(folder):
    folder = Path(folder)
    if (folder / "report.json").is_file():
        return folder
    levels = sorted(path.parent for path in folder.glob("*/report.json"))
    if len(levels) == 1:
        print(f"sign-off output taken from {levels[0]}")
        return levels[0]
    raise Unreadable(f"no report.json in {folder} or in exactly one folder below it")


def read_instances(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != INSTANCE_HEADER:
        raise Unreadable(f"{path} does not start with the header {' '.join(INSTANCE_HEADER)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = (fields[1], *map(float, fields[2:6]))
            if len(fields) != 6:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: cannot parse: {line[:80]}")
    return power


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"cannot read the figures of {path}: {error}")
    wanted = ["power_mw", "workload_ns"] + list(FIGURES.values())
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: cannot parse: {line.strip()[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path} sets no activity")
    return activity


def read_macro_mw(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
        added = limits["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Unreadable(f"cannot read [power] macro_mw from {path}: {error}")
    return {cell: float(value) for cell, value in added.items()}


def read_monitor(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        raise Unreadable(f"{path}: the workload run did not end in BENCH PASS")
    window = None
    loads, enables = {}, {}
    for line in lines:
        fields = line.split()
        if not fields or not fields[0].startswith("POWER_"):
            continue
        try:
            if fields[0] == "POWER_WINDOW":
                if fields[1] == "none":
                    raise Unreadable(f"{path}: the monitor saw no accepted RE beat")
                window = (float(fields[1]), float(fields[2]))
            elif fields[0] == "POWER_LOADS":
                loads[fields[1]] = (fields[2], *map(int, fields[3:7]))
            elif fields[0] == "POWER_ENABLES":
                enables[fields[1]] = (fields[2], *map(int, fields[3:6]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: cannot parse: {line[:80]}")
    if window is None or not loads:
        raise Unreadable(f"{path} holds no monitor report")
    return window, loads, enables


# TABLES

def table(title, header, rows, note=None):
    text = [title, "=" * len(title), ""]
    if note:
        text += [note, ""]
    text += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(text) + "\n"


def percent(fraction):
    return f"{100 * fraction:+.3f}" if abs(fraction) >= 5e-6 else "0.000"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


def share(count, total):
    return f"{100.0 * count / total:.2f}" if total else "n/a"


class Analysis:
    def __init__(self, args):
        signoff = signoff_folder(args.signoff)
        self.design = Design(args.netlist, args.liberty, args.clocks)
        self.power = read_instances(signoff / "power" / "instances.tsv")
        self.figures = read_figures(signoff / "report.json")
        self.activity = read_activity(signoff / "activity" / "activity.tcl")
        self.macro_mw = read_macro_mw(args.limits)
        self.window, self.loads, self.enables = read_monitor(args.monitor)
        self.out = Path(args.out)
        self.tolerance = args.tolerance
        clock_rate = self.activity.get(args.clocks[0])
        if not clock_rate:
            raise Unreadable(f"the activity has no entry for the clock port {args.clocks[0]}")
        self.frequency = clock_rate[0] / 2.0
        self.check_instances()

    def check_instances(self):
        names = {instance.name for instance in self.design.instances}
        absent = [name for name in names if name not in self.power]
        if absent:
            raise Unreadable(f"{len(absent)} netlist instances have no power row, first {absent[0]}")
        extra = [name for name, row in self.power.items() if name not in names and row[4] != 0.0]
        if extra:
            raise Unreadable(f"{len(extra)} instances with power are not in the netlist, first {extra[0]}")

    def gate_output(self, gate):
        outputs = self.design.cells[self.design.by_name[gate].cell].outputs
        if len(outputs) != 1:
            raise Unreadable(f"the clock gate {gate} has {len(outputs)} outputs")
        return next(iter(outputs))

    def rate(self, key):
        if key not in self.activity:
            raise Unreadable(f"the activity has no entry for {key}")
        return self.activity[key][0] / self.frequency

    def duty(self, key):
        if key not in self.activity:
            raise Unreadable(f"the activity has no entry for {key}")
        return self.activity[key][1]

    def net_rate(self, net):
        driver = self.design.driver.get(net)
        if driver is not None:
            return self.rate(f"{driver[0].name}.{driver[1]}")
        return self.rate(net)

    # CLASSES
    def classes(self):
        totals = Counter()
        self.kind = {}
        for instance in self.design.instances:
            kind = self.design.kind(instance)
            self.kind[instance.name] = kind
            if kind == "physical":
                continue
            totals[kind] += self.power[instance.name][4]
            if kind == "macro":
                if instance.cell not in self.macro_mw:
                    raise Unreadable(f"the limits add no macro_mw for {instance.cell}")
                totals[kind] += self.macro_mw[instance.cell] * 1e-3
        rows, failed = [], []
        for name in CLASSES:
            reported = self.figures[FIGURES[name]] * 1e-3
            difference = (totals[name] - reported) / reported if reported else float("inf")
            rows.append([name, mw(reported), mw(totals[name]), percent(difference)])
            if abs(difference) > self.tolerance:
                failed.append(name)
        reported = self.figures["power_mw"] * 1e-3
        summed = sum(totals.values())
        rows.append(["total", mw(reported), mw(summed), percent((summed - reported) / reported)])
        for row in rows:
            print(f"CLASS {row[0]:<14} sign-off {row[1]:>8} mW  instances {row[2]:>8} mW  {row[3]:>8} %")
        return rows, failed

    # UNITS
    def unit_row(self, instance):
        unit = self.design.unit_of(instance.name)
        if unit is None:
            return "clock tree, shared"
        if unit:
            return unit
        label = re.sub(r"[\d_]+$", "", re.sub(r"\d.*$", "", instance.name)).strip("_")
        return f"top level, {label or 'synthesis'} cells"

    def units(self):
        power = defaultdict(Counter)
        counts = Counter()
        for instance in self.design.instances:
            kind = self.kind[instance.name]
            if kind == "physical":
                continue
            row = self.unit_row(instance)
            power[row][kind] += self.power[instance.name][4]
            if kind == "macro":
                power[row][kind] += self.macro_mw[instance.cell] * 1e-3
            counts[row] += 1
        order = sorted(power, key=lambda row: -sum(power[row].values()))
        rows = []
        for row in order:
            rows.append([row, str(counts[row])] + [mw(power[row][kind]) for kind in CLASSES]
                        + [mw(sum(power[row].values()))])
        totals = Counter()
        for row in power.values():
            totals.update(row)
        rows.append(["total", str(sum(counts.values()))] + [mw(totals[kind]) for kind in CLASSES]
                    + [mw(sum(totals.values()))])
        return rows

    # REGISTER BANKS
    def banks(self):
        rows = []
        missing = []
        for name, flops in self.design.registers().items():
            if len(flops) < BANK_MIN_WIDTH:
                continue
            if name not in self.loads:
                missing.append(name)
                continue
            _, loads, cycles, run_loads, run_cycles = self.loads[name]
            gates = {self.design.clock_sinks[flop.name][2] for flop in flops}
            gate = ", ".join(sorted(self.design.gate_chain(gate) for gate in gates if gate)) or "none"
            if None in gates and len(gates) > 1:
                gate += " (part)"
            power = sum(self.power[flop.name][4] for flop in flops)
            toggles = sum(self.rate(f"{flop.name}.{pin}") for flop in flops
                          for pin in self.design.cells[flop.cell].outputs if flop.pins.get(pin)) / len(flops)
            rows.append((power, [top_unit(name), name, str(len(flops)), gate, share(loads, cycles),
                                 share(run_loads, run_cycles), f"{100 * toggles:.1f}", uw(power)]))
        if missing:
            raise Unreadable(f"the monitor reported no loads for {len(missing)} banks, first {missing[0]}")
        rows.sort(key=lambda row: -row[0])
        return [row for _, row in rows]

    # CLOCK NETWORK
    def clock_network(self):
        design = self.design
        groups = defaultdict(lambda: [0, Counter()])

        def add(key, instance_name):
            groups[key][0] += 1
            groups[key][1].update(dict(zip(["internal", "switching", "leakage", "total"],
                                           self.power[instance_name][1:5])))

        for name, (root, _, gate) in design.clock_cells.items():
            cell = design.cells[design.by_name[name].cell]
            if cell.is_clock_gate:
                add((root, "clock gates", ""), name)
            elif gate is None:
                add((root, "free tree", ""), name)
            else:
                add((root, "gated tree", gate), name)

        # Clock-pin energy of a flop type, from flops whose D, Q and scan
        # input hardly toggle, so that nearly all of their internal power is
        # drawn by the clock pin.
        energy_samples = defaultdict(list)
        flops = [i for i in design.instances if self.kind[i.name] == "sequential" and i.name in design.clock_sinks]
        for flop in flops:
            cell = design.cells[flop.cell]
            clock_pin = next(iter(cell.clock_pins))
            clock_rate = self.rate(f"{flop.name}.{clock_pin}")
            data = sum(self.rate(f"{flop.name}.{pin}") for pin in (cell.inputs | cell.outputs) - cell.clock_pins
                       if flop.pins.get(pin))
            if clock_rate > 0 and data < QUIET_SHARE * clock_rate:
                energy_samples[flop.cell].append(self.power[flop.name][1] / (clock_rate * self.frequency))
        energy = {cell: statistics.median(samples) for cell, samples in energy_samples.items()}

        flop_groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
        for flop in flops:
            root, _, gate = design.clock_sinks[flop.name]
            key = (root, "gated" if gate else "free", gate or "")
            clock_pin = next(iter(design.cells[flop.cell].clock_pins))
            entry = flop_groups[key]
            entry[0] += 1
            entry[1] += self.power[flop.name][4]
            entry[2] += self.rate(f"{flop.name}.{clock_pin}")
            if flop.cell in energy:
                entry[3] += energy[flop.cell] * self.rate(f"{flop.name}.{clock_pin}") * self.frequency
            else:
                entry[4] += 1

        parts = ["free tree", "clock gates", "gated tree"]
        tree_rows = []
        for key in sorted(groups, key=lambda key: (key[0], parts.index(key[1]), key[2])):
            root, part, gate = key
            count, power = groups[key]
            open_share = share(self.rate(f"{gate}.{self.gate_output(gate)}"), 2.0) if gate else "-"
            label = "-" if part == "clock gates" else self.design.gate_chain(gate or None)
            tree_rows.append([root, part, label, str(count), open_share,
                              mw(power["internal"]), mw(power["switching"]), mw(power["total"])])
        total = sum(power["total"] for _, power in groups.values())
        tree_rows.append(["total", "", "", str(sum(count for count, _ in groups.values())), "", "", "", mw(total)])

        flop_rows = []
        for key in sorted(flop_groups):
            count, power, clock_rate, clock_pin, unseparated = flop_groups[key]
            flop_rows.append([key[0], key[1], self.design.gate_chain(key[2] or None), str(count),
                              share(clock_rate / count, 2.0), mw(power), mw(clock_pin), str(unseparated)])
        counts = [sum(entry[i] for entry in flop_groups.values()) for i in range(5)]
        flop_rows.append(["total", "", "", str(counts[0]), "", mw(counts[1]), mw(counts[3]), str(counts[4])])
        energy_rows = [[cell, str(len(energy_samples[cell])), f"{energy[cell] * 1e15:.2f}"] for cell in sorted(energy)]
        return tree_rows, flop_rows, energy_rows

    # SRAMS
    def macros(self):
        rows = []
        for instance in self.design.instances:
            if self.kind[instance.name] != "macro":
                continue
            name = instance.name
            if name not in self.enables:
                raise Unreadable(f"the monitor reported no enables for {name}")
            _, enables, writes, cycles = self.enables[name]
            cell, internal, switching, leakage, total = self.power[name]
            clock_pin = next(iter(self.design.cells[cell].clock_pins))
            edges = self.rate(f"{name}.{clock_pin}") / 2.0
            gate = self.design.clock_sinks[name][2]
            added = self.macro_mw[cell] * 1e-3
            rows.append([name, cell, self.design.gate_chain(gate), share(enables, cycles),
                         share(writes, cycles), f"{100 * self.duty(f'{name}.ce_in'):.1f}",
                         f"{100 * edges:.1f}", f"{internal / (edges * self.frequency) * 1e12:.2f}",
                         mw(internal + switching + leakage), mw(added), mw(total + added)])
        return rows

    # OPERAND ISOLATION
    def cones(self):
        design = self.design
        destinations = defaultdict(list)
        for name, flops in design.registers().items():
            for flop in flops:
                destinations[name] += flop.pins.get("D", [])
        for instance in design.instances:
            if self.kind[instance.name] == "macro":
                cell = design.cells[instance.cell]
                for pin in cell.inputs - cell.clock_pins:
                    destinations[instance.name] += instance.pins.get(pin, [])
        for port, (direction, nets) in design.ports.items():
            if direction == "output":
                destinations[f"port {port}"] += nets

        reached = {}
        sources = {}
        for destination, nets in destinations.items():
            cells, inputs = set(), set()
            pending = list(nets)
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = design.driver.get(net)
                if driver is None or self.kind[driver[0].name] != "combinational":
                    if not CONSTANT.match(net):
                        inputs.add(net)
                    continue
                instance = driver[0]
                if instance.name in cells:
                    continue
                cells.add(instance.name)
                cell = design.cells[instance.cell]
                for pin in cell.inputs:
                    pending += instance.pins.get(pin, [])
            reached[destination] = cells
            sources[destination] = inputs
        fanout = Counter()
        for cells in reached.values():
            fanout.update(cells)

        rows = []
        for destination, cells in reached.items():
            power = sum(self.power[name][4] / fanout[name] for name in cells)
            if not cells:
                continue
            parents = Counter(name.rsplit(".", 1)[0] if "." in name else "top level" for name in cells)
            where = parents.most_common(1)[0][0]
            inputs = sorted(sources[destination])
            rates = [self.net_rate(net) for net in inputs]
            load = self.loads.get(destination)
            load_share = share(load[1], load[2]) if load else "-"
            rows.append((power, [top_unit(destination) if not destination.startswith("port ") else "(port)",
                                 where, destination, str(len(cells)), str(len(inputs)),
                                 f"{100 * statistics.fmean(rates):.1f}" if rates else "-", load_share, uw(power)]))
        rows.sort(key=lambda row: -row[0])

        by_parent = defaultdict(float)
        for instance in design.instances:
            if self.kind[instance.name] == "combinational" and "." in instance.name:
                by_parent[instance.name.rsplit(".", 1)[0]] += self.power[instance.name][4]
        parent_rows = [[top_unit(parent + "."), parent, mw(power)]
                       for parent, power in sorted(by_parent.items(), key=lambda item: -item[1])[:SUBINSTANCE_ROWS]]
        return [row for _, row in rows[:ISOLATION_ROWS]], parent_rows

    def write(self):
        self.out.mkdir(parents=True, exist_ok=True)
        class_rows, failed = self.classes()
        workload = self.figures["workload_ns"]
        window = f"{self.window[0]:.1f} ns to {self.window[1]:.1f} ns"

        text = table("Power classes", ["class", "sign-off (mW)", "from instances (mW)", "difference (%)"], class_rows,
                     f"Workload of {workload:.1f} ns. Macros include the limits' macro_mw for each instance.")
        (self.out / "classes.rst").write_text(text)
        if failed:
            raise Unreadable(f"class totals differ from sign-off by more than {100 * self.tolerance:.0f}%: "
                             f"{', '.join(failed)}")

        text = table("Power by unit and class", ["unit", "cells", "sequential (mW)", "combinational (mW)",
                                                  "clock (mW)", "macro (mW)", "total (mW)"], self.units(),
                     "A clock buffer or clock gate goes to the unit of its register and macro sinks when they all "
                     "lie in one unit, and to the shared clock tree otherwise. The logic of each top-level gate "
                     "instance (u_cg_*) goes with its gate.")
        (self.out / "units.rst").write_text(text)

        text = table("Register banks", ["unit", "register", "flops", "clock gate", "loads, RE window (%)",
                                        "loads, whole run (%)", "Q toggles per flop and cycle (%)",
                                        "sequential (uW)"], self.banks(),
                     f"Banks of {BANK_MIN_WIDTH} flops or more. A load is a cycle of the bank's clock in which at "
                     f"least one bit changed, counted on the RTL from the first to the last accepted RE beat "
                     f"({window}) and over the whole run after reset. Q toggles come from the sign-off activity.")
        (self.out / "registers.rst").write_text(text)

        tree_rows, flop_rows, energy_rows = self.clock_network()
        text = table("Clock tree and clock gates", ["clock", "part", "gate", "cells", "gate open (%)",
                                                    "internal (mW)", "switching (mW)", "total (mW)"], tree_rows,
                     "Switching power of a clock net, the clock pins' load included, is charged to its driver. "
                     "Gate open is the share of clk cycles with an edge at the gate's output.")
        text += "\n" + table("Flops by clock branch", ["clock", "branch", "gate", "flops", "clock edges (%)",
                                                       "flop power (mW)", "clock-pin estimate (mW)",
                                                       "flops not separated"], flop_rows,
                             "The clock-pin estimate takes each flop type's internal energy per clock edge from "
                             "its flops whose D, Q and scan input toggle in under 1% of clock edges.")
        text += "\n" + table("Clock-pin energy by flop type",
                             ["cell", "quiet flops", "energy per clock transition (fJ)"], energy_rows)
        (self.out / "clock.rst").write_text(text)

        text = table("SRAM macros", ["instance", "macro", "clock gate", "enabled, RE window (%)",
                                     "written, RE window (%)", "CE duty, whole run (%)", "clock edges (%)",
                                     "internal per edge (pJ)", "Liberty (mW)", "macro_mw (mW)", "total (mW)"],
                     self.macros(),
                     "The abstract charges its internal power at every clock edge whatever the chip enable, so the "
                     "Liberty part follows the clock edges that reach the macro. The macro_mw part is the limits' "
                     "full-access figure. Both rest on the typical-only abstract and are estimates.")
        (self.out / "macros.rst").write_text(text)

        isolation_rows, parent_rows = self.cones()
        text = table("Combinational power by destination register", ["unit", "sub-instance", "destination",
                                                                     "cells", "inputs", "input toggles per bit and cycle (%)",
                                                                     "destination loads, RE window (%)",
                                                                     "combinational (uW)"], isolation_rows,
                     "Each combinational cell is charged to the registers, macros and outputs that its output "
                     "reaches through logic alone, shared evenly. Input toggles come from the sign-off activity.")
        text += "\n" + table("Combinational power by sub-instance", ["unit", "sub-instance", "combinational (mW)"],
                             parent_rows)
        (self.out / "isolation.rst").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Power tables of the workload run from sign-off's power output.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--signoff", required=True, help="sign-off output holding report.json, power/ and activity/")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--monitor", required=True, help="log of the workload run with the load monitor")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        Analysis(args).write()
    except Unreadable as error:
        sys.exit(f"power_analysis: {error}")
    print(f"tables written to {args.out}")


if __name__ == "__main__":
    main()
