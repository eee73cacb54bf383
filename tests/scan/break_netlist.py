#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a copy of a netlist with one known fault.")
parser.add_argument("netlist", type=Path)
parser.add_argument("-o", "--output", type=Path, required=True)
parser.add_argument("--chains", type=Path, help="chain order, to find flops by chain and position")
parser.add_argument("--cut-si", metavar="CHAIN:POSITION", action="append", default=[],
                    help="leave the SI pin of this flop open")
parser.add_argument("--swap-si", metavar="CHAIN:POSITION,CHAIN:POSITION", action="append", default=[],
                    help="swap the nets on the SI pins of these two flops")
parser.add_argument("--clock-spare", metavar="SPARE,FLOP", action="append", default=[],
                    help="give a spare flop the clock of a chain flop")
parser.add_argument("--tie-enable", metavar="INSTANCE", action="append", default=[],
                    help="tie the ENA pin of this clock gate low")
args = parser.parse_args()

text = args.netlist.read_text()


def read_chain_file(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = []
        elif current is not None:
            chains[current].append(fields[0])
    return chains


chains = read_chain_file(args.chains) if args.chains else {}


def flop_at(place):
    chain, position = (int(field) for field in place.split(":"))
    if chain not in chains or position >= len(chains[chain]):
        sys.exit(f"no flop at chain {chain} position {position}")
    return chains[chain][position]


# An instance is written as an escaped name ending in a space, or a plain one.
def instance_span(name):
    token = ("\\" + name + " ") if re.search(r"[^\w]", name) else (name + " ")
    match = re.search(r"^\s*\w+\s+" + re.escape(token) + r"\s*\(", text, re.M)
    if not match:
        sys.exit(f"instance {name} not found in {args.netlist}")
    return match.start(), text.find(";", match.start())


def pin_net(name, pin):
    start, end = instance_span(name)
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no connected pin {pin}")
    return match.group(1)


def set_pin(name, pin, net):
    global text
    start, end = instance_span(name)
    statement = re.sub(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                       lambda match: f".{pin}({net})", text[start:end], count=1)
    text = text[:start] + statement + text[end:]


changes = []
for place in args.cut_si:
    flop = flop_at(place)
    set_pin(flop, "SI", "")
    changes.append(f"SI of {flop} (chain {place}) left open")

for pair in args.swap_si:
    first, second = (flop_at(place) for place in pair.split(","))
    first_net = pin_net(first, "SI")
    second_net = pin_net(second, "SI")
    set_pin(first, "SI", second_net)
    set_pin(second, "SI", first_net)
    changes.append(f"SI nets of {first} and {second} swapped ({pair})")

for pair in args.clock_spare:
    spare, flop = pair.split(",")
    set_pin(spare, "CLK", pin_net(flop, "CLK"))
    changes.append(f"CLK of {spare} on the clock of {flop}")

for gate in args.tie_enable:
    set_pin(gate, "ENA", "1'b0")
    changes.append(f"ENA of {gate} tied low")

if not changes:
    sys.exit("no fault asked for")
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
for change in changes:
    print(change)
