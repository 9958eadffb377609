import argparse
import collections
import re
import sys
from pathlib import Path

# SPARE KINDS
COMBINATIONAL = {
    "inv": ("INVx2_ASAP7_75t_L", 3),
    "nand2": ("NAND2x1_ASAP7_75t_L", 4),
    "nor2": ("NOR2x1_ASAP7_75t_L", 6),
    "ao22": ("AO22x1_ASAP7_75t_L", 1),
    "oa22": ("OA22x2_ASAP7_75t_L", 1),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "buf": ("BUFx4_ASAP7_75t_L", 1),
    "delay": ("HB1xp67_ASAP7_75t_L", 2),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
FLOPS = {"dff": ("clk", 2), "axidff": ("axi_clk", 2)}
KINDS = list(COMBINATIONAL) + list(FLOPS)

# Later stages may swap a spare flip-flop's threshold, never its function.
FLOP_CELL = re.compile(r"SDFHx1_ASAP7_75t_(L|SL|R)$")
SPARE_NAME = re.compile(r"spare_r(\d+)c(\d+)_([a-z0-9]+)_(\d+)$")

# LIMITS
COMBINATIONAL_REACH = 25.0
FLOP_REACH = 40.0
STRIP_HEIGHT = 5.0
SHARE_LIMITS = (1.0, 3.0)

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


class Unparsed(Exception):
    pass


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.block = False
        self.pins = {}


def read_lefs(paths):
    masters = {}
    files = []
    for path in paths:
        path = Path(path)
        if path.is_dir():
            files.extend(sorted(path.glob("*.lef")))
        elif path.is_file():
            files.append(path)
        else:
            raise FileNotFoundError(f"no LEF file or folder {path}")
    if not files:
        raise FileNotFoundError("no LEF file given")
    for file in files:
        master = None
        pin = None
        for line in open(file):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    return masters


# DEF
class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.centre = None
        self.box = None


COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


def parse_component(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise Unparsed("component statement")
    component = Component(words[1], words[2], None, None, None, "UNPLACED")
    i = 3
    while words[i] != ";":
        if words[i] != "+":
            raise Unparsed(f"'{words[i]}' in component {words[1]}")
        keyword = words[i + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[i + 2] != "(" or words[i + 5] != ")":
                raise Unparsed(f"location of component {words[1]}")
            component.status = keyword
            component.x = int(words[i + 3])
            component.y = int(words[i + 4])
            component.orient = words[i + 6]
            i += 7
        elif keyword == "UNPLACED":
            i += 2
        elif keyword in COMPONENT_OPTIONS:
            i += 2 + COMPONENT_OPTIONS[keyword]
        elif keyword == "HALO":
            i += 7 if words[i + 2] == "SOFT" else 6
        elif keyword == "PROPERTY":
            i += 2
            while words[i] not in ("+", ";"):
                i += 1
        else:
            raise Unparsed(f"'+ {keyword}' in component {words[1]}")
    return component


def parse_connections(words, name):
    connections = []
    i = 0
    while i < len(words):
        if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        elif words[i] == "MUSTJOIN":
            raise Unparsed(f"MUSTJOIN in net {name}")
        else:
            raise Unparsed(f"'{words[i]}' in the connections of net {name}")
    return connections


def read_def(path):
    design = {"units": None, "components": {}, "nets": {}, "ports": {}}
    section = None
    declared = {}
    statement = []
    statement_line = 0
    net_name = None
    net_words = None
    in_routing = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            try:
                if section is None:
                    if words[0] == "UNITS":
                        design["units"] = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END" and words[1:] == [section] and not statement and net_name is None:
                    section = None
                    continue

                if section in ("COMPONENTS", "PINS"):
                    if not statement:
                        if words[0] != "-":
                            raise Unparsed(f"{section.lower()} statement")
                        statement_line = number
                    statement.extend(words)
                    if words[-1] == ";":
                        if section == "COMPONENTS":
                            component = parse_component(statement)
                            if component.name in design["components"]:
                                raise Unparsed(f"component {component.name} twice")
                            design["components"][component.name] = component
                        else:
                            direction = None
                            if "DIRECTION" in statement:
                                direction = statement[statement.index("DIRECTION") + 1]
                            design["ports"][statement[1]] = direction
                        statement = []
                    continue

                # Only the connections before a net's first option are read, and
                # its wiring is skipped up to the closing semicolon.
                if net_name is None:
                    if words[0] != "-" or len(words) < 2:
                        raise Unparsed("net statement")
                    net_name = words[1]
                    net_words = []
                    in_routing = False
                    statement_line = number
                    words = words[2:]
                if not in_routing:
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            in_routing = True
                            net_words.extend(words[:index])
                            break
                    else:
                        net_words.extend(words)
                if in_routing and words and words[-1] == ";":
                    if net_name in design["nets"]:
                        raise Unparsed(f"net {net_name} twice")
                    design["nets"][net_name] = parse_connections(net_words, net_name)
                    net_name = None
            except (Unparsed, IndexError, ValueError) as error:
                where = statement_line if statement or net_name else number
                raise Unparsed(f"{path} line {where}: {error}") from None
    if section is not None or statement or net_name is not None:
        raise Unparsed(f"{path}: ends inside {section}")
    for section, key in (("COMPONENTS", "components"), ("NETS", "nets"), ("PINS", "ports")):
        if section not in declared:
            raise Unparsed(f"{path}: no {section} section")
        if declared[section] != len(design[key]):
            raise Unparsed(f"{path}: {section} declares {declared[section]} and holds {len(design[key])}")
    if design["units"] is None:
        raise Unparsed(f"{path}: no UNITS line")
    return design


# NETLIST
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.pin_net = {}
        units = design["units"]
        for component in self.components.values():
            master = masters.get(component.master)
            if master is None or master.width is None:
                raise Unparsed(f"no LEF size for cell {component.master} of {component.name}")
            if component.status == "UNPLACED":
                continue
            width, height = master.width, master.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = component.x / units
            y = component.y / units
            component.box = (x, y, x + width, y + height)
            component.centre = (x + width / 2, y + height / 2)
        for net, connections in self.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    if pin not in self.ports:
                        raise Unparsed(f"net {net} names port {pin}, which PINS lacks")
                    continue
                component = self.components.get(owner)
                if component is None:
                    raise Unparsed(f"net {net} names component {owner}, which COMPONENTS lacks")
                if pin not in masters[component.master].pins:
                    raise Unparsed(f"net {net} names pin {pin} of {owner}, which {component.master} lacks")
                self.pin_net[(owner, pin)] = net

    def master(self, name):
        return self.masters[self.components[name].master]

    def direction(self, owner, pin):
        if owner == "PIN":
            # A block's input port drives its net.
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin])
        return self.master(owner).pins[pin]["direction"]

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.nets[net] if self.direction(owner, pin) == "OUTPUT"]

    def sinks(self, net):
        return [(owner, pin) for owner, pin in self.nets[net] if self.direction(owner, pin) != "OUTPUT"]

    def inputs(self, name):
        return [pin for pin, data in self.master(name).pins.items() if data["direction"] == "INPUT"
                and data["use"] not in ("POWER", "GROUND")]

    def outputs(self, name):
        return [pin for pin, data in self.master(name).pins.items() if data["direction"] == "OUTPUT"]


