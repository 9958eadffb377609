#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from spare_faults import Net, move, net_of, read_nets, section

# USED SPARES
# Four spares of one cluster are wired as the first gates of a fix: a NOR2 of
# two logic nets, a NAND2 of its output and a third logic net, a flip-flop
# that registers the NAND2, and an inverter on that flip-flop's QN beside its
# scan link. The inverter's output stays open.
CLUSTER = "spare_r1c11"
NOR = f"{CLUSTER}_nor2_0"
NAND = f"{CLUSTER}_nand2_0"
FLOP = f"{CLUSTER}_dff_0"
INVERTER = f"{CLUSTER}_inv_0"
SIGNAL_PINS = {
    "nor2": ["A", "B", "Y"],
    "nand2": ["A", "B", "Y"],
    "inv": ["A", "Y"],
    "dff": ["CLK", "D", "SE", "SI", "QN"],
}
HEADER = ["instance", "kind", "cluster", "cell", "gate", "pins"]


def row(name, cell, nets):
    kind = name.split("_")[2]
    pins = []
    for pin in SIGNAL_PINS[kind]:
        net = next((net.name for net in nets if (name, pin) in net.connections), "-")
        pins.append(f"{pin}={net}")
    return [name, kind, CLUSTER.removeprefix("spare_"), cell, f"{kind}_gate", " ".join(pins)]


def write_table(path, rows):
    with open(path, "w") as out:
        for fields in [HEADER] + rows:
            out.write("\t".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    lines = args.source.read_text().splitlines(keepends=True)
    component_start, component_end = section(lines, "COMPONENTS")
    components = [line.split() for line in lines[component_start + 1:component_end]]
    names = {words[1]: words[2] for words in components}
    if any(name not in names for name in (NOR, NAND, FLOP, INVERTER)):
        sys.exit(f"the cluster {CLUSTER} lacks one of its spares")
    net_start, net_end = section(lines, "NETS")
    nets = read_nets(lines, net_start, net_end)

    # The QN nets of the first three logic flip-flops in the file
    flops = [name for name, cell in names.items() if cell.startswith("SDFH") and not name.startswith("spare_")]
    sources = [net_of(nets, flop, "QN") for flop in flops[:3]]

    # REWIRING
    none_of_two = Net("eco_none_of_two", [(NOR, "Y")], "+ USE SIGNAL ;\n")
    any_of_four = Net("eco_any_of_four", [(NAND, "Y")], "+ USE SIGNAL ;\n")
    nets += [none_of_two, any_of_four]
    move(nets, NOR, "A", sources[0])
    move(nets, NOR, "B", sources[1])
    move(nets, NAND, "A", none_of_two)
    move(nets, NAND, "B", sources[2])
    move(nets, FLOP, "D", any_of_four)
    move(nets, INVERTER, "A", net_of(nets, FLOP, "QN"))

    args.folder.mkdir(parents=True, exist_ok=True)
    with open(args.folder / "used.def", "w") as out:
        out.writelines(lines[:net_start])
        out.write(f"NETS {len(nets)} ;\n")
        out.writelines(net.text() for net in nets)
        out.writelines(lines[net_end:])

    # TABLES
    # The good table maps all four. Each bad one differs from it in one row.
    good = [row(name, names[name], nets) for name in (NOR, NAND, FLOP, INVERTER)]
    write_table(args.folder / "good.tsv", good)
    write_table(args.folder / "unlisted.tsv", [fields for fields in good if fields[0] != NAND])
    wrong_pin = [list(fields) for fields in good]
    wrong_pin[0][5] = f"A={sources[0].name} B={sources[0].name} Y={none_of_two.name}"
    write_table(args.folder / "wrong_pin.tsv", wrong_pin)
    missing = [f"{CLUSTER}_nor2_9", "nor2", CLUSTER.removeprefix("spare_"), names[NOR], "nor2_gate", "A=- B=- Y=-"]
    write_table(args.folder / "no_instance.tsv", good + [missing])
    wrong_cell = [list(fields) for fields in good]
    wrong_cell[0][3] = "NOR2xp33_ASAP7_75t_L"
    write_table(args.folder / "wrong_cell.tsv", wrong_cell)
    print(f"{len(good)} spares of {CLUSTER} used, {len(nets)} nets, written to {args.folder}")


if __name__ == "__main__":
    main()
