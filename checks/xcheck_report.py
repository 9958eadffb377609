#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PHASES = ["power-on reset", "after power-on", "core reset", "after core reset", "axi reset", "after axi reset"]
PHASE = re.compile(r"([a-z -]+): (\d+) cycles checked, (\d+) unknown")
UNKNOWN = re.compile(r"unknown in cycle \d+ of ([a-z -]+):( \w+)+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="the simulation's output")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    args = parser.parse_args()

    faults = []
    phases = []
    cycles = 0
    unknown = 0
    verdict = None
    for line in args.log.read_text().splitlines():
        phase = PHASE.fullmatch(line)
        if phase:
            phases.append(phase.group(1))
            cycles += int(phase.group(2))
            unknown += int(phase.group(3))
            if int(phase.group(2)) == 0:
                faults.append(f"{phase.group(1)}: no cycle checked")
        elif UNKNOWN.fullmatch(line):
            faults.append(line)
        elif line in ("XCHECK PASS", "XCHECK FAIL") and verdict is None:
            verdict = line.split()[1]
        else:
            faults.append(f"unparsed line: {line}")
    if phases != PHASES:
        faults.append(f"phases checked: {', '.join(phases) or 'none'}")
    if unknown:
        faults.append(f"{unknown} cycles with an unknown control output")
    if args.status != 0:
        faults.append(f"the simulation ended with status {args.status}")
    if verdict != "PASS":
        faults.append(f"the testbench's verdict is {verdict}")

    for fault in faults:
        print(f"FAIL {fault}")
    result = "FAIL" if faults else "PASS"
    print(f"xcheck: {len(phases)} phases, {cycles} cycles, {unknown} unknown: {result}")
    raise SystemExit(1 if faults else 0)


if __name__ == "__main__":
    main()