def is_buffer(netlist, name):
    cell = netlist.components[name].master
    return (cell.startswith("BUF") or cell.startswith("HB")) and len(netlist.inputs(name)) == 1


def is_inverter(netlist, name):
    return netlist.components[name].master.startswith(("INV", "CKINV")) and len(netlist.inputs(name)) == 1


def is_clock_gate(netlist, name):
    return netlist.components[name].master.startswith("ICG")


def is_flop(netlist, name):
    master = netlist.master(name)
    return not master.block and not is_clock_gate(netlist, name) and any(
        data["use"] == "CLOCK" and data["direction"] == "INPUT" for data in master.pins.values())


def clock_pins(netlist, name):
    master = netlist.master(name)
    return [pin for pin, data in master.pins.items() if data["direction"] == "INPUT"
            and (data["use"] == "CLOCK" or (master.block and pin.lower() == "clk"))]


# CLOCK TRACE
# A clock pin is followed back through clock buffers and gates to its port.
# Every cell passed on the way belongs to the clock tree.
def trace_clock(netlist, net, tree, memo):
    path = []
    port = None
    seen = set()
    while net is not None and net not in memo and net not in seen:
        seen.add(net)
        path.append(net)
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            net = None
            break
        owner, pin = drivers[0]
        if owner == "PIN":
            port = pin
            net = None
            break
        tree.add(owner)
        if is_clock_gate(netlist, owner):
            source = clock_pins(netlist, owner)
        else:
            source = netlist.inputs(owner)
        if len(source) != 1:
            net = None
            break
        net = netlist.pin_net.get((owner, source[0]))
    if net is not None and net in memo:
        port = memo[net]
    for step in path:
        memo[step] = port
    return port


