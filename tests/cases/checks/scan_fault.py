#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def flop_at(order, chain, position):
    for line in order.read_text().splitlines():
        fields = line.split(" ", 2)
        if int(fields[0]) == chain and int(fields[1]) == position:
            return fields[2].replace("\\", "")
    sys.exit(f"no flip-flop {position} on chain {chain}")


def scan_input(text, name):
    instance = re.compile(r"\s(?:\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\((.*?)\);", re.S)
    match = instance.search(text)
    if not match:
        sys.exit(f"{name} is not in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "cut"])
    parser.add_argument("folder", type=Path, help="the scan check's build folder")
    parser.add_argument("target", type=Path)
    args = parser.parse_args()
    text = (args.folder / "netlist.v").read_text()
    order = args.folder / "chain_flops.txt"

    # Flip-flop 100 of chains 3 and 4 trade scan inputs, or that of chain 5 is cut off and tied low
    if args.fault == "swap":
        first = scan_input(text, flop_at(order, 3, 100))
        second = scan_input(text, flop_at(order, 4, 100))
        low, high = sorted([first, second])
        text = (text[:low[0]] + text[high[0]:high[1]] + text[low[1]:high[0]]
                + text[low[0]:low[1]] + text[high[1]:])
    else:
        start, end = scan_input(text, flop_at(order, 5, 100))
        text = text[:start] + "1'b0" + text[end:]
    args.target.write_text(text)


if __name__ == "__main__":
    main()
