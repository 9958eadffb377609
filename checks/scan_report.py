#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

CHAIN = re.compile(r"chain (\d+): length (\d+), (\d+) bits checked, (\d+) wrong, first at cycle (-?\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="the check's build folder")
    parser.add_argument("log", type=Path, help="the simulation's output")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    args = parser.parse_args()

    faults = []
    lengths = {}
    for line in (args.folder / "chains.txt").read_text().splitlines():
        chain, length = re.fullmatch(r"chain (\d+) length (\d+) inversions \d+", line).group(1, 2)
        lengths[int(chain)] = int(length)
    flops = sum(lengths.values())

    # SIMULATION OUTPUT
    # Every line is the testbench's, and every chain reports once.
    verdict = None
    reported = set()
    for line in args.log.read_text().splitlines():
        match = CHAIN.fullmatch(line)
        if match:
            chain, length, checked, wrong, first = map(int, match.groups())
            reported.add(chain)
            if lengths.get(chain) != length:
                faults.append(f"chain {chain} simulated with {length} flip-flops, traced with {lengths.get(chain)}")
            if wrong:
                faults.append(f"chain {chain}: {wrong} of {checked} bits wrong, the first at cycle {first}")
        elif line in ("SCAN PASS", "SCAN FAIL") and verdict is None:
            verdict = line.split()[1]
        else:
            faults.append(f"unparsed line: {line}")
    if args.status != 0:
        faults.append(f"the simulation ended with status {args.status}")
    if reported != set(range(16)) or len(lengths) != 16:
        faults.append(f"{len(reported)} chains simulated, {len(lengths)} traced, not 16")
    if verdict != "PASS":
        faults.append(f"the testbench's verdict is {verdict}")

    print("chain lengths: " + ", ".join(str(lengths[chain]) for chain in sorted(lengths)))
    for fault in faults:
        print(f"FAIL {fault}")
    result = "FAIL" if faults else "PASS"
    print(f"scan-check: {len(lengths)} chains, {flops} flops: {result}")
    raise SystemExit(1 if faults else 0)


if __name__ == "__main__":
    main()