# Scan enable and scan input are followed back through buffers and inverters,
# since repair splits the scan enable's tree with inverter pairs.
def trace_back(netlist, net):
    inversions = 0
    for _ in range(64):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            return None, inversions, f"net {net} with {len(drivers)} drivers"
        owner, pin = drivers[0]
        if owner == "PIN" or not (is_buffer(netlist, owner) or is_inverter(netlist, owner)):
            return (owner, pin), inversions, ""
        if is_inverter(netlist, owner):
            inversions += 1
        net = netlist.pin_net.get((owner, netlist.inputs(owner)[0]))
        if net is None:
            return None, inversions, f"{owner} with an open input"
    return None, inversions, "over 64 buffers"


# GEOMETRY
# The macros stand in pairs along the band. The channel of each pair lies
# between its two macros, the strip under it is 5 um high, and the central gap
# lies between the second and third pairs from the west.
def scope_areas(netlist):
    macros = sorted((c for c in netlist.components.values() if netlist.masters[c.master].block and c.box),
                    key=lambda c: c.box[0])
    if len(macros) < 6 or len(macros) % 2:
        fail(f"{len(macros)} placed macros, so the macro pairs and the gap cannot be found")
        return None
    band_y0 = min(m.box[1] for m in macros)
    pairs = [(macros[i], macros[i + 1]) for i in range(0, len(macros), 2)]
    channels = [(low.box[2], band_y0, high.box[0], max(low.box[3], high.box[3])) for low, high in pairs]
    strips = [(low.box[0], band_y0 - STRIP_HEIGHT, high.box[2], band_y0) for low, high in pairs]
    gap = (pairs[1][1].box[2], band_y0 - STRIP_HEIGHT, pairs[2][0].box[0], max(m.box[3] for m in macros))
    return {"band_y0": band_y0, "channels": channels, "strips": strips, "gap": gap}


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


# Cells in a channel or a strip are out of scope. Any other cell in the macro
# band but outside the gap is judged, though none should be there.
def scope_of(point, areas):
    if any(inside(point, box) for box in areas["channels"]):
        return "channel"
    if any(inside(point, box) for box in areas["strips"]):
        return "strip"
    return ""


def area_of(point, areas):
    if point[1] < areas["band_y0"] - STRIP_HEIGHT:
        return "logic band"
    if inside(point, areas["gap"]):
        return "gap"
    return scope_of(point, areas) or "rest of the macro band"


def nearest(point, spares):
    best = None
    for name, (x, y) in spares:
        distance = abs(point[0] - x) + abs(point[1] - y)
        if best is None or distance < best[0]:
            best = (distance, name)
    return best


# SPARES
def find_spares(netlist):
    spares = {}
    for name, component in netlist.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in KINDS:
            fail(f"{name}: not a spare name of a known kind")
            continue
        row, column, kind, index = match.groups()
        cluster = f"spare_r{row}c{column}"
        if kind in COMBINATIONAL:
            if component.master != COMBINATIONAL[kind][0]:
                fail(f"{name}: cell {component.master}, not {COMBINATIONAL[kind][0]}")
        elif not FLOP_CELL.match(component.master):
            fail(f"{name}: cell {component.master}, not a scan flip-flop SDFHx1")
        if component.centre is None:
            fail(f"{name}: not placed")
            continue
        spares[name] = (cluster, kind, int(index))
    return spares


