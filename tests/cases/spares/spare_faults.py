#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# VICTIMS
# An interior cluster of the logic band's middle row, and its east neighbour.
CLUSTER = "spare_r1c3"
NEIGHBOUR = "spare_r1c5"
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
OPTION = re.compile(r"(?<=\s)[+;](?=\s|$)")


class Net:
    def __init__(self, name, connections, rest):
        self.name = name
        self.connections = connections
        self.rest = rest

    def text(self):
        pins = "".join(f" ( {owner} {pin} )" for owner, pin in self.connections)
        return f"    - {self.name}{pins}\n      {self.rest}"


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"no {name} section")
    return start, end


def read_nets(lines, start, end):
    nets = []
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if line.split() and line.split()[-1] == ";":
            text = "".join(statement)
            option = OPTION.search(text)
            header, rest = text[:option.start()], text[option.start():].lstrip()
            words = header.split()
            nets.append(Net(words[1], CONNECTION.findall(" ".join(words[2:])), rest))
            statement = []
    return nets


def net_of(nets, owner, pin):
    for net in nets:
        if (owner, pin) in net.connections:
            return net
    sys.exit(f"{owner} {pin} is on no net")


def move(nets, owner, pin, target):
    net_of(nets, owner, pin).connections.remove((owner, pin))
    target.connections.append((owner, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["removed", "other_tie", "logic_net", "output", "chain_load"])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()
    lines = args.source.read_text().splitlines(keepends=True)
    component_start, component_end = section(lines, "COMPONENTS")
    components = [line.split() for line in lines[component_start + 1:component_end]]
    if any(words[0] != "-" or words[-1] != ";" for words in components):
        sys.exit("a component spans several lines")
    names = {words[1]: words[2] for words in components}
    if f"{CLUSTER}_tielo_0" not in names or f"{NEIGHBOUR}_tielo_0" not in names:
        sys.exit(f"no cluster {CLUSTER} or {NEIGHBOUR}")
    net_start, net_end = section(lines, "NETS")
    nets = read_nets(lines, net_start, net_end)

    # A logic flip-flop, the first in the file
    logic_flop = next(name for name, cell in names.items() if cell.startswith("SDFH") and not name.startswith("spare_"))

    # The cluster is taken out, its tie net goes, and each of its flip-flops is
    # bridged so that the chains stay whole.
    removed = set()
    if args.fault == "removed":
        removed = {name for name in names if name.startswith(f"{CLUSTER}_")}
        for flop in sorted(name for name in removed if names[name].startswith("SDFH")):
            before = net_of(nets, flop, "SI")
            after = net_of(nets, flop, "QN")
            before.connections.extend(c for c in after.connections if c != (flop, "QN"))
            nets.remove(after)
        for net in nets:
            net.connections = [c for c in net.connections if c[0] not in removed]
        nets = [net for net in nets if net.connections]

    # One NAND input goes onto the neighbour's tie net, or onto a logic net
    elif args.fault == "other_tie":
        move(nets, f"{CLUSTER}_nand2_0", "A", net_of(nets, f"{NEIGHBOUR}_tielo_0", "L"))
    elif args.fault == "logic_net":
        move(nets, f"{CLUSTER}_nand2_0", "A", net_of(nets, logic_flop, "QN"))

    # A spare inverter drives a logic flip-flop's D, or a spare flip-flop's QN
    # also does
    elif args.fault == "output":
        load = Net(f"{CLUSTER}_fault_load", [(f"{CLUSTER}_inv_0", "Y")], "+ USE SIGNAL ;\n")
        nets.append(load)
        move(nets, logic_flop, "D", load)
    elif args.fault == "chain_load":
        move(nets, logic_flop, "D", net_of(nets, f"{CLUSTER}_dff_0", "QN"))

    kept = [line for line, words in zip(lines[component_start + 1:component_end], components) if words[1] not in removed]
    with open(args.target, "w") as out:
        out.writelines(lines[:component_start])
        out.write(f"COMPONENTS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[component_end:net_start])
        out.write(f"NETS {len(nets)} ;\n")
        out.writelines(net.text() for net in nets)
        out.writelines(lines[net_end:])
    print(f"{args.fault}: {len(removed)} components removed, {len(nets)} nets, written to {args.target}")


if __name__ == "__main__":
    main()
