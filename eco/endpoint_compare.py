"""Slack of every timing end before and after the fix, at one corner.

    endpoint_compare.py CORNER BEFORE.tsv AFTER.tsv NETLIST.v CHANGED_NETS SPEF

An end is touched when a net whose pins the fix changed reaches it through
logic. Every untouched end that lost more than 1 ps is listed with the changed
nets that couple to its last three stages in the fix's extraction.
"""
import collections
import re
import sys

LOSS_LIMIT_PS = 1.0
HOLD_MARGIN_PS = 1.4
inputs = {}
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def read_slacks(path):
    slacks = {}
    for line in open(path).read().splitlines()[1:]:
        end, check, slack = line.split("\t")
        slacks[(end, check)] = float(slack)
    return slacks


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    inputs.clear()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip().lstrip("\\").strip()
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
                inputs[(name, pin)] = net
    return cells, drivers, loads


def touched_ends(cells, loads, drivers_by_cell, ports, changed):
    ends = set()
    seen = set()
    queue = list(changed)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            ends.add(net)
        for name, pin in loads.get(net, []):
            if SEQUENTIAL.match(cells[name]):
                ends.add(f"{name}/{pin}")
            else:
                queue.extend(drivers_by_cell.get(name, []))
    return ends


def read_coupling(path, wanted):
    names = {}
    coupled = collections.defaultdict(float)
    section = None
    net = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "*NAME_MAP":
            section = "names"
            continue
        if fields[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            section = None
            continue
        if fields[0] == "*D_NET":
            section = "net"
            net = names.get(fields[1], fields[1])
            continue
        if fields[0] == "*CAP":
            section = "caps"
            continue
        if fields[0] in ("*RES", "*CONN", "*END"):
            section = "net" if fields[0] != "*END" else None
            continue
        if section == "names" and len(fields) == 2:
            names[fields[0]] = fields[1].replace("\\", "")
        elif section == "caps" and len(fields) == 4:
            other = fields[2].rsplit(":", 1)[0]
            other = names.get(other, other)
            if net in wanted or other in wanted:
                pair = (net, other) if net in wanted else (other, net)
                coupled[pair] += float(fields[3])
    return coupled


corner, before_path, after_path, netlist_path, changed_path, spef_path = sys.argv[1:7]
before = read_slacks(before_path)
after = read_slacks(after_path)
changed = {name.replace("\\", "") for name in open(changed_path).read().split()}
cells, drivers, loads = read_netlist(netlist_path)
drivers_by_cell = collections.defaultdict(list)
for net, (name, pin) in drivers.items():
    drivers_by_cell[name].append(net)
ports = set(re.findall(r"^\s*output\s*(?:\[[^\]]*\])?\s*([^;]+);", open(netlist_path).read(), re.M))
ports = {name.strip() for group in ports for name in group.split(",")}
touched = touched_ends(cells, loads, drivers_by_cell, ports, changed)

# The nets of an end's last three stages, and of its clock's last three
def fan_in(end, depth=3):
    name, _, pin = end.rpartition("/")
    frontier = []
    if name and name in cells:
        frontier = [inputs[(name, other)] for other in (pin, "CLK") if (name, other) in inputs]
    else:
        frontier = [end]
    nets = set()
    for _ in range(depth):
        next_frontier = []
        for net in frontier:
            if net in nets:
                continue
            nets.add(net)
            driver = drivers.get(net)
            if driver and not SEQUENTIAL.match(cells[driver[0]]):
                next_frontier.extend(other for (instance, _), other in inputs.items() if instance == driver[0])
        frontier = next_frontier
    return nets


common = sorted(set(before) & set(after))
missing = sorted(set(before) - set(after))
new_ends = sorted(set(after) - set(before))
lost = []
for key in common:
    end, check = key
    loss = before[key] - after[key]
    if loss > LOSS_LIMIT_PS and end not in touched:
        lost.append((loss, end, check))
lost.sort(reverse=True)

print(f"{corner}: {len(common)} end checks compared, {len(new_ends)} new, {len(missing)} lost, "
      f"{len(touched)} ends touched by the fix")
for key in new_ends:
    print(f"{corner} new end {key[0]} {key[1]}: {after[key]:.2f} ps")
for check in ("setup", "hold"):
    keys = [key for key in common if key[1] == check]
    worst_before = min(keys, key=lambda key: before[key])
    worst_after = min(keys, key=lambda key: after[key])
    print(f"{corner} {check}: worst {before[worst_before]:.2f} ps before ({worst_before[0]}), "
          f"{after[worst_after]:.2f} ps after ({worst_after[0]})")
    touched_keys = [key for key in keys if key[0] in touched]
    if touched_keys:
        changes = [after[key] - before[key] for key in touched_keys]
        worst = min(touched_keys, key=lambda key: after[key])
        print(f"{corner} {check}, touched ends: {len(changes)}, change from {min(changes):+.2f} to {max(changes):+.2f} ps, "
              f"worst {after[worst]:.2f} ps ({worst[0]})")

coupled = read_coupling(spef_path, changed) if lost else {}
print(f"{corner}: {len(lost)} untouched end checks lost more than {LOSS_LIMIT_PS} ps")
for loss, end, check in lost:
    nets = fan_in(end)
    beside = sorted(((cap, new, old) for (new, old), cap in coupled.items() if old in nets), reverse=True)
    text = ", ".join(f"{new} couples {cap * 1000:.3f} fF to {old}" for cap, new, old in beside[:3]) or "no changed net couples"
    print(f"  {end} {check}: {before[(end, check)]:.2f} -> {after[(end, check)]:.2f} ps ({-loss:+.2f}); {text}")
for key in missing[:10]:
    print(f"  in release 1.3 only: {key[0]} {key[1]}")

misses = [key for key in common if after[key] < 0 or
          (key[1] == "hold" and after[key] < min(before[key], HOLD_MARGIN_PS))]
misses += [key for key in new_ends if after[key] < (HOLD_MARGIN_PS if key[1] == "hold" else 0)]
for end, check in misses[:10]:
    print(f"FAIL {end} {check}: {before.get((end, check), float('nan')):.2f} -> {after[(end, check)]:.2f} ps")
if missing:
    print(f"FAIL {len(missing)} end checks of release 1.3 are not timed in the fix")
verdict = "FAIL" if misses or missing else "PASS"
print(f"endpoint-compare {corner}: {len(misses)} ends under their margin: {verdict}")
sys.exit(verdict != "PASS")