def check_counts(spares):
    table = collections.defaultdict(collections.Counter)
    for cluster, kind, _ in spares.values():
        table[cluster][kind] += 1
    order = sorted(table, key=lambda c: tuple(int(n) for n in re.findall(r"\d+", c)))
    header = "cluster        " + "".join(f"{kind:>7}" for kind in KINDS) + "  total"
    print(header)
    totals = collections.Counter()
    for cluster in order:
        counts = table[cluster]
        totals.update(counts)
        print(f"{cluster:<15}" + "".join(f"{counts[kind]:>7}" for kind in KINDS) + f"{sum(counts.values()):>7}")
        for kind in KINDS:
            expected = FLOPS[kind][1] if kind in FLOPS else COMBINATIONAL[kind][1]
            if kind == "axidff" and counts[kind] == 0:
                continue
            if counts[kind] != expected:
                fail(f"{cluster}: {counts[kind]} {kind}, not {expected}")
    print(f"{'total':<15}" + "".join(f"{totals[kind]:>7}" for kind in KINDS) + f"{sum(totals.values()):>7}")
    with_axi = sum(1 for cluster in order if table[cluster]["axidff"])
    print(f"by clock: {totals['dff']} dff on clk, {totals['axidff']} axidff on axi_clk "
          f"(in {with_axi} of {len(order)} clusters)")


# MAPPING TABLE
TABLE_HEADER = ["instance", "kind", "cluster", "cell", "gate", "pins"]


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unparsed(f"mapping table {path}: {error.strerror}") from None
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise Unparsed(f"mapping table {path}: the first line is not the header {' '.join(TABLE_HEADER)}")
    return [(number, line.split("\t")) for number, line in enumerate(lines[1:], 2) if line.strip()]


# DEF names escape brackets and the table may not, so names compare without
# the backslashes.
def plain(name):
    return None if name is None else name.replace("\\", "")


def signal_pins(netlist, name):
    return [pin for pin, data in netlist.master(name).pins.items() if data["use"] not in ("POWER", "GROUND")]


# Each row must name a spare of the layout, agree with its name and cell, and
# give every signal pin of that cell once. The rows that name a spare are
# returned, faults or not, so that their spares are judged as used.
def check_table(netlist, spares, rows):
    before = len(failures)
    used = {}
    line_of = {}
    for number, fields in rows:
        where = f"mapping table line {number}"
        if len(fields) != len(TABLE_HEADER):
            fail(f"{where}: {len(fields)} fields, not {len(TABLE_HEADER)}")
            continue
        name, kind, cluster, cell, _, pin_text = fields
        if name in line_of:
            fail(f"{where}: {name} is also on line {line_of[name]}")
            continue
        line_of[name] = number
        if name not in netlist.components:
            fail(f"{where}: {name} is not in the layout")
            continue
        if name not in spares:
            fail(f"{where}: {name} is not a placed spare cell")
            continue
        own_cluster, own_kind, _ = spares[name]
        if kind != own_kind:
            fail(f"{where}: {name} is of kind {own_kind}, not {kind}")
        if cluster not in (own_cluster, own_cluster.removeprefix("spare_")):
            fail(f"{where}: {name} is in cluster {own_cluster.removeprefix('spare_')}, not {cluster}")
        master = netlist.components[name].master
        if cell != master:
            fail(f"{where}: {name} has cell {master}, not {cell}")

        # The tie-low cell stays free, because the free spares of its cluster
        # hang on its net.
        if own_kind == "tielo":
            fail(f"{where}: {name} is the tie-low cell of {own_cluster}, which cannot be used")
        pins = {}
        if pin_text != " ".join(pin_text.split()):
            fail(f"{where}: the pins are not separated by single spaces")
        for word in pin_text.split():
            pin, equals, net = word.partition("=")
            if not pin or not equals or not net:
                fail(f"{where}: '{word}' is not PIN=NET")
            elif pin in pins:
                fail(f"{where}: pin {pin} twice")
            else:
                pins[pin] = None if net == "-" else net
        expected = signal_pins(netlist, name)
        for pin in expected:
            if pin not in pins:
                fail(f"{where}: no net for pin {pin} of {name}")
        for pin in pins:
            if pin not in expected:
                fail(f"{where}: pin {pin}, which {master} lacks")
        used[name] = pins
    return used, len(failures) - before


