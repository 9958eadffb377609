import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["macros", "clock tree buffers", "clock gates", "flip-flops", "hold buffers", "spare cells", "other logic"]
TOLERANCE_MW = 0.005
SIGNOFF_SPLIT = [
    ("clock_power_mw", "clock", ["clock tree buffers", "clock gates"]),
    ("sequential_power_mw", "sequential", ["flip-flops", "spare flip-flops"]),
    ("combinational_power_mw", "combinational", ["hold buffers", "spare logic", "other logic"]),
]
LISTED_FAILURES = 10

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
FLIP_FLOP = re.compile(r"^(DFF|SDF)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
HOLD_NAME = re.compile(r"^hold\d+$")
CLOCK_BUFFER_NAME = re.compile(r"^clkbuf_")
SPARE_NAME = re.compile(r"^spare_r\d+c\d+_")

failures = []


def fail(text):
    failures.append(text)


def stop(summary):
    report_failures()
    print(f"power-groups: {summary}: FAIL")
    sys.exit(1)


def report_failures():
    for text in failures[:LISTED_FAILURES]:
        print(f"FAIL {text}")
    if len(failures) > LISTED_FAILURES:
        print(f"FAIL {len(failures) - LISTED_FAILURES} more like these")


def plain(name):
    return name.replace("\\", "").strip()


# POWER PER INSTANCE

def read_instances(path):
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
            return rows
        position = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
                continue
            try:
                figures = [float(fields[position[column]]) for column in COLUMNS[2:]]
            except ValueError:
                fail(f"{path} line {number}: not a number in {line.strip()!r}")
                continue
            if not all(math.isfinite(value) and value >= 0 for value in figures):
                fail(f"{path} line {number}: negative or infinite power")
                continue

            # The power analysis works in single precision, so the parts may
            # differ from the total in the eighth digit.
            internal, switching, leakage, total = figures
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * total:
                fail(f"{path} line {number}: the parts add to {internal + switching + leakage:.6g} W, total {total:.6g} W")
            name = plain(fields[position["instance"]])
            if name in rows:
                fail(f"{path} line {number}: {name} listed twice")
                continue
            rows[name] = (fields[position["cell"]], internal, switching, leakage, total)
    if not rows and not failures:
        fail(f"{path}: no instances")
    return rows


# NETLIST

class Design:
    def __init__(self):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.inputs = set()

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.loads[net].append((instance, pin))


def verilog_net(expression):
    expression = expression.strip()
    if not expression or expression.startswith("{") or "'" in expression:
        return None
    return plain(expression)


CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
INSTANCE = re.compile(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+)$", re.S)


def read_verilog(path):
    design = Design()
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = text.count("endmodule")
    if modules != 1:
        fail(f"{path}: {modules} modules, a flat netlist has one")
        return design
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("module "):
            continue

        declared = DECLARATION.match(statement)
        if declared:
            if declared.group(1) != "input":
                continue
            for name in declared.group(5).split(","):
                name = plain(name)
                if declared.group(2):
                    low, high = sorted((int(declared.group(3)), int(declared.group(4))))
                    design.inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    design.inputs.add(name)
            continue

        # A plain assign joins two nets, so the trace follows it as a load.
        assigned = ASSIGN.match(statement)
        if assigned:
            target, source = verilog_net(assigned.group(1)), verilog_net(assigned.group(2))
            if target and source:
                design.loads[source].append((None, target))
            continue

        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{path}: statement not understood: {statement[:80]!r}")
            continue
        cell, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
        design.cells[name] = cell
        for connection in CONNECTION.finditer(body):
            net = verilog_net(connection.group(2))
            if net:
                design.connect(name, connection.group(1), net)
        if CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"{path}: connections of {name} not understood")
    return design


def def_statements(lines, section):
    statement = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            return
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)
    fail(f"DEF section {section} has no end")


def read_def(path):
    design = Design()
    directions = {}
    port_nets = {}
    sections = set()
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue
            section = words[0]
            sections.add(section)
            for statement in def_statements(lines, section):
                if statement[0] != "-" or len(statement) < (3 if section == "COMPONENTS" else 2):
                    fail(f"{path}: {section} entry not understood: {' '.join(statement[:6])!r}")
                    continue
                name = plain(statement[1])
                if section == "COMPONENTS":
                    design.cells[name] = statement[2]
                elif section == "PINS":
                    for key, value in zip(statement, statement[1:]):
                        if key == "DIRECTION":
                            directions[name] = value
                        elif key == "NET":
                            port_nets[name] = plain(value)
                else:
                    words = statement[2:]
                    if "+" in words:
                        words = words[:words.index("+")]
                    if len(words) % 4 or any(words[i] != "(" or words[i + 3] != ")" for i in range(0, len(words), 4)):
                        fail(f"{path}: connections of net {name} not understood")
                        continue
                    for i in range(0, len(words), 4):
                        if words[i + 1] != "PIN":
                            design.connect(plain(words[i + 1]), words[i + 2], name)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            fail(f"{path}: no {section} section")
    design.inputs = {port_nets.get(port, port) for port, direction in directions.items() if direction == "INPUT"}
    return design


