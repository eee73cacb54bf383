#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Trace the scan chains of a netlist from scan_in to scan_out and compare them "
                "with the chain order that the stitching step wrote.")
parser.add_argument("netlist", type=Path)
parser.add_argument("--chains", type=Path, required=True, help="chain order written by the stitching step")
parser.add_argument("--models", type=Path, required=True, help="folder of the kit's cell models")
parser.add_argument("--case", type=Path, required=True, help="chain lengths and inversions for the flush bench")
parser.add_argument("--sync-pattern", default=r"(^|\.)u_\w+_sync\.\w*stage",
                    help="flops that stay off the chains")
args = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)


# PIN DIRECTIONS OF THE KIT
outputs = defaultdict(set)
for path in sorted(args.models.glob("*.v")):
    for name, body in re.findall(r"^module\s+(\w+)_R\b.*?;(.*?)^endmodule", path.read_text(), re.M | re.S):
        for names in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            outputs[name].update(port.strip() for port in names.split(","))
if not outputs:
    sys.exit(f"no cell models found in {args.models}")


def cell_outputs(master):
    base = re.sub(r"_(L|SL|R)$", "", master)
    if base in outputs:
        return outputs[base]
    if master.startswith("fakeram_"):
        return {"rd_out"}
    return None


# NETLIST
# Instances, their pin nets and each net's driver and loads. Bus pins
# (the macros') are left out, since no scan or clock path runs through them.
text = args.netlist.read_text()
module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"{args.netlist}: no module found")
body = module.group(3)

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(" + identifier + r")?\s*\)")
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
assign_pattern = re.compile(r"^\s*assign\s+(" + identifier + r")\s*=\s*(" + identifier + r"|\d+'[bh][0-9a-fxz]+)\s*$", re.S)
declaration_pattern = re.compile(r"^\s*(input|output|inout|wire)\b")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        name, _, select = token[1:].partition(" ")
        return name + select.strip()
    return re.sub(r"\s+", "", token)


def instance_name(token):
    return token[1:].strip() if token.startswith("\\") else token


masters = {}
pins = {}
drivers = {}
loads = defaultdict(list)
unknown_masters = set()

for statement in body.split(";"):
    if not statement.strip() or declaration_pattern.match(statement):
        continue
    assign = assign_pattern.match(statement)
    if assign:
        name = f"assign {net_name(assign.group(1))}"
        masters[name] = "assign"
        pins[name] = {"A": net_name(assign.group(2)), "Y": net_name(assign.group(1))}
        drivers[pins[name]["Y"]] = (name, "Y")
        loads[pins[name]["A"]].append((name, "A"))
        continue
    match = instance_pattern.match(statement)
    if not match:
        fault(f"netlist statement not understood: {statement.strip()[:80]}")
        continue
    master, name, connections = match.groups()
    name = instance_name(name)
    masters[name] = master
    pins[name] = {}
    output_pins = cell_outputs(master)
    if output_pins is None:
        unknown_masters.add(master)
        output_pins = set()
    for pin, net in pin_pattern.findall(connections):
        if not net:
            continue
        net = net_name(net)
        pins[name][pin] = net
        if pin in output_pins:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

for master in sorted(unknown_masters):
    fault(f"cell {master} has no model")

port_widths = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for port in names.split(","):
        port_widths[port.strip()] = (direction, width)


def is_flop(master):
    return re.match(r"^(SDF|DFF)", master) is not None


def is_buffer(master):
    return master == "assign" or re.match(r"^(BUF|HB\d|INV|CKINV)", master) is not None


def inverts(master):
    return re.match(r"^(INV|CKINV)", master) is not None


# SOURCES
# The port that a clock or scan enable pin is reached from, back through
# buffers, inverters and clock gates, with the count of inversions.
def source_port(net):
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in port_widths or re.sub(r"\[\d+\]$", "", net) in port_widths:
            return net, inverted
        if net not in drivers:
            return f"undriven net {net}", inverted
        driver, _ = drivers[net]
        master = masters[driver]
        if master.startswith("ICG"):
            net = pins[driver].get("CLK", "")
        elif is_buffer(master):
            inverted ^= inverts(master)
            net = pins[driver].get("A", "")
        else:
            return f"{master} {driver}", inverted
    return f"loop at {net}", inverted


# SCAN ENABLE
# Every SE pin, of the flops and of the clock gates, must reach the scan_en
# port through buffers alone.
for name, master in masters.items():
    if "SE" in pins[name] and (is_flop(master) or master.startswith("ICG")):
        source, inverted = source_port(pins[name]["SE"])
        if source != "scan_en" or inverted:
            fault(f"SE of {name} comes from {source}{' inverted' if inverted else ''}")
    elif (is_flop(master) and master.startswith("SDF")) or master.startswith("ICG"):
        fault(f"SE of {name} is not connected")


# TRACE
# From a net, the next stops of the chain are the SI pins and scan outputs
# reached through buffers and inverters.
def next_stops(net):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            stops.append(("port", current, inverted))
        for load, pin in loads.get(current, []):
            master = masters[load]
            if is_flop(master) and pin == "SI":
                stops.append(("flop", load, inverted))
            elif is_buffer(master) and pin == "A" and "Y" in pins[load]:
                pending.append((pins[load]["Y"], inverted ^ inverts(master)))
    return stops


def read_chain_file(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"clock": fields[2], "length": int(fields[3]),
                               "in": fields[4], "out": fields[5], "flops": []}
        elif current is not None:
            chains[current]["flops"].append(fields[0].replace("\\", ""))
    return chains


expected = read_chain_file(args.chains)
if not expected:
    sys.exit(f"{args.chains}: no chains")