# INPUTS AND OUTPUTS
# The tie-low cell of each cluster drives every combinational input and every
# flip-flop's D of that cluster and nothing else. Outputs of combinational
# spares and of the tie-high cell stay open. A spare in the mapping table is
# judged by its row instead.
def check_wiring(netlist, spares, clock_of_net, used=None):
    before = len(failures)
    tie_net = {}
    for name, (cluster, kind, _) in spares.items():
        if kind == "tielo":
            net = netlist.pin_net.get((name, "L"))
            if net is None:
                fail(f"{name} L: drives no net")
            elif cluster in tie_net:
                fail(f"{cluster}: two tie-low cells")
            else:
                tie_net[cluster] = net
    owner_of_tie = {net: cluster for cluster, net in tie_net.items()}
    clusters = {cluster for cluster, _, _ in spares.values()}
    for cluster in sorted(clusters - set(tie_net)):
        fail(f"{cluster}: no tie-low net")

    for cluster, net in sorted(tie_net.items()):
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            fail(f"tie net {net} of {cluster}: {len(drivers)} drivers")
        for owner, pin in netlist.sinks(net):
            if owner == "PIN" or spares.get(owner, ("",))[0] != cluster:
                fail(f"tie net {net} of {cluster}: drives {owner} {pin}, outside its cluster")

    def tied_low(name, pin, cluster):
        net = netlist.pin_net.get((name, pin))
        if net is None:
            fail(f"{name} {pin}: unconnected, not on its cluster's tie net")
        elif net in owner_of_tie and owner_of_tie[net] != cluster:
            fail(f"{name} {pin}: on {net}, the tie net of {owner_of_tie[net]}")
        elif net != tie_net.get(cluster):
            fail(f"{name} {pin}: on net {net}, not its cluster's tie net")

    for name, (cluster, kind, _) in sorted(spares.items()):
        start = len(failures)
        if used is not None and name in used:
            check_used(netlist, name, kind, used[name], clock_of_net)
            continue

        if kind in COMBINATIONAL:
            for pin in netlist.inputs(name):
                tied_low(name, pin, cluster)
            if kind != "tielo":
                for pin in netlist.outputs(name):
                    net = netlist.pin_net.get((name, pin))
                    if net is None:
                        continue
                    for owner, sink in netlist.sinks(net):
                        fail(f"{name} {pin}: drives {owner} {sink}")
                    if len(netlist.drivers(net)) > 1:
                        fail(f"{name} {pin}: shares net {net} with another driver")
        else:
            check_flop_inputs(netlist, name, kind, clock_of_net, lambda: tied_low(name, "D", cluster))
            for pin in netlist.outputs(name):
                check_chain_output(netlist, name, pin)

        if used is not None and len(failures) > start:
            fail(f"{name}: wired off the tie rules, so used but not in the mapping table")
    return len(failures) - before, len(tie_net)


# The D pin is left to the caller, since a used flip-flop takes it from the
# mapping table.
def check_flop_inputs(netlist, name, kind, clock_of_net, check_data):
    clock = FLOPS[kind][0]
    for pin in netlist.inputs(name):
        net = netlist.pin_net.get((name, pin))
        if pin == "D":
            check_data()
        elif net is None:
            fail(f"{name} {pin}: unconnected")
        elif pin == "CLK":
            found = clock_of_net.get(net)
            if found != clock:
                fail(f"{name} CLK: on the clock of {found or 'no port'}, not {clock}")
        elif pin == "SE":
            source, inversions, reason = trace_back(netlist, net)
            if source is None:
                fail(f"{name} SE: {reason} on the way back from it")
            elif source != ("PIN", "scan_en") or inversions % 2:
                fail(f"{name} SE: traced back to {' '.join(source)} through {inversions} inverters, "
                     "not to the port scan_en")
        elif pin == "SI":
            source, _, reason = trace_back(netlist, net)
            if source is None:
                fail(f"{name} SI: {reason} on the way back from it")
            elif source[0] == "PIN":
                if not source[1].startswith("scan_in"):
                    fail(f"{name} SI: from port {source[1]}, not a scan input")
            elif not (is_flop(netlist, source[0]) and source[1] == "QN"):
                fail(f"{name} SI: from {source[0]} {source[1]}, not a scan flip-flop's QN")
            elif source[0] == name:
                fail(f"{name} SI: from its own QN")
        else:
            fail(f"{name} {pin}: an input that a spare flip-flop should not have")


