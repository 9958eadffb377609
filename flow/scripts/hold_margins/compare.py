import argparse
import csv
import math
import os
import re
import statistics
import sys

COLUMNS = ["endpoint", "slack_ps", "startpoint", "start_kind", "launch_clock", "capture_clock"]
CLASSES = ["scan shift (SI)", "internal", "cross clock", "input port", "output port"]


def fail(message):
    print(f"HOLD COMPARE FAIL: {message}")
    sys.exit(1)


# {(end, launch clock, capture clock, start kind): record}
def read_ends(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    ends = {}
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path}:{number}: {len(row)} fields")
            record = dict(zip(COLUMNS, row))
            try:
                record["slack_ps"] = float(record["slack_ps"])
            except ValueError:
                fail(f"{path}:{number}: slack {record['slack_ps']!r}")
            key = (record["endpoint"], record["launch_clock"], record["capture_clock"], record["start_kind"])
            if key in ends:
                fail(f"{path}:{number}: {key} twice")
            ends[key] = record
    if not ends:
        fail(f"{path} holds no ends")
    return ends


# {end: record of its worst path}, as sign-off reports one path for each end
def worst_by_end(ends):
    worst = {}
    for record in ends.values():
        name = record["endpoint"]
        if name not in worst or record["slack_ps"] < worst[name]["slack_ps"]:
            worst[name] = record
    return worst


# Sign-off's facts file: "slack min ROLE PORT SLACK_NS END START" for each hold end
def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields in a hold slack")
            try:
                slacks[fields[5]] = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {fields[4]!r}")
    if not slacks:
        fail(f"{path} holds no hold slacks")
    return slacks


def same_ends(first, second, names):
    if set(first) != set(second):
        missing = sorted(set(first) ^ set(second))
        fail(f"{names} differ in {len(missing)} ends, such as {missing[0]}")


def end_class(record):
    if "/" not in record["endpoint"]:
        return "output port"
    if record["start_kind"] == "port":
        return "input port"
    if record["launch_clock"] != record["capture_clock"]:
        return "cross clock"
    if record["endpoint"].endswith("/SI"):
        return "scan shift (SI)"
    return "internal"


# Nearest rank
def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


def spread(values):
    return (f"n {len(values):5d}  mean {statistics.mean(values):6.2f}  p1 {percentile(values, 0.01):6.2f}  "
            f"p50 {percentile(values, 0.50):6.2f}  p95 {percentile(values, 0.95):6.2f}  "
            f"p99 {percentile(values, 0.99):6.2f}  min {min(values):6.2f}  max {max(values):6.2f}")


# ROUTER AGAINST SIGN-OFF
def signoff(arguments):
    router = worst_by_end(read_ends(arguments.router))
    reference = read_signoff(arguments.signoff)
    if set(router) != set(reference):
        fail(f"router and sign-off differ in {len(set(router) ^ set(reference))} ends")
    worst = sorted(router, key=lambda name: router[name]["slack_ps"])[:arguments.count]
    if len(worst) < arguments.count:
        fail(f"only {len(worst)} ends")
    print(f"worst hold: router {min(r['slack_ps'] for r in router.values()):.2f} ps, "
          f"sign-off {min(reference.values()):.2f} ps")
    print(f"{arguments.count} worst ends of the router, up to {router[worst[-1]]['slack_ps']:.2f} ps")
    differences = [reference[name] - router[name]["slack_ps"] for name in worst]
    print(f"sign-off minus router: {spread(differences)}")
    shortfall = [-value for value in differences]
    print(f"router minus sign-off: {spread(shortfall)}")
    for label in CLASSES:
        values = [reference[name] - router[name]["slack_ps"] for name in worst if end_class(router[name]) == label]
        if values:
            print(f"  {label:16s} sign-off minus router: {spread(values)}")
    if arguments.timer:
        timer = worst_by_end(read_ends(arguments.timer))
        same_ends(router, timer, "router and timer sessions")
        values = [reference[name] - timer[name]["slack_ps"] for name in worst]
        print(f"sign-off minus router's timer on sign-off's parasitics: {spread(values)}")
        values = [timer[name]["slack_ps"] - router[name]["slack_ps"] for name in worst]
        print(f"sign-off's parasitics minus router's, both in the router's timer: {spread(values)}")
    print("HOLD COMPARE DONE")


