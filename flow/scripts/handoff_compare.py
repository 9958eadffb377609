"""Compare the hand-off views with what they were made from.

    handoff_compare.py wrapper NETLIST OUT      a wrapper that instances the block's Liberty cell
    handoff_compare.py lef LEF DEF DIE_W DIE_H  pins, outline and obstructions of the abstract
    handoff_compare.py ports LOG...             the port timing of block and view, by corner
"""
import re
import sys


def fail(text):
    print("FAIL", text)
    return 1


# WRAPPER

def wrapper(netlist, out):
    text = open(netlist).read()
    header = re.search(r"module\s+sf_slice\s*\((.*?)\);(.*?)\n\s*(wire|[A-Za-z_]+_ASAP7|fakeram)", text, re.S)
    ports = [p.strip().lstrip("\\") for p in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output)\s*(\[[0-9]+:[0-9]+\])?\s*([^;]+);", header.group(2), re.M)
    lines = ["module sf_slice_wrapper (" + ", ".join(ports) + ");"]
    for direction, width, names in declarations:
        for name in names.split(","):
            lines.append(f"  {direction} {width} {name.strip()};")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines.append(f"  sf_slice u_block (\n    {connections});")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")
    return 0


# LEF AGAINST DEF

def def_pins(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    pins = {}
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        shapes = []
        layer = None
        for match in re.finditer(r"\+ (?:PORT\s*)?\+?\s*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                 r".*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block, re.S):
            layer, x0, y0, x1, y1, px, py, orient = match.groups()
            x0, y0, x1, y1, px, py = (int(v) for v in (x0, y0, x1, y1, px, py))
            if orient in ("N", "FN"):
                box = (px + x0, py + y0, px + x1, py + y1)
            elif orient in ("S", "FS"):
                box = (px - x1, py - y1, px - x0, py - y0)
            elif orient in ("E", "FE"):
                box = (px + y0, py - x1, px + y1, py - x0)
            else:
                box = (px - y1, py + x0, px - y0, py + x1)
            shapes.append((layer, tuple(v / units for v in box)))
        pins[name] = shapes
    return pins


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        name = match.group(1).replace("\\", "")
        body = match.group(2)
        use = re.search(r"USE (\S+)", body)
        shapes = []
        layer = None
        for line in body.split("\n"):
            layer_match = re.match(r"\s*LAYER (\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", line)
            if rect:
                shapes.append((layer, tuple(float(v) for v in rect.groups())))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"\n\s*OBS(.*?)\n\s*END", text, re.S)
    obstruction_layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    return float(size.group(1)), float(size.group(2)), pins, obstruction_layers


def side(box, width, height):
    x0, y0, x1, y1 = box
    if x0 <= 0.001:
        return "west"
    if x1 >= width - 0.001:
        return "east"
    if y0 <= 0.001:
        return "south"
    if y1 >= height - 0.001:
        return "north"
    return "inside"


def lef(lef_path, def_path, die_width, die_height):
    failures = 0
    width, height, pins, obstruction_layers = lef_macro(lef_path)
    print(f"LEF outline {width:.3f} x {height:.3f} um, frozen die {die_width:.3f} x {die_height:.3f} um")
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        failures += fail("the abstract's outline is not the frozen die")
    signal_pins = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    placed = def_pins(def_path)
    placed_signals = {name: shapes for name, shapes in placed.items() if name not in ("VDD", "VSS")}
    print(f"LEF signal pins {len(signal_pins)}, DEF signal pins {len(placed_signals)}")
    if set(signal_pins) != set(placed_signals):
        failures += fail(f"pins differ: {sorted(set(signal_pins) ^ set(placed_signals))[:10]}")
    sides = {}
    mismatched = 0
    for name in sorted(set(signal_pins) & set(placed_signals)):
        abstract = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in signal_pins[name])
        routed = sorted((layer, tuple(round(v, 3) for v in box)) for layer, box in placed_signals[name])
        if abstract != routed:
            mismatched += 1
            if mismatched <= 5:
                print(f"  {name}: LEF {abstract} DEF {routed}")
            continue
        layer, box = abstract[0]
        key = (side(box, width, height), layer)
        sides[key] = sides.get(key, 0) + 1
    for (edge, layer), count in sorted(sides.items()):
        print(f"LEF pins on the {edge} edge on {layer}: {count}")
    if mismatched:
        failures += fail(f"{mismatched} pins differ in layer or shape between the LEF and the DEF")
    if ("inside", "M4") in sides or any(edge == "inside" for edge, layer in sides):
        failures += fail("a signal pin is not on the die's edge")
    for supply in ("VDD", "VSS"):
        use, shapes = pins.get(supply, ("", []))
        layers = sorted({layer for layer, box in shapes})
        print(f"LEF {supply}: USE {use}, {len(shapes)} shapes on {layers}")
        if layers != ["M9"]:
            failures += fail(f"{supply} pins are not the M9 straps alone")
    print(f"LEF obstructions on {sorted(obstruction_layers)}")
    missing = [f"M{n}" for n in range(1, 8) if f"M{n}" not in obstruction_layers]
    if missing:
        failures += fail(f"no obstruction on {missing}")
    if "M9" in obstruction_layers:
        failures += fail("an obstruction on M9 covers the supply pins")
    print("LEF COMPARE", "FAIL" if failures else "PASS")
    return 1 if failures else 0


# PORT TIMING

# A view may differ from the block by interpolation in its tables, well under
# this, but not by a derate or an uncertainty.
PORT_LIMIT = 2.0


def ports(logs):
    figures = {}
    for path in logs:
        for line in open(path):
            if not line.startswith("PORTS "):
                continue
            fields = line.split()
            corner, view, group = fields[1:4]
            if fields[4] == "input" or fields[4] == "output":
                figures[(corner, view, group)] = None
                continue
            values = dict(zip(fields[4::2], (float(v) for v in fields[5::2])))
            figures[(corner, view, group)] = values
    failures = 0
    print(f"{'corner':6} {'ports':11} {'figure':20} {'block ps':>9} {'view ps':>9} {'diff ps':>8}")
    for corner in ("SS", "TT", "FF"):
        groups = sorted({group for (c, view, group) in figures if c == corner})
        if not groups:
            failures += fail(f"no port timing at {corner}")
        for group in groups:
            block = figures.get((corner, "block", group))
            view = figures.get((corner, "model", group))
            if not block or not view:
                failures += fail(f"{corner} {group}: a figure is missing")
                continue
            for name, value in block.items():
                other = view.get(name)
                if other is None:
                    failures += fail(f"{corner} {group} {name}: not in the view")
                    continue
                print(f"{corner:6} {group:11} {name:20} {value:9.1f} {other:9.1f} {other - value:+8.1f}")
                if abs(other - value) > PORT_LIMIT:
                    failures += fail(f"{corner} {group} {name}: the view differs by {other - value:+.1f} ps")
    print("PORTS COMPARE", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "wrapper":
        sys.exit(wrapper(sys.argv[2], sys.argv[3]))
    if command == "lef":
        sys.exit(lef(sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])))
    if command == "ports":
        sys.exit(ports(sys.argv[2:]))
    sys.exit(__doc__)