# USED SPARES
# A used spare is wired pin by pin as its row says, and each of its nets has
# one driver. A used flip-flop keeps its clock, scan enable and scan input.
def check_used(netlist, name, kind, pins, clock_of_net):
    for pin in signal_pins(netlist, name):
        if pin not in pins:
            continue
        net = netlist.pin_net.get((name, pin))
        expected = pins[pin]
        if plain(net) != plain(expected):
            found = f"on net {net}" if net else "open"
            wanted = f"net {expected}" if expected else "it open"
            fail(f"{name} {pin}: {found}, the mapping table gives {wanted}")
        elif net is not None and len(netlist.drivers(net)) != 1:
            fail(f"{name} {pin}: net {net} has {len(netlist.drivers(net))} drivers")
    if kind in FLOPS:
        check_flop_inputs(netlist, name, kind, clock_of_net, lambda: None)
        for pin in netlist.outputs(name):
            check_used_chain(netlist, name, pin)


# A used flip-flop's QN keeps driving its next scan stage and gains logic
# loads beside it, so exactly one of its loads must lead on along the chain.
def check_used_chain(netlist, name, pin):
    net = netlist.pin_net.get((name, pin))
    if net is None:
        fail(f"{name} {pin}: drives nothing, so the chain is cut")
        return
    loads = netlist.sinks(net)
    stages = [load for load in loads if leads_to_chain(netlist, *load)]
    if len(stages) != 1:
        fail(f"{name} {pin}: {len(stages)} of its {len(loads)} loads lead on along a scan chain, not one")


def leads_to_chain(netlist, owner, sink):
    for _ in range(64):
        if owner == "PIN":
            return sink.startswith("scan_out")
        if sink == "SI" and is_flop(netlist, owner):
            return True
        if not (is_buffer(netlist, owner) or is_inverter(netlist, owner)):
            return False
        net = netlist.pin_net.get((owner, netlist.outputs(owner)[0]))
        loads = netlist.sinks(net) if net else []
        if len(loads) != 1:
            return False
        owner, sink = loads[0]
    return False


# A flip-flop's QN goes to exactly one next stage, the SI of a scan flip-flop
# or a scan output. Hold cells, scan buffers and the scan-out buffer may stand
# between, and so may the inverter pairs that repair puts into a long link.
def check_chain_output(netlist, name, pin):
    net = netlist.pin_net.get((name, pin))
    for _ in range(64):
        if net is None:
            fail(f"{name} {pin}: drives nothing, so the chain is cut")
            return
        if len(netlist.drivers(net)) != 1:
            fail(f"{name} {pin}: net {net} has {len(netlist.drivers(net))} drivers")
            return
        sinks = netlist.sinks(net)
        if len(sinks) != 1:
            loads = ", ".join(f"{owner} {sink}" for owner, sink in sinks[:4])
            fail(f"{name} {pin}: drives {len(sinks)} loads ({loads}), not one next stage")
            return
        owner, sink = sinks[0]
        if owner == "PIN":
            if not sink.startswith("scan_out"):
                fail(f"{name} {pin}: drives port {sink}")
            return
        if sink == "SI" and is_flop(netlist, owner):
            return
        if not (is_buffer(netlist, owner) or is_inverter(netlist, owner)):
            fail(f"{name} {pin}: drives {owner} {sink}")
            return
        net = netlist.pin_net.get((owner, netlist.outputs(owner)[0]))
    fail(f"{name} {pin}: a chain link of over 64 buffers")


