"""Plan a functional ECO from two synthesized netlists.

Compares the synthesized netlist of the released RTL with that of the patched
RTL, register by register, and writes what the patch needs on the released
layout as Tcl lists for flow/eco_edit.tcl:

- the registers that the patch adds (a register that it removes, or one whose
  fan-in it changes, stops the plan: this ECO does not handle them);
- the fan-in cone of each new register and the driver cone of each new output
  port, taken back through combinational cells to register outputs, macro
  outputs and input ports; buffers are passed through, since the released
  layout has its own buffers on those nets;
- for each cone input, the register and pin of the released layout whose net
  it joins (register names match between the netlists; gate and net names do
  not);
- for each new register, a released register on the same clock net of the
  patched netlist, whose clock leaf, scan enable and place in the scan chain
  the new one takes up.

Usage: eco_plan.py --base-synth V --new-synth V --base-final V --out TCL --report TXT
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC", "fakeram")


def parse(path):
    """Instances (master, {pin: net}) and ports {name: direction} of a flat netlist."""
    instances = {}
    ports = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if match and current is None:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = re.match(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s+\((.*)$", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                current = match.group(2).lstrip("\\")
                instances[current] = (match.group(1), {})
                line = match.group(3)
            if current is not None:
                for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", line):
                    instances[current][1][pin] = net.lstrip("\\").strip()
                if ");" in line:
                    current = None
    if not instances:
        raise SystemExit(f"eco_plan: no instance read from {path}")
    return instances, ports


def is_output(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def is_sequential(master):
    return master.startswith(SEQUENTIAL)


def is_buffer(master):
    return master.startswith("BUF")


def connectivity(instances):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return driver, loads


def registers(instances):
    return {name for name, (master, _) in instances.items() if is_sequential(master)}


def verilog_name(name, vectors):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]$", name)
    if match and match.group(1) in vectors:
        return name
    return "\\" + name + " "


def write_patched_synth(path, out_path, base, new, order, added, added_ports, connections, references,
                        layout_name, new_nets):
    """The released synthesized netlist with the plan's cells, nets and ports added."""
    text = open(path).read()
    vectors = set(re.findall(r"^\s*(?:input|output|inout|wire)\s+\[[^\]]*\]\s+(\S+);", text, re.M))
    header_end = text.index(");")
    text = text[:header_end] + "".join(f", {port}" for port in added_ports) + text[header_end:]
    pins = {}
    for inst, pin, kind, value in connections:
        if kind == "new":
            net = value
        elif kind == "port":
            net = value
        else:
            base_inst, base_pin = value.split(" ")
            net = base[base_inst][1][base_pin]
        pins.setdefault(inst, []).append((pin, net))
    for reg in added:
        pins[reg].append(("CLK", base[references[reg]][1]["CLK"]))
    lines = [f"  output {port};" for port in added_ports]
    lines += [f"  wire {name};" for net, name in sorted(new_nets.items()) if name not in added_ports]
    for inst in order:
        master = new[inst][0]
        connected = ",\n".join(f"    .{pin}({verilog_name(net, vectors)})" for pin, net in pins[inst])
        lines.append(f"  {master} {verilog_name(layout_name(inst), vectors)} (\n{connected}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    with open(out_path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--base-final", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patched-synth", help="also write the released synthesized netlist with the same patch")
    args = parser.parse_args()

    base, base_ports = parse(args.base_synth)
    new, new_ports = parse(args.new_synth)
    final, final_ports = parse(args.base_final)
    new_driver, new_loads = connectivity(new)
    final_driver, _ = connectivity(final)

    base_regs = registers(base)
    new_regs = registers(new)
    added = sorted(new_regs - base_regs)
    removed = sorted(base_regs - new_regs)
    added_ports = sorted(set(new_ports) - set(base_ports))
    removed_ports = sorted(set(base_ports) - set(new_ports))
    faults = []
    if removed:
        faults.append(f"registers removed by the patch: {removed}")
    if removed_ports:
        faults.append(f"ports removed by the patch: {removed_ports}")
    if not added and not added_ports:
        faults.append("the patch adds no register and no port")
    for reg in added:
        if new[reg][0].startswith(("fakeram", "ICG")):
            faults.append(f"{reg}: only flops can be added")
    for port in added_ports:
        if new_ports[port] != "output":
            faults.append(f"{port}: only output ports can be added")
    for reg in base_regs & new_regs:
        if reg not in final:
            faults.append(f"{reg}: register of both netlists missing from the released layout")

    # CONES
    # Backwards from each new register's data input and each new output port.
    cells = []          # in order from the cone inputs to the registers
    placed = set()
    connections = []    # (instance, pin, kind, value)
    new_nets = {}       # net of the patched netlist -> name in the layout
    boundary = {}       # net of the patched netlist -> (released instance, pin)

    def layout_net(net):
        if net in new_nets:
            return new_nets[net]
        name = net if net in added_ports else "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
        new_nets[net] = name
        return name

    def source(net, seen=()):
        """Where a cone input comes from: a register or port of the released design, or a new cell."""
        if net in new_ports and new_ports[net] == "input":
            return ("port", net)
        if net not in new_driver:
            raise SystemExit(f"eco_plan: net {net} has no driver in the patched netlist")
        inst, pin = new_driver[net]
        master = new[inst][0]
        if is_sequential(master):
            if inst in added:
                return ("new", net)
            return ("base", (inst, pin))
        if is_buffer(master):
            return source(new[inst][1]["A"], seen + (inst,))
        return ("cell", inst)

    def visit(inst):
        if inst in placed:
            return
        placed.add(inst)
        master, pins = new[inst]
        for pin, net in sorted(pins.items()):
            if is_output(master, pin):
                continue
            kind, value = source(net)
            if kind == "cell":
                visit(value)
                connections.append((inst, pin, "new", layout_net(new[value][1][next(
                    p for p in new[value][1] if is_output(new[value][0], p))])))
            elif kind == "new":
                connections.append((inst, pin, "new", layout_net(value)))
            elif kind == "port":
                connections.append((inst, pin, "port", value))
            else:
                base_inst, base_pin = value
                if base_inst not in final:
                    raise SystemExit(f"eco_plan: {base_inst} is not in the released layout")
                connections.append((inst, pin, "base", f"{base_inst} {base_pin}"))
                boundary[net] = value
        for pin, net in pins.items():
            if is_output(master, pin):
                connections.append((inst, pin, "new", layout_net(net)))
        cells.append(inst)

    references = {}
    for reg in added:
        master, pins = new[reg]
        kind, value = source(pins["D"])
        if kind == "cell":
            visit(value)
        clock = pins["CLK"]
        peers = [other for other in new_loads[clock]
                 if other[1] == "CLK" and other[0] in base_regs and other[0] in final]
        if not peers:
            faults.append(f"{reg}: no released register shares its clock net")
            continue
        # the peer whose name shares the longest start with the new register's
        def shared(other):
            length = 0
            while length < min(len(reg), len(other)) and reg[length] == other[length]:
                length += 1
            return length
        peers.sort(key=lambda other: (-shared(other[0]), other[0]))
        references[reg] = peers[0][0]
    for port in added_ports:
        kind, value = source(port)
        if kind == "cell":
            visit(value)
        elif kind != "new":
            faults.append(f"{port}: driven straight from {value}, which this ECO does not handle")
    # the new registers' own pins
    for reg in added:
        master, pins = new[reg]
        kind, value = source(pins["D"])
        if kind == "cell":
            out = next(p for p in new[value][1] if is_output(new[value][0], p))
            connections.append((reg, "D", "new", layout_net(new[value][1][out])))
        elif kind == "new":
            connections.append((reg, "D", "new", layout_net(value)))
        elif kind == "base":
            connections.append((reg, "D", "base", f"{value[0]} {value[1]}"))
        else:
            connections.append((reg, "D", "port", value))
        for pin, net in pins.items():
            if is_output(master, pin):
                connections.append((reg, pin, "new", layout_net(net)))

    # What the new registers drive must stay inside the patch: a released
    # register whose fan-in now holds a new register changed its function.
    new_cells = set(cells) | set(added)
    frontier = [net for reg in added for pin, net in new[reg][1].items() if is_output(new[reg][0], pin)]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, _ in new_loads[net]:
            master = new[load][0]
            if is_sequential(master):
                if load not in added:
                    faults.append(f"{load}, a released register, now reads the new register net {net}")
                continue
            if load not in new_cells and not is_buffer(master):
                faults.append(f"{load}, a cell outside the patch, reads the new register net {net}")
            frontier.extend(n for p, n in new[load][1].items() if is_output(master, p))

    # Register masters: the layout's scan twins, as the scan swap makes them.
    masters = {}
    for inst in cells:
        masters[inst] = new[inst][0]
    for reg in added:
        match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$", new[reg][0])
        if not match:
            faults.append(f"{reg}: {new[reg][0]} has no scan twin")
            continue
        masters[reg] = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"

    if faults:
        for fault in faults:
            print(f"eco_plan: {fault}", file=sys.stderr)
        raise SystemExit(1)

    def layout_name(inst):
        if inst in added:
            return inst
        match = re.match(r"^(u_[^.]+)\.(.*)$", inst)
        stem = re.sub(r"[^A-Za-z0-9_]", "", match.group(2) if match else inst).strip("_")
        return f"{match.group(1)}.eco_{stem}" if match else f"eco_{stem}"

    order = cells + added
    with open(args.out, "w") as out:
        out.write("# Written by scripts/eco_plan.py from the synthesized netlists; do not edit.\n")
        out.write("set eco_cells {\n")
        for inst in order:
            out.write(f"  {{{{{layout_name(inst)}}} {masters[inst]}}}\n")
        out.write("}\n")
        out.write("set eco_connections {\n")
        for inst, pin, kind, value in connections:
            out.write(f"  {{{{{layout_name(inst)}}} {pin} {kind} {{{value}}}}}\n")
        out.write("}\n")
        out.write("set eco_ports {\n")
        for port in added_ports:
            out.write(f"  {{{{{port}}} output}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for reg in added:
            out.write(f"  {{{{{reg}}} {{{references[reg]}}}}}\n")
        out.write("}\n")

    if args.patched_synth:
        write_patched_synth(args.base_synth, args.patched_synth, base, new, order, added, added_ports,
                            connections, references, layout_name, new_nets)

    touched = {value for _, _, kind, value in connections if kind == "base"}
    with open(args.report, "w") as report:
        report.write(f"registers added: {len(added)}\n")
        for reg in added:
            report.write(f"  {reg} ({masters[reg]}), clock leaf, scan enable and chain place of {references[reg]}\n")
        report.write(f"registers removed: 0\nports added: {len(added_ports)} {' '.join(added_ports)}\n")
        report.write(f"cone cells (buffers passed through): {len(cells)}\n")
        count = collections.Counter(masters[inst] for inst in cells)
        for master, number in sorted(count.items()):
            report.write(f"  {number:4d} {master}\n")
        report.write(f"cells to add: {len(order)}\n")
        report.write(f"released nets that gain a load: {len(touched)}\n")
        report.write(f"new nets: {len(new_nets)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