scan_in_width = port_widths.get("scan_in", ("", ""))[1]
chain_count = int(re.match(r"\[(\d+):0\]", scan_in_width).group(1)) + 1 if scan_in_width else 0
if chain_count != len(expected):
    fault(f"netlist has {chain_count} scan inputs, chain order has {len(expected)} chains")

owner = {}
traced = {}
for chain in range(chain_count):
    order = []
    inversions = 0
    end = None
    net = f"scan_in[{chain}]"
    last = net
    while True:
        stops = next_stops(net)
        if not stops:
            fault(f"chain {chain} breaks after {last}: nothing takes {net}")
            break
        if len(stops) > 1:
            names = ", ".join(stop[1] for stop in stops[:4])
            fault(f"chain {chain} forks after {last} into {names}")
            break
        kind, target, inverted = stops[0]
        inversions += inverted
        if kind == "port":
            end = target
            break
        if target in owner:
            fault(f"chain {chain} reaches {target}, already on chain {owner[target]}")
            break
        owner[target] = chain
        order.append(target)
        last = target
        if "QN" in pins[target]:
            net = pins[target]["QN"]
            inversions += 1
        elif "Q" in pins[target]:
            net = pins[target]["Q"]
        else:
            fault(f"chain {chain} stops at {target}, whose output is not connected")
            break

    if end is not None and end != f"scan_out[{chain}]":
        fault(f"chain {chain} ends at {end}")

    clocks = defaultdict(int)
    for flop in order:
        source, inverted = source_port(pins[flop].get("CLK", ""))
        clocks[source + (" inverted" if inverted else "")] += 1
    if len(clocks) > 1:
        fault(f"chain {chain} mixes clocks: " + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())))
    clock = next(iter(clocks)) if len(clocks) == 1 else "mixed"

    traced[chain] = {"flops": order, "inversions": inversions, "end": end, "clock": clock}

# COMPARISON WITH THE CHAIN ORDER
for chain in range(chain_count):
    mine = traced[chain]
    theirs = expected.get(chain)
    if theirs is None:
        fault(f"chain {chain} is not in {args.chains}")
        continue
    if mine["clock"] != theirs["clock"]:
        fault(f"chain {chain} runs on {mine['clock']}, the chain order says {theirs['clock']}")
    if len(mine["flops"]) != theirs["length"] or len(theirs["flops"]) != theirs["length"]:
        fault(f"chain {chain} traces {len(mine['flops'])} flops, the chain order lists "
              f"{len(theirs['flops'])} and gives length {theirs['length']}")
    for index, (a, b) in enumerate(zip(mine["flops"], theirs["flops"])):
        if a != b:
            fault(f"chain {chain} position {index} holds {a}, the chain order has {b}")
            break

# FLOPS OFF THE CHAINS
# Spare flops stay off the chains, but only while their clock is tied low.
sync_pattern = re.compile(args.sync_pattern)
spare_pattern = re.compile(r"^spare_\d+_dff\d+$")
synchronizers = []
spares = []
left_off = []
for name, master in sorted(masters.items()):
    if re.match(r"^(DHL|DLL)", master):
        left_off.append(f"{name} ({master}, a latch)")
    elif not is_flop(master) or name in owner:
        continue
    elif sync_pattern.search(name):
        synchronizers.append(name)
    elif spare_pattern.match(name):
        clock_driver = drivers.get(pins[name].get("CLK"), (None, None))[0]
        if clock_driver is not None and masters.get(clock_driver, "").startswith("TIELO"):
            spares.append(name)
        else:
            left_off.append(f"{name} ({master}, a spare flop with a live clock)")
    else:
        left_off.append(f"{name} ({master})")
if left_off:
    fault(f"{len(left_off)} flops are on no chain: " + ", ".join(left_off[:5])
          + (", ..." if len(left_off) > 5 else ""))

# CASE FILE
# A chain that does not trace gets the length of the chain order and the
# polarity of a plain chain of that length, so the bench still runs it.
lines = []
for chain in range(chain_count):
    mine = traced[chain]
    if mine["end"] == f"scan_out[{chain}]":
        length, invert = len(mine["flops"]), mine["inversions"] % 2
    else:
        length = expected.get(chain, {}).get("length", 0)
        invert = length % 2
    lines.append(f"{chain} {length} {invert}")
args.case.parent.mkdir(parents=True, exist_ok=True)
args.case.write_text("\n".join(lines) + "\n")

# REPORT
flop_count = sum(1 for master in masters.values() if is_flop(master))
print(f"netlist {args.netlist}")
print(f"flops {flop_count}, on chains {len(owner)}, synchronizers off the chains {len(synchronizers)}, "
      f"spare flops with tied clocks {len(spares)}")
for name in synchronizers:
    print(f"  {name}")
print(f"{'chain':>5} {'clock':>8} {'traced':>7} {'listed':>7} {'inversions':>10} {'polarity':>8}  end")
for chain in range(chain_count):
    mine = traced[chain]
    listed = expected.get(chain, {}).get("length", 0)
    polarity = "invert" if mine["inversions"] % 2 else "true"
    print(f"{chain:>5} {mine['clock']:>8} {len(mine['flops']):>7} {listed:>7} {mine['inversions']:>10} "
          f"{polarity:>8}  {mine['end'] or '-'}")
for text in faults[:50]:
    print(f"fault: {text}")
if len(faults) > 50:
    print(f"fault: {len(faults) - 50} more")
if faults:
    print(f"TRACE FAIL {len(faults)} faults")
    sys.exit(1)
print("TRACE PASS")