# REACH
# With a mapping table only the free spares count, and their reach is
# reported without a verdict.
def check_reach(netlist, spares, logic, axi_flops, areas, used=None):
    places = collections.Counter(area_of(netlist.components[n].centre, areas) for n in logic)
    print()
    print(f"reach over {len(logic)} logic cells: " + ", ".join(
        f"{places[place]} in the {place}" for place in ("logic band", "gap", "rest of the macro band") if places[place])
        + "; out of scope by design: " + ", ".join(f"{places[place]} in the {place}s" for place in ("channel", "strip")))
    by_kind = collections.defaultdict(list)
    for name, (cluster, kind, _) in spares.items():
        if used is None or name not in used:
            by_kind[kind].append((name, netlist.components[name].centre))
    groups = [(kind, COMBINATIONAL_REACH, logic) for kind in COMBINATIONAL]
    groups.append(("dff", FLOP_REACH, [n for n in logic if n not in axi_flops]))
    groups.append(("axidff", FLOP_REACH, [n for n in logic if n in axi_flops]))
    print(f"{'kind':<18}{'limit':>6}{'cells':>7}{'worst':>8}  {'cell':<44}{'nearest spare':<26}{'out of scope':>13}")
    verdicts = []
    for kind, limit, cells in groups:
        label = f"{kind} ({FLOPS[kind][0]})" if kind in FLOPS else kind
        worst = (-1.0, "", "")
        worst_out = (-1.0, "")
        candidates = by_kind.get(kind, [])
        for name in cells:
            point = netlist.components[name].centre
            found = nearest(point, candidates)
            distance, spare = found if found else (float("inf"), "none")
            if scope_of(point, areas):
                if distance > worst_out[0]:
                    worst_out = (distance, name)
            elif distance > worst[0]:
                worst = (distance, name, spare)
        out = f"{worst_out[0]:13.1f}" if worst_out[0] >= 0 else f"{'-':>13}"
        print(f"{label:<18}{limit:6.0f}{len(cells):7d}{worst[0]:8.1f}  {worst[1]:<44}{worst[2]:<26}{out}")
        passed = 0 <= worst[0] <= limit and bool(cells)
        if used is not None:
            label = f"{kind} ({FLOPS[kind][0]}, free spares)" if kind in FLOPS else f"{kind} (free spares)"
        verdicts.append((label, worst, limit, passed, worst_out))
    for label, worst, limit, passed, worst_out in verdicts:
        where = "no cell"
        if worst[1]:
            x, y = netlist.components[worst[1]].centre
            where = f"{worst[1]} ({x:.1f}, {y:.1f})"
        if used is not None:
            print(f"reach {label}: worst {worst[0]:.1f} um at {where}, limit {limit:.0f} um: reported")
            continue
        print(f"reach {label}: worst {worst[0]:.1f} um at {where}, limit {limit:.0f} um: {'PASS' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"reach {label}")
    if used is not None:
        return []
    return [v[0] for v in verdicts if not v[3]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef", nargs="+", help="LEF files or folders of them")
    parser.add_argument("--used", metavar="TABLE", help="mapping table of the spares that an ECO uses")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        netlist = Netlist(read_def(args.def_file), masters)
    except (OSError, Unparsed) as error:
        print(f"FAIL {error}")
        print("spare-check: the layout could not be read: FAIL")
        return 1

    rows = None
    if args.used:
        try:
            rows = read_table(args.used)
        except Unparsed as error:
            print(f"FAIL {error}")
            print("spare-check: the mapping table could not be read: FAIL")
            return 1

    # CELL CLASSES
    # The cell area is that of every standard cell but taps, fill and decaps,
    # without the macros. On release 1.2's routed DEF this set gives
    # 5,447.73 um2 in 30,777 cells, the sign-off's cell_area_um2.
    components = netlist.components
    physical = {n for n, c in components.items() if c.master.startswith(("TAPCELL", "FILLER", "DECAP"))}
    macros = {n for n, c in components.items() if masters[c.master].block}
    standard = [n for n in components if n not in physical and n not in macros]

    tree = set()
    clock_of_net = {}
    for name in components:
        for pin in clock_pins(netlist, name):
            net = netlist.pin_net.get((name, pin))
            if net is not None:
                trace_clock(netlist, net, tree, clock_of_net)
    tree |= {n for n in standard if n.startswith("clkbuf_") or is_clock_gate(netlist, n)}

    spares = find_spares(netlist)
    logic = [n for n in standard if n not in tree and not n.startswith("spare_") and components[n].centre]
    unplaced = [n for n in standard if components[n].centre is None]
    if unplaced:
        fail(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    axi_flops = set()
    for name in logic:
        if is_flop(netlist, name):
            net = netlist.pin_net.get((name, "CLK"))
            clock = clock_of_net.get(net) if net else None
            if clock == "axi_clk":
                axi_flops.add(name)
            elif clock != "clk":
                fail(f"{name}: clock pin traces to {clock or 'no port'}, so its spare clock is unknown")

    # COUNTS
    print(f"spares: {len(spares)} cells in {len({c for c, _, _ in spares.values()})} clusters")
    if not spares:
        fail("no spare cells found")
    else:
        check_counts(spares)

    # USED SPARES
    used = None
    table_faults = 0
    if rows is not None:
        used, table_faults = check_table(netlist, spares, rows)
        kinds = collections.Counter(spares[name][1] for name in used)
        by_kind = ", ".join(f"{kind} {kinds[kind]}" for kind in KINDS if kinds[kind])
        clusters_used = len({spares[name][0] for name in used})
        print(f"used: {len(used)} spares in {clusters_used} cluster{'' if clusters_used == 1 else 's'}"
              + (f" ({by_kind})" if by_kind else "") + f", {table_faults} table faults")

    # SHARE
    total_area = sum(masters[components[n].master].width * masters[components[n].master].height for n in standard)
    spare_area = sum(masters[components[n].master].width * masters[components[n].master].height for n in spares)
    share = 100.0 * spare_area / total_area if total_area else 0.0
    share_passed = SHARE_LIMITS[0] <= share <= SHARE_LIMITS[1]
    print()
    print(f"share: {spare_area:.2f} um2 of spares in {total_area:.2f} um2 of {len(standard)} cells, {share:.2f}%, "
          f"limits {SHARE_LIMITS[0]:.0f}% to {SHARE_LIMITS[1]:.0f}%: {'PASS' if share_passed else 'FAIL'}")
    if not share_passed:
        failures.append("share")

    if not spares:
        print("spare-check: no spares: FAIL")
        return 1

    # REACH
    missed = []
    areas = scope_areas(netlist)
    if areas:
        missed = check_reach(netlist, spares, logic, axi_flops, areas, used)

    # INPUTS AND OUTPUTS
    print()
    wiring_faults, tie_nets = check_wiring(netlist, spares, clock_of_net, used)
    in_use = "" if used is None else f", {len(used)} of them used"
    print(f"inputs and outputs: {len(spares)} spares on {tie_nets} tie nets{in_use}, {wiring_faults} faults: "
          f"{'FAIL' if wiring_faults else 'PASS'}")

    # VERDICT
    clusters = len({c for c, _, _ in spares.values()})
    other_faults = len(failures) - len(missed) - wiring_faults - table_faults - (0 if share_passed else 1)
    summary = []
    if table_faults:
        summary.append(f"{table_faults} mapping table faults")
    if missed:
        summary.append("reach missed for " + ", ".join(missed))
    if not share_passed:
        summary.append(f"share {share:.2f}%")
    if wiring_faults:
        summary.append(f"{wiring_faults} wiring faults")
    if other_faults:
        summary.append(f"{other_faults} other faults")
    if not summary and used is not None:
        summary.append(f"share {share:.2f}% and wiring met, reach of the free spares reported")
    if not summary:
        summary.append(f"reach, share {share:.2f}% and wiring met")
    in_use = "" if used is None else f", {len(used)} used"
    verdict = "FAIL" if failures else "PASS"
    print(f"spare-check: {len(spares)} spares in {clusters} clusters{in_use}, {'; '.join(summary)}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
