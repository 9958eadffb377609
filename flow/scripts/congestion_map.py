import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("congestion_report")
parser.add_argument("image")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--bin", type=float, default=5.0)
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
arguments = parser.parse_args()

# CELL SIZES
sizes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

# COMPONENTS
text = open(arguments.def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
width, height = die[2], die[3]
columns = int(width // arguments.bin) + 1
rows = int(height // arguments.bin) + 1
area = [[0.0] * columns for _ in range(rows)]
macros = []
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        continue
    cell_width, cell_height = sizes[master]
    x, y = int(x) / dbu, int(y) / dbu
    if orient in ("N", "S", "FN", "FS") and cell_height > 10:
        macros.append((x, y, x + cell_width, y + cell_height))
        continue
    if master.startswith(("FILLER", "DECAP")):
        continue
    column = min(int((x + cell_width / 2) // arguments.bin), columns - 1)
    row = min(int((y + cell_height / 2) // arguments.bin), rows - 1)
    area[row][column] += cell_width * cell_height

# OVERFLOW MARKERS
markers = []
for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(arguments.congestion_report).read()):
    markers.append(tuple(float(value) for value in match.groups()))

# PICTURE
# Density from white (empty) through yellow to red (full); macros grey, the
# overflow markers' edges blue.
scale = arguments.scale
pixels_x = int(width * scale)
pixels_y = int(height * scale)


def colour(share):
    share = max(0.0, min(1.0, share))
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


image = [[(255, 255, 255)] * pixels_x for _ in range(pixels_y)]
for row in range(rows):
    for column in range(columns):
        share = area[row][column] / (arguments.bin * arguments.bin)
        for py in range(int(row * arguments.bin * scale), min(int((row + 1) * arguments.bin * scale), pixels_y)):
            for px in range(int(column * arguments.bin * scale), min(int((column + 1) * arguments.bin * scale), pixels_x)):
                image[py][px] = colour(share)
for x0, y0, x1, y1 in macros:
    for py in range(int(y0 * scale), min(int(y1 * scale), pixels_y)):
        for px in range(int(x0 * scale), min(int(x1 * scale), pixels_x)):
            image[py][px] = (150, 150, 150)
for x0, y0, x1, y1 in markers:
    x0, y0, x1, y1 = int(x0 * scale) - 3, int(y0 * scale) - 3, int(x1 * scale) + 3, int(y1 * scale) + 3
    for py in range(max(y0, 0), min(y1, pixels_y)):
        for px in range(max(x0, 0), min(x1, pixels_x)):
            if py in (y0, y0 + 1, y1 - 1, y1 - 2) or px in (x0, x0 + 1, x1 - 1, x1 - 2):
                image[py][px] = (0, 0, 255)

with open(arguments.image, "wb") as out:
    out.write(b"P6 %d %d 255\n" % (pixels_x, pixels_y))
    for py in reversed(range(pixels_y)):
        out.write(bytes(value for pixel in image[py] for value in pixel))

bins = [(area[row][column] / (arguments.bin * arguments.bin), row, column) for row in range(rows) for column in range(columns)]
fullest = sorted(bins, reverse=True)[:3]
print("congestion map: %d overflow markers; fullest %.0f um bins %s" % (
    len(markers), arguments.bin,
    ", ".join("%.0f%% at (%.0f, %.0f)" % (100 * share, column * arguments.bin, row * arguments.bin) for share, row, column in fullest)))