# CLOCK TRACE
# From every input port forward through buffers, inverters and clock gates.
# A port is a clock when the trace reaches the clock pin of a flip-flop or a
# gate. The trace stops at every other pin, and a macro counts as clocked by
# whichever of its pins a clock reaches.

def trace_port(design, port):
    buffers, sinks = set(), {}
    stack = [(port, False)]
    seen = set()
    while stack:
        net, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                stack.append((pin, gated))
                continue
            cell = design.cells.get(instance, "")
            outputs = design.pins[instance]
            if BUFFER.match(cell) and pin == "A" and "Y" in outputs:
                buffers.add(instance)
                stack.append((outputs["Y"], gated))
                continue
            if pin == "CLK" or not STANDARD_CELL.search(cell):
                sinks.setdefault(instance, (pin, gated))
            if CLOCK_GATE.match(cell) and pin == "CLK" and "GCLK" in outputs:
                stack.append((outputs["GCLK"], True))
    return buffers, sinks


def trace_clocks(design):
    clock_buffers, sinks, clocks = set(), {}, []
    for port in sorted(design.inputs):
        buffers, reached = trace_port(design, port)
        if any(pin == "CLK" and STANDARD_CELL.search(design.cells[name]) for name, (pin, _) in reached.items()):
            clocks.append(port)
            clock_buffers |= buffers
            sinks.update((name, gated) for name, (pin, gated) in reached.items())
    return clocks, clock_buffers, sinks


# LIBERTY
# Enough of the format to read units and the clock pin's energy of a macro.

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                    position += 1
                else:
                    node["complex"][name] = values
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        return node

    return group("file", [])


UNIT = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "mv": 1e-3, "v": 1.0}


def clock_pin_energy(path, cells):
    try:
        top = parse_liberty(open(path).read())
        library = top["groups"][0]
        capacitance = library["complex"]["capacitive_load_unit"]
        voltage = re.fullmatch(r"([\d.]+)\s*(\w+)", library["attrs"]["voltage_unit"])
        energy_unit = float(capacitance[0]) * UNIT[capacitance[1].lower()] * \
            (float(voltage.group(1)) * UNIT[voltage.group(2).lower()]) ** 2
    except (ValueError, KeyError, IndexError, AttributeError) as error:
        fail(f"{path}: units not read ({error})")
        return {}

    energies = {}
    for cell in library["groups"]:
        if cell["kind"] != "cell" or cell["args"][0] not in cells:
            continue
        for pin in cell["groups"]:
            if pin["kind"] != "pin" or pin["attrs"].get("clock") != "true":
                continue
            tables = [power for power in pin["groups"] if power["kind"] == "internal_power"]
            if len(tables) != 1 or "when" in tables[0]["attrs"]:
                fail(f"{path}: {cell['args'][0]} pin {pin['args'][0]} has no single unconditional internal power")
                continue
            edges = []
            kinds = sorted(edge["kind"] for edge in tables[0]["groups"])
            if kinds != ["fall_power", "rise_power"]:
                fail(f"{path}: {cell['args'][0]} clock pin has {', '.join(kinds) or 'no table'}")
                continue
            for edge in tables[0]["groups"]:
                values = [float(value) for text in edge["complex"].get("values", []) for value in text.split(",")]
                if not values or max(values) - min(values) > 1e-9 * max(values):
                    fail(f"{path}: {cell['args'][0]} clock pin energy depends on slew, which the power file does not give")
                edges.extend(values[:1])

            # The power analysis averages the rise and fall energies and scales
            # them by the pin's transitions per second.
            energies[cell["args"][0]] = (pin["args"][0], sum(edges) / len(edges) * energy_unit if edges else 0.0)
    for cell in cells:
        if cell not in energies:
            fail(f"{path}: no clock pin of {cell}")
    return energies


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def clock_pin_power(liberty, activity, macros):
    energies = clock_pin_energy(liberty, set(macros.values()))
    wanted = {f"{name}.{energies[cell][0]}": name for name, cell in macros.items() if cell in energies}
    densities = {}
    # The file ends with the commands that apply the figures, which are skipped.
    with open(activity) as lines:
        for number, line in enumerate(lines, 1):
            if not line.startswith('set "::so::activity('):
                continue
            found = ACTIVITY.match(line.strip())
            if not found:
                fail(f"{activity} line {number}: not understood")
                continue
            pin = plain(found.group(1))
            if pin in wanted:
                densities[wanted[pin]] = float(found.group(2))
    power = {}
    for name, cell in macros.items():
        if name not in densities:
            fail(f"{activity}: no activity for the clock pin of {name}")
        elif cell in energies:
            power[name] = densities[name] * energies[cell][1] * 1e3
    return power


