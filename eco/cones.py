import glob
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path


class Directions(dict):
    """Pin directions, where a bit of a bus takes the bus's."""

    def get(self, pin, default=None):
        return super().get(pin.split("[")[0], default)


# LIBERTY
# Pin directions, output functions as Python expressions over whole words of
# patterns, and whether the cell holds state.
def expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|")
    function = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", function)
    return function


def read_cells(platform):
    files = []
    for vt in ("LVT", "SLVT"):
        files += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_*.lib*"))
    files.append(f"{platform}/lib/NLDM/fakeram_256x128.lib")
    cells = {}
    for path in files:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins, functions = Directions(), {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", rest)
                pins[pin.group(2)] = direction.group(1) if direction else None
                nested = re.search(r"\b(pin|bus)\s*\(", rest)
                own = rest[:nested.start()] if nested else rest
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if function and pins[pin.group(2)] == "output":
                    functions[pin.group(2)] = compile(expression(function.group(1)), match.group(1), "eval")
            name = match.group(1)
            state = re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            cells[name] = (pins, state or name.startswith("fakeram"), functions)
    return cells


# NETLISTS
# Instances with their pin connections. Names keep the escape of the Verilog,
# which tells a flattened name from a bit of a port.
def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    insts = {}
    for master, name, body in re.findall(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = net
        insts[name] = (master, pins)
    aliases = {left.strip(): right.strip() for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", text, re.M)}
    return ports, insts, aliases


def plain(name):
    return name[1:] if name.startswith("\\") else name


def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


# STRUCTURE
# A net's signature is its driver's function and drive-free cell name with its
# inputs' signatures, down to registers, macros and ports, which keep their
# names. Buffers pass their input's signature, and a symmetric gate's inputs
# are taken in any order. Equal signatures are the same function of the same
# leaves, whatever the drive strengths, buffers and pin swaps of the repair.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d")


def signatures(cells, ports, insts, aliases):
    driver = {}
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if cells[master][0].get(pin) == "output" and net:
                driver[net] = (name, pin)
    for left, right in aliases.items():
        driver.setdefault(left, ("=", right))
    memo = {}

    def signature(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            source = driver.get(net)
            if source is None:
                name = plain(net)
                memo[net] = ("port " + name) if name in ports else ("open " + net)
                stack.pop()
                continue
            inst, pin = source
            if inst == "=":
                if pin not in memo:
                    stack.append(pin)
                    continue
                memo[net] = memo[pin]
                stack.pop()
                continue
            master, pins = insts[inst]
            if cells[master][1]:
                memo[net] = "register " + plain(inst) + "/" + pin
                stack.pop()
                continue
            inputs = [(name, connected) for name, connected in sorted(pins.items())
                      if cells[master][0].get(name) == "input"]
            missing = [connected for _, connected in inputs if connected not in memo]
            if missing:
                stack.extend(missing)
                continue
            base = re.sub(r"x\d+(p\d+)?\w*?_ASAP7_75t_\w+$", "", master)
            if re.match(r"^(BUF|HB)", base) and len(inputs) == 1:
                memo[net] = memo[inputs[0][1]]
                stack.pop()
                continue
            parts = [memo[connected] for _, connected in inputs]
            if not SYMMETRIC.match(base):
                parts = [name + "=" + part for (name, _), part in zip(inputs, parts)]
            else:
                parts = sorted(parts)
            memo[net] = hashlib.sha1("|".join([base, pin] + parts).encode()).hexdigest()
            stack.pop()
        return memo[net]

    return driver, signature


def tcl(word):
    return "{" + word + "}"


def bit(name):
    found = re.findall(r"\[(\d+)\]", name.split("$")[0])
    return found[-1] if found else None


def matches(name, pattern):
    regex = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
    return re.fullmatch(regex, name) is not None


def main():
    netlist, start_netlist, patterns_file, platform, out = sys.argv[1:6]
    cells = read_cells(platform)
    ports, insts, aliases = read_netlist(netlist)
    start_ports, start_insts, start_aliases = read_netlist(start_netlist)
    driver, signature = signatures(cells, ports, insts, aliases)
    start_driver, start_signature = signatures(cells, start_ports, start_insts, start_aliases)

    # SIGNALS OF THE START DATABASE
    # Each driven net by its signature, the first driver that is not a buffer
    # preferred, so that a cone joins a signal ahead of its hold buffers.
    known = {}
    for net, (inst, pin) in sorted(start_driver.items()):
        if inst == "=" or re.match(r"(BUF|HB)", start_insts[inst][0]) or cells[start_insts[inst][0]][1]:
            continue
        known.setdefault(start_signature(net), net)

    # CHANGED AND NEW REGISTERS
    # Each line of the list: a name pattern of the synthesized registers, and
    # "changed" (its next state differs from 1.0) or "new".
    changed, new = [], []
    for line in open(patterns_file):
        line = line.split("#")[0].strip()
        if not line:
            continue
        pattern, kind = line.split()
        found = [name for name in insts if cells[insts[name][0]][1] and matches(plain(name).split("$")[0], pattern)]
        if not found:
            sys.exit(f"cones: no register matches {pattern}")
        (changed if kind == "changed" else new).extend(sorted(found))

    # CONES
    # Back from each register's data inputs to registers, ports and signals
    # that the start database already carries.
    gates, nets, leaves = set(), set(), {}
    connections = []
    stack = []
    for name in changed + new:
        master, pins = insts[name]
        for pin, net in pins.items():
            if cells[master][0].get(pin) == "input" and pin != "CLK":
                stack.append(net)
                connections.append((name, pin, net))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            if ports.get(plain(net)) != "input":
                sys.exit(f"cones: {net} has no driver")
            leaves[net] = ("port", plain(net))
            continue
        inst, pin = source
        master, pins = insts[inst]
        if cells[master][1]:
            leaves[net] = ("register", database_name(inst) + "/" + pin)
            continue
        if signature(net) in known:
            leaves[net] = ("net", database_name(known[signature(net)]))
            continue
        nets.add(net)
        gates.add(inst)
        for gate_pin, gate_net in pins.items():
            direction = cells[master][0].get(gate_pin)
            if direction == "input":
                stack.append(gate_net)
            if direction in ("input", "output") and gate_net:
                connections.append((inst, gate_pin, gate_net))

    # NEW REGISTERS
    # Clocked like the existing register on the same clock net whose name is
    # the nearest, which also gives its place and scan chain.
    new_rows, new_outputs = [], set()
    for name in new:
        master, pins = insts[name]
        best, best_score = None, None
        for other, (other_master, other_pins) in insts.items():
            if other in new or not cells[other_master][1] or other_pins.get("CLK") != pins["CLK"]:
                continue
            if other_master.startswith(("ICG", "fakeram")):
                continue
            score = (len(os.path.commonprefix([other, name])), bit(other) == bit(name))
            if best is None or score > best_score or (score == best_score and other < best):
                best, best_score = other, score
        new_rows.append((database_name(name), master, database_name(best)))
        for pin, net in pins.items():
            if cells[master][0].get(pin) == "output" and net:
                connections.append((name, pin, net))
                new_outputs.add(net)

    # OUTPUT
    def owner(inst):
        return database_name(inst) if inst in changed or inst in new else database_name("\\eco_" + plain(inst))

    def target(net):
        if net in leaves and net not in new_outputs:
            return leaves[net]
        return ("net", database_name("\\eco_" + plain(net)))

    created = sorted(nets | new_outputs)
    lines = ["# Generated by eco/cones.py from the ECO's synthesized netlist. Do not edit."]
    lines.append("set eco_changed [list " + " ".join(tcl(database_name(name)) for name in changed) + "]")
    lines.append("set eco_new [list " + " ".join(
        "[list " + " ".join(tcl(word) for word in row) + "]" for row in new_rows) + "]")
    lines.append("set eco_cells [list " + " ".join(
        "[list " + tcl(owner(gate)) + " " + tcl(insts[gate][0]) + "]" for gate in sorted(gates)) + "]")
    lines.append("set eco_nets [list " + " ".join(tcl(target(net)[1]) for net in created) + "]")
    rows = sorted({"[list " + " ".join(tcl(word) for word in (owner(inst), pin) + target(net)) + "]"
                   for inst, pin, net in connections})
    lines.append("set eco_connections [list \\\n  " + " \\\n  ".join(rows) + "]")
    Path(out).write_text("\n".join(lines) + "\n")

    # OLD CONES
    # Cells of the start database that feed only the changed registers' data
    # inputs: what the sweep can remove at most.
    start_loads = {}
    for inst, (master, pins) in start_insts.items():
        for pin, net in pins.items():
            if cells[master][0].get(pin) == "input":
                start_loads.setdefault(net, set()).add(inst)
    exclusive, frontier = set(changed), []
    for name in changed:
        frontier.append(start_insts[name][1]["D"])
    while frontier:
        net = frontier.pop()
        source = start_driver.get(net)
        if source is None or source[0] == "=" or source[0] in exclusive:
            continue
        inst = source[0]
        master, pins = start_insts[inst]
        if cells[master][1] or not start_loads.get(net, set()) <= exclusive:
            continue
        outputs = [other for pin, other in pins.items() if cells[master][0].get(pin) == "output" and other]
        if any(not start_loads.get(other, set()) <= exclusive for other in outputs):
            continue
        exclusive.add(inst)
        frontier.extend(other for pin, other in pins.items() if cells[master][0].get(pin) == "input")
    old_cells = len(exclusive) - len(changed)
    touched = len(created) + len(set(leaves) - new_outputs) + len(changed) + 3 * len(new)

    kinds = [kind for kind, _ in leaves.values()]
    print(f"cones: {len(changed)} changed registers, {len(new)} new registers, {len(gates)} gates, "
          f"{len(created)} nets; leaves: {kinds.count('register')} registers, {kinds.count('port')} ports, "
          f"{kinds.count('net')} signals of the start database")
    for name, master, reference in new_rows:
        print(f"cones: new register {name} ({master}) beside {reference}")
    print(f"cones: estimate {len(gates) + len(new)} cells added, at most {old_cells} removed, "
          f"{touched} nets with new pins")


if __name__ == "__main__":
    main()
