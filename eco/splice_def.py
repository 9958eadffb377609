"""Puts the routed wiring of the changed nets into the mapped DEF, which keeps every other wire as it was."""

import sys


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    return start, end


def net_entries(lines, start, end):
    entries = {}
    order = []
    current = None
    for i in range(start + 1, end):
        line = lines[i]
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            entries[current] = [line]
            order.append(current)
        elif current is None:
            raise ValueError(f"line {i + 1} lies outside any net: {line.rstrip()}")
        else:
            entries[current].append(line)
        if line.rstrip().endswith(";") and current is not None:
            current = None
    return entries, order


mapped_path, routed_path, changed_path, out_path = sys.argv[1:5]
mapped = open(mapped_path).readlines()
routed = open(routed_path).readlines()
changed = [name for name in open(changed_path).read().split() if name]

mapped_start, mapped_end = nets_section(mapped)
mapped_nets, order = net_entries(mapped, mapped_start, mapped_end)
routed_start, routed_end = nets_section(routed)
routed_nets, _ = net_entries(routed, routed_start, routed_end)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


for name in changed:
    key = name if name in mapped_nets else def_name(name)
    if key not in mapped_nets:
        sys.exit(f"FAIL changed net {name} is not in the mapped DEF")
    if key not in routed_nets:
        sys.exit(f"FAIL changed net {name} was not routed")
    if not any("ROUTED" in line for line in routed_nets[key]):
        sys.exit(f"FAIL changed net {name} has no wiring in the routed DEF")
    if any("ROUTED" in line for line in mapped_nets[key]):
        sys.exit(f"FAIL changed net {name} still has wiring in the mapped DEF")
    mapped_nets[key] = routed_nets[key]

with open(out_path, "w") as out:
    out.writelines(mapped[: mapped_start + 1])
    for name in order:
        out.writelines(mapped_nets[name])
    out.writelines(mapped[mapped_end:])
print(f"ECO SPLICE {len(changed)} routed nets put into {len(order)} nets")
