#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)
BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.M | re.S)

# Flip-flop and latch outputs get this delay in ns. The clock reaches flip-flops
# behind gates and buffers some delta cycles after their neighbours, and without
# it the later ones would take the new value and skip a stage.
OUTPUT_DELAY = "0.05"


def read_models(folder):
    primitives = {}
    modules = {}
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"no cell models in {folder}")
    for path in files:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            (primitives if kind == "primitive" else modules)[name] = match.group(0)
    return primitives, modules


def flavour(text, name, suffix):
    text = text.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{suffix}", 1)
    if re.search(r"altos_(dff|latch)", text):
        text = re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #{OUTPUT_DELAY} (\2, ", text, flags=re.M)
    return text


def write_cells(netlist, folder, target):
    primitives, modules = read_models(folder)
    used = sorted(set(CELL.findall(netlist.read_text())))
    missing = [f"{name}_ASAP7_75t_{suffix}" for name, suffix in used if f"{name}_ASAP7_75t_R" not in modules]
    if missing:
        sys.exit(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    parts = ["`timescale 1ns/10ps"]
    parts += primitives.values()
    parts += [flavour(modules[f"{name}_ASAP7_75t_R"], name, suffix) for name, suffix in used]
    target.write_text("\n\n".join(parts) + "\n")


def write_chains(summary, target):
    lengths = []
    inverted = []
    for line in summary.read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) length (\d+) inversions (\d+)", line)
        if not match or int(match.group(1)) != len(lengths):
            sys.exit(f"unparsed line in {summary}: {line}")
        lengths.append(int(match.group(2)))
        inverted.append(int(match.group(3)) % 2)
    if len(lengths) != 16 or min(lengths) == 0:
        sys.exit(f"{summary} gives {len(lengths)} chains, the shortest of {min(lengths, default=0)} flip-flops")
    target.write_text(
        f"localparam int LENGTH [16] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit INVERTED [16] = '{{{', '.join(map(str, inverted))}}};\n"
        f"localparam int LONGEST = {max(lengths)};\n"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="the check's build folder")
    parser.add_argument("models", type=Path, help="the platform's RVT cell models")
    args = parser.parse_args()
    write_cells(args.folder / "netlist.v", args.models, args.folder / "cells.v")
    write_chains(args.folder / "chains.txt", args.folder / "chains.svh")


if __name__ == "__main__":
    main()