# CONFIGURATION

# The configuration and the files that it includes, one name or a list, nearest
# first; the nearest figure of a macro wins.
def macro_figures(path):
    figures = {}
    waiting = [path]
    read = set()
    name = path
    try:
        while waiting:
            name = waiting.pop(0)
            if name in read:
                continue
            read.add(name)
            configuration = tomllib.load(open(name, "rb"))
            figures = {**configuration.get("power", {}).get("macro_mw", {}), **figures}
            included = configuration.get("include", [])
            waiting += [included] if isinstance(included, str) else list(included)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"configuration {name} not read ({error})")
    if not figures:
        stop(f"no power.macro_mw in {path} or the files that it includes")
    return figures


def table_text(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("report")
    parser.add_argument("layout", help="routed netlist (.v) or DEF (.def)")
    parser.add_argument("table", nargs="?")
    parser.add_argument("--config", default="signoff/sf_slice.toml")
    parser.add_argument("--macro-liberty")
    parser.add_argument("--activity")
    arguments = parser.parse_args()

    macro_mw = macro_figures(arguments.config)
    if bool(arguments.macro_liberty) != bool(arguments.activity):
        stop("the clock pin needs both the macro Liberty and the activity")
    try:
        figures = json.load(open(arguments.report)).get("figures", {})
        total_signed = float(figures["power_mw"])
        macro_signed = float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop(f"no power_mw and macro_power_mw in {arguments.report} ({error!r})")
    try:
        rows = read_instances(arguments.instances)
        design = read_def(arguments.layout) if arguments.layout.endswith(".def") else read_verilog(arguments.layout)
    except OSError as error:
        stop(f"input not read ({error})")
    if failures:
        stop("inputs not understood")

    # INSTANCES AGAINST THE LAYOUT
    # The netlist leaves out taps, fill and decaps, which the DEF holds.
    for name, row in rows.items():
        cell = design.cells.get(name)
        if cell is None and not PHYSICAL_ONLY.match(row[0]):
            fail(f"{name} ({row[0]}) is not in {arguments.layout}")
        elif cell is not None and cell != row[0]:
            fail(f"{name} is {row[0]} in the power file and {cell} in {arguments.layout}")
    absent = [name for name in design.cells if name not in rows]
    for name in absent[:LISTED_FAILURES]:
        fail(f"{name} ({design.cells[name]}) has no power")
    if len(absent) > LISTED_FAILURES:
        fail(f"{len(absent) - LISTED_FAILURES} more instances have no power")

    clocks, clock_buffers, sinks = trace_clocks(design)
    if not clocks:
        fail(f"no input port of {arguments.layout} reaches a clock pin")

    # GROUPS
    members = defaultdict(list)
    for name, (cell, *_) in rows.items():
        if cell in macro_mw:
            group = "macros"
        elif not STANDARD_CELL.search(cell):
            fail(f"{name}: cell {cell} is in no group")
            continue
        elif SPARE_NAME.match(name):
            group = "spare cells"
        elif CLOCK_GATE.match(cell):
            group = "clock gates"
        elif FLIP_FLOP.match(cell):
            group = "flip-flops"
        elif name in clock_buffers:
            group = "clock tree buffers"
        elif CLOCK_BUFFER_NAME.match(name):
            fail(f"{name}: named as a clock buffer but on no clock net")
            continue
        elif HOLD_NAME.match(name):
            if not BUFFER.match(cell):
                fail(f"{name}: a hold cell that is {cell}, not a buffer")
                continue
            group = "hold buffers"
        else:
            group = "other logic"
        members[group].append(name)

    # The spare flip-flops are clocked and in the chains, so their clock and
    # internal power count with the spares' leakage.
    spare_flops = [name for name in members["spare cells"] if FLIP_FLOP.match(rows[name][0])]
    for name in members["macros"] + members["clock gates"] + members["flip-flops"] + spare_flops:
        if name not in sinks:
            fail(f"{name} ({rows[name][0]}): clock pin not reached from a clock port through buffers and gates")

    def total_mw(names, column=4):
        return math.fsum(rows[name][column] for name in names) * 1e3

    # MACROS
    # The sign-off adds each macro's specified power to the Liberty view's own,
    # and the power file may or may not hold it already.
    macros = {name: rows[name][0] for name in members["macros"]}
    specified = math.fsum(macro_mw[cell] for cell in macros.values())
    listed = total_mw(rows)
    if abs(listed + specified - total_signed) <= TOLERANCE_MW:
        held = False
    elif specified and abs(listed - total_signed) <= TOLERANCE_MW:
        held = True
    else:
        held = False
        fail(f"the power file holds {listed:.3f} mW, {listed + specified:.3f} mW with the macros' "
             f"{specified:.3f} mW, and the sign-off's total is {total_signed:.3f} mW")
    view = total_mw(macros) - (specified if held else 0.0)
    if abs(specified + view - macro_signed) > TOLERANCE_MW:
        fail(f"macros {specified + view:.3f} mW, the sign-off's macro power is {macro_signed:.3f} mW")
    clock_pin = None
    if arguments.macro_liberty:
        clock_pin = math.fsum(clock_pin_power(arguments.macro_liberty, arguments.activity, macros).values())
        if clock_pin > total_mw(macros, 1) + TOLERANCE_MW:
            fail(f"macro clock pins {clock_pin:.3f} mW, over the macros' internal power {total_mw(macros, 1):.3f} mW")

    # TABLE
    total = listed + (0.0 if held else specified)
    groups_mw = {group: total_mw(members[group]) for group in GROUPS}
    groups_mw["macros"] += 0.0 if held else specified
    groups_mw["spare flip-flops"] = total_mw(spare_flops)
    groups_mw["spare logic"] = groups_mw["spare cells"] - groups_mw["spare flip-flops"]

    def line(label, cells, power):
        share = f"{100 * power / total:.1f}" if total else "-"
        return [label, cells, f"{power:.3f}", share]

    table = [["group", "cells", "mW", "share %"]]
    table.append(line("macros", f"{len(macros)}", groups_mw["macros"]))
    for cell in sorted(set(macros.values())):
        count = sum(1 for value in macros.values() if value == cell)
        table.append(line(f"macros: specified, {macro_mw[cell]:g} mW each", "", count * macro_mw[cell]))
    table.append(line("macros: Liberty view", "", view))
    if clock_pin is not None:
        table.append(line("macros: view's clock pins", "", clock_pin))
    for group in GROUPS[1:]:
        table.append(line(group, f"{len(members[group])}", groups_mw[group]))
        if group == "spare cells":
            table.append(line("spare cells: flip-flops", f"{len(spare_flops)}", groups_mw["spare flip-flops"]))
    physical = [name for name in members["other logic"] if PHYSICAL_ONLY.match(rows[name][0])]
    table.append(line("other logic: taps, fill, decaps", f"{len(physical)}", total_mw(physical)))
    table.append(line("total", f"{sum(len(names) for names in members.values())}", total))
    text = table_text(table)
    print(text)

    flops = members["flip-flops"]
    gated = sum(1 for name in flops if sinks.get(name))
    gated_macros = sum(1 for name in macros if sinks.get(name))
    share = f"{100 * gated / len(flops):.1f}%" if flops else "-"
    notes = [
        f"clock ports: {', '.join(clocks) or 'none'}",
        f"flip-flops behind a clock gate: {gated} of {len(flops)} ({share})",
        f"macros behind a clock gate: {gated_macros} of {len(macros)}",
        f"macro power: {'held in' if held else 'added to'} the power file's figures, {specified:.3f} mW",
    ]
    for figure, label, groups in SIGNOFF_SPLIT:
        if figure in figures:
            ours = math.fsum(groups_mw[group] for group in groups)
            named = ", ".join(groups[:-1]) + " and " + groups[-1]
            notes.append(f"sign-off's {label} power {float(figures[figure]):.3f} mW, {named} {ours:.3f} mW")
    if clock_pin is None:
        notes.append("macro clock pins: not separated, the power file gives each instance's internal power whole")
    print("\n".join(notes))
    if arguments.table:
        with open(arguments.table, "w") as output:
            output.write(text + "\n\n" + "\n".join(f"- {note}" for note in notes) + "\n")

    verdict = "FAIL" if failures else "PASS"
    report_failures()
    equal = "equal to" if abs(total - total_signed) <= TOLERANCE_MW else "not equal to"
    print(f"power-groups: {total:.2f} mW in {len(GROUPS)} groups, {equal} the sign-off's total "
          f"{total_signed:.2f} mW: {verdict}")
    sys.exit(1 if failures else 0)


main()