# ESTIMATES AGAINST EXTRACTION
def stages(arguments):
    estimate = read_ends(arguments.estimate)
    routed = read_ends(arguments.routed)
    same_ends(estimate, routed, "estimate and routed")
    chosen = [name for name in routed
              if estimate[name]["slack_ps"] < arguments.below or routed[name]["slack_ps"] < arguments.below]
    if not chosen:
        fail(f"no end under {arguments.below} ps")
    print(f"{len(chosen)} ends under {arguments.below} ps at either; estimate minus routed, ps:")
    groups = {"scan shift (SI)": [], "other": []}
    for label in CLASSES:
        values = [estimate[name]["slack_ps"] - routed[name]["slack_ps"] for name in chosen
                  if end_class(routed[name]) == label]
        if not values:
            continue
        groups["scan shift (SI)" if label == "scan shift (SI)" else "other"].extend(values)
        worst_estimate = min(estimate[name]["slack_ps"] for name in chosen if end_class(routed[name]) == label)
        worst_routed = min(routed[name]["slack_ps"] for name in chosen if end_class(routed[name]) == label)
        print(f"  {label:16s} {spread(values)}  worst {worst_estimate:.2f} / {worst_routed:.2f}")
    for label, values in groups.items():
        print(f"  all {label:12s} {spread(values)}")
    for limit in arguments.limits:
        for label in CLASSES:
            names = [name for name in chosen if end_class(routed[name]) == label]
            if not names:
                continue
            short = sum(1 for name in names if routed[name]["slack_ps"] < limit)
            print(f"  routed under {limit:g} ps: {label:16s} {short:5d} of {len(names)}")
    # Ends that the tree-stage repair left just over its margin: how far the
    # routed wires take them below their estimate
    if arguments.padded:
        low, high = arguments.padded
        for label in CLASSES:
            values = [estimate[name]["slack_ps"] - routed[name]["slack_ps"] for name in routed
                      if low <= estimate[name]["slack_ps"] < high and end_class(routed[name]) == label]
            if not values:
                continue
            shares = "  ".join(f">{step:g} {100.0 * sum(1 for value in values if value > step) / len(values):5.1f}%"
                               for step in (0, 1, 2, 3, 4, 6, 8))
            print(f"  estimate {low:g} to {high:g} ps, {label:16s} n {len(values):5d}, routed lower by  {shares}")
    print("HOLD COMPARE DONE")


# FLAT TIMING CASES
def cases(arguments):
    base = read_ends(os.path.join(arguments.directory, arguments.base + ".tsv"))
    print(f"{'case':18s} {'class':16s} {'worst':>8s} {'base':>8s} {'loss max':>9s} {'loss p99':>9s} "
          f"{'loss mean':>9s} {'gain max':>9s}")
    for case in arguments.cases:
        other = read_ends(os.path.join(arguments.directory, case + ".tsv"))
        same_ends(base, other, f"{arguments.base} and {case}")
        for label in CLASSES:
            names = [name for name in base if end_class(base[name]) == label]
            if not names:
                continue
            losses = [base[name]["slack_ps"] - other[name]["slack_ps"] for name in names]
            print(f"{case:18s} {label:16s} {min(other[n]['slack_ps'] for n in names):8.2f} "
                  f"{min(base[n]['slack_ps'] for n in names):8.2f} {max(losses):9.2f} "
                  f"{percentile(losses, 0.99):9.2f} {statistics.mean(losses):9.2f} {-min(losses):9.2f}")
    print("HOLD COMPARE DONE")


# PORT GROUPS
def port_group(name):
    if name.startswith("s_axi_"):
        return "s_axi_*"
    return re.sub(r"\d+", "*", re.sub(r"\[\d+\]$", "", name))


def ports(arguments):
    tables = {}
    for case in [arguments.base] + arguments.cases:
        ends = read_ends(os.path.join(arguments.directory, case + ".tsv"))
        worst = {}
        for record in ends.values():
            label = end_class(record)
            if label == "input port":
                key = ("input", port_group(record["startpoint"]))
            elif label == "output port":
                key = ("output", port_group(record["endpoint"]))
            else:
                continue
            worst[key] = min(worst.get(key, math.inf), record["slack_ps"])
        tables[case] = worst
    keys = sorted(tables[arguments.base])
    for case, worst in tables.items():
        if sorted(worst) != keys:
            fail(f"{case} has other port groups than {arguments.base}")
    print(f"{'direction':10s} {'ports':18s} " + " ".join(f"{case:>14s}" for case in tables))
    for key in keys:
        print(f"{key[0]:10s} {key[1]:18s} " + " ".join(f"{tables[case][key]:14.2f}" for case in tables))
    print("HOLD COMPARE DONE")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("signoff")
    command.add_argument("--router", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--timer")
    command.add_argument("--count", type=int, default=2000)
    command.set_defaults(run=signoff)
    command = commands.add_parser("stages")
    command.add_argument("--estimate", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--below", type=float, default=30.0)
    command.add_argument("--limits", type=float, nargs="*", default=[])
    command.add_argument("--padded", type=float, nargs=2)
    command.set_defaults(run=stages)
    command = commands.add_parser("cases")
    command.add_argument("--directory", required=True)
    command.add_argument("--base", default="sdc")
    command.add_argument("cases", nargs="+")
    command.set_defaults(run=cases)
    command = commands.add_parser("ports")
    command.add_argument("--directory", required=True)
    command.add_argument("--base", default="sdc")
    command.add_argument("cases", nargs="*", default=[])
    command.set_defaults(run=ports)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
