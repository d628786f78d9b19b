#!/usr/bin/env python3
# Static IR drop maps (PNG) from the voltage CSVs of the sign-off IR check
import argparse
import csv
import math
import os
import struct
import sys
import zlib

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LONG_SIDE = 400
MARGIN = 8
BAR = 12
TEXT = 2
EMPTY = (128, 128, 128)
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)

# colour ramp, zero drop to full scale
RAMP = [(48, 18, 59), (70, 134, 251), (27, 229, 181), (164, 252, 60),
        (251, 185, 56), (228, 76, 18), (122, 4, 3)]

GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["0", "0", "0", "0", "1"],
    "m": ["00000", "11110", "10101", "10101", "10101"],
    "V": ["101", "101", "101", "101", "010"],
    "%": ["101", "001", "010", "100", "101"],
    " ": ["0", "0", "0", "0", "0"],
}


def fail(message):
    print(f"ir_map: {message}", file=sys.stderr)
    sys.exit(2)


def read_points(path):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: {error}")

    if not text:
        fail(f"{path}: empty file")

    # A copy cut mid-line can still parse (0.6945 cut to 0.69), so a missing final newline fails.
    if not text.endswith("\n"):
        fail(f"{path}: no newline at end, file looks truncated")

    try:
        header, *rows = csv.reader(text.splitlines())
    except csv.Error as error:
        fail(f"{path}: {error}")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path}: missing column {', '.join(missing)}")
    index = [header.index(name) for name in COLUMNS]

    points = []
    for line, row in enumerate(rows, 2):
        if len(row) != len(header):
            fail(f"{path}:{line}: {len(row)} fields, expected {len(header)}")
        try:
            x, y, voltage = (float(row[i]) for i in index[3:])
        except ValueError as error:
            fail(f"{path}:{line}: {error}")
        if not all(math.isfinite(value) for value in (x, y, voltage)):
            fail(f"{path}:{line}: number not finite")
        points.append((x, y, voltage, row[index[0]]))
    if not points:
        fail(f"{path}: no data rows")
    return points


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    weight = position - low
    return tuple(round(a + (b - a) * weight) for a, b in zip(RAMP[low], RAMP[low + 1]))


def draw_text(image, x, y, text):
    for char in text:
        glyph = GLYPHS[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(TEXT):
                        for dx in range(TEXT):
                            image[y + row * TEXT + dy][x + column * TEXT + dx] = BLACK
        x += (len(glyph[0]) + 1) * TEXT


def text_width(text):
    return sum((len(GLYPHS[char][0]) + 1) * TEXT for char in text) - TEXT


def write_png(path, image):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# arguments
parser = argparse.ArgumentParser(description="Static IR drop maps from sign-off voltage CSVs")
parser.add_argument("csv", nargs="+", help="NET.voltage.csv from the IR check")
parser.add_argument("--out", required=True, help="folder for NET.png")
parser.add_argument("--vdd", type=float, default=0.7, help="nominal supply in V (default 0.7)")
parser.add_argument("--die", help='map extent "x0 y0 x1 y1" in um (default: data extent)')
parser.add_argument("--scale-mv", type=float, help="full scale of the colour bar in mV")
arguments = parser.parse_args()

die = None
if arguments.die:
    try:
        die = [float(value) for value in arguments.die.split()]
    except ValueError:
        die = []
    if len(die) != 4 or die[2] <= die[0] or die[3] <= die[1]:
        fail(f"bad --die {arguments.die!r}")
if arguments.scale_mv is not None and arguments.scale_mv <= 0:
    fail("--scale-mv must be positive")
os.makedirs(arguments.out, exist_ok=True)

for path in arguments.csv:
    net = os.path.basename(path).split(".")[0]
    ground = net.upper().startswith(("VSS", "GND"))
    points = read_points(path)

    # drop per point
    drops = []
    for x, y, voltage, instance in points:
        drop = voltage if ground else arguments.vdd - voltage
        if drop < -1e-6:
            fail(f"{path}: {instance} at {voltage} V is beyond the nominal rail, check --vdd")
        drops.append(max(drop, 0.0))

    # Ties go to a real cell over a filler, as the sign-off report names them.
    worst = max(range(len(points)), key=lambda i: (drops[i], not points[i][3].startswith("FILLER")))
    worst_x, worst_y, _, worst_instance = points[worst]
    worst_mv = drops[worst] * 1e3
    scale_mv = arguments.scale_mv or worst_mv or 1.0

    # map geometry
    x0, y0, x1, y1 = die or (min(p[0] for p in points), min(p[1] for p in points),
                             max(p[0] for p in points), max(p[1] for p in points))
    span = max(x1 - x0, y1 - y0) or 1.0
    per_um = LONG_SIDE / span
    width = max(1, round((x1 - x0) * per_um))
    height = max(1, round((y1 - y0) * per_um))

    def pixel(x, y):
        column = min(width - 1, int((x - x0) * per_um))
        row = height - 1 - min(height - 1, int((y - y0) * per_um))
        return column, row

    # worst drop per pixel
    cells = {}
    for (x, y, _, instance), drop in zip(points, drops):
        if die and not (x0 <= x <= x1 and y0 <= y <= y1):
            fail(f"{path}: {instance} at ({x}, {y}) lies outside --die")
        key = pixel(x, y)
        cells[key] = max(cells.get(key, 0.0), drop)

    # canvas
    bar_top = MARGIN + height + MARGIN
    text_top = bar_top + BAR + 4
    image_width = max(width, 160) + 2 * MARGIN
    image_height = text_top + 5 * TEXT + MARGIN
    image = [[WHITE] * image_width for _ in range(image_height)]
    for row in range(height):
        for column in range(width):
            drop = cells.get((column, row))
            image[MARGIN + row][MARGIN + column] = EMPTY if drop is None else colour(drop * 1e3 / scale_mv)

    # frame
    for column in range(MARGIN - 1, MARGIN + width + 1):
        image[MARGIN - 1][column] = BLACK
        image[MARGIN + height][column] = BLACK
    for row in range(MARGIN - 1, MARGIN + height + 1):
        image[row][MARGIN - 1] = BLACK
        image[row][MARGIN + width] = BLACK

    # worst point cross, white under black so it shows on every colour
    cross_x, cross_y = pixel(worst_x, worst_y)
    for shade, thickness in ((WHITE, 1), (BLACK, 0)):
        for step in range(-5, 6):
            for side in range(-thickness, thickness + 1):
                for column, row in ((cross_x + step, cross_y + side), (cross_x + side, cross_y + step)):
                    if 0 <= column < width and 0 <= row < height:
                        image[MARGIN + row][MARGIN + column] = shade

    # colour bar and its end values
    bar_width = image_width - 2 * MARGIN
    for column in range(bar_width):
        shade = colour(column / max(bar_width - 1, 1))
        for row in range(BAR):
            image[bar_top + row][MARGIN + column] = shade
    top_label = f"{scale_mv:.1f} mV {scale_mv / (arguments.vdd * 10):.2f}%"
    draw_text(image, MARGIN, text_top, "0 mV")
    draw_text(image, MARGIN + bar_width - text_width(top_label), text_top, top_label)

    png = os.path.join(arguments.out, f"{net}.png")
    write_png(png, image)
    print(f"{net}: worst {worst_mv:.3f} mV, {worst_mv / (arguments.vdd * 10):.4f} % of {arguments.vdd:g} V,"
          f" at ({worst_x:.3f}, {worst_y:.3f}) {worst_instance}; scale 0 to {scale_mv:.3f} mV; {png}")
