# Layout picture with every standard cell in the colour of its unit and a legend of the units
import argparse
import math
import re
import struct
import zlib
from array import array

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--tile-odb", help="routed tile database, whose cells are drawn inside every tile instance")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--stretch", type=float, default=1.0, help="vertical scale over the horizontal one")
parser.add_argument("--mark", help="cells whose names begin with this prefix form a unit of their own, in red")
args = parser.parse_args()

# unit colours
# Bright, well separated hues, so that each unit still reads against the dark background.
# A unit missing from this table takes the next spare colour.
unit_colours = {
    "u_ffe": (70, 110, 235),
    "u_level_rf": (245, 130, 48),
    "u_lms": (60, 180, 75),
    "u_slicer": (240, 50, 230),
    "u_capture": (255, 225, 25),
    "u_sample_pipe": (66, 212, 244),
    "u_access_port": (230, 25, 75),
    "u_dac_bank": (191, 239, 69),
    "u_core_regs": (170, 110, 40),
    "u_decision_bus": (70, 153, 144),
    "u_access_net": (250, 190, 212),
    "u_ahb_slave": (170, 255, 195),
    "u_sequencer": (220, 190, 255),
    "u_thresh_engine": (255, 216, 177),
    "u_wrap_link": (255, 255, 255),
    "u_reset_pipe": (160, 90, 255),
}
if args.mark:
    unit_colours[args.mark.rstrip("_")] = (255, 30, 30)
spare_colours = [(128, 128, 0), (255, 250, 200), (200, 70, 70), (120, 120, 230)]
no_unit = "no unit"
no_unit_colour = (105, 105, 115)
background = (20, 20, 30)
tile_fill = (34, 34, 48)
tile_edge = (150, 150, 170)
text_colour = (225, 225, 225)
drawn_types = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}


def unit_of(name):
    if args.mark and name.startswith(args.mark):
        return args.mark.rstrip("_")
    head = re.split(r"[./]", name)[0]
    return head if head != name and head.startswith("u_") else no_unit


def standard_cells(block):
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in drawn_types and instance.isPlaced():
            yield instance, unit_of(instance.getName())


# top database
database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
die = block.getDieArea()
tiles = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]

# tile database
# The tile is read into a database of its own, because one database holds one chip.
tile_cells = []
tile_name = None
if args.tile_odb:
    tile_database = odb.dbDatabase.create()
    odb.read_db(tile_database, args.tile_odb)
    tile_block = tile_database.getChip().getBlock()
    tile_name = tile_block.getName()
    x_origin = tile_block.getDieArea().xMin()
    y_origin = tile_block.getDieArea().yMin()
    for instance, unit in standard_cells(tile_block):
        box = instance.getBBox()
        tile_cells.append((box.xMin() - x_origin, box.yMin() - y_origin, box.xMax() - x_origin, box.yMax() - y_origin, unit))

# scale
width = args.width
x_scale = width / die.dx()
y_scale = x_scale * args.stretch
layout_height = max(1, round(die.dy() * y_scale))
coverage = {}
areas = {}


def paint(x_low, y_low, x_high, y_high, unit):
    x0 = (x_low - die.xMin()) * x_scale
    x1 = (x_high - die.xMin()) * x_scale
    y0 = (y_low - die.yMin()) * y_scale
    y1 = (y_high - die.yMin()) * y_scale
    if unit not in coverage:
        coverage[unit] = array("f", bytes(4 * width * layout_height))
        areas[unit] = 0
    layer = coverage[unit]
    areas[unit] += (x_high - x_low) * (y_high - y_low)
    for row in range(max(0, int(y0)), min(layout_height, math.ceil(y1))):
        overlap = min(y1, row + 1) - max(y0, row)
        offset = (layout_height - 1 - row) * width
        for column in range(max(0, int(x0)), min(width, math.ceil(x1))):
            layer[offset + column] += overlap * (min(x1, column + 1) - max(x0, column))


# top cells
top_units = set()
for instance, unit in standard_cells(block):
    box = instance.getBBox()
    paint(box.xMin(), box.yMin(), box.xMax(), box.yMax(), unit)
    top_units.add(unit)

# tile cells in every tile instance
tile_units = set()
for tile in tiles:
    if tile.getMaster().getName() != tile_name:
        continue
    transform = tile.getTransform()
    for x_low, y_low, x_high, y_high, unit in tile_cells:
        low = odb.Point(x_low, y_low)
        high = odb.Point(x_high, y_high)
        transform.apply(low)
        transform.apply(high)
        paint(min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()), unit)
        tile_units.add(unit)
if args.tile_odb and not tile_units:
    raise SystemExit(f"{args.odb}: no instance of {tile_name} to draw the tile cells in")

# palette
# Cells cover a pixel only in part, so every unit colour comes in a few strengths.
strengths = (0.45, 0.75, 1.0)
full_coverage = 0.5
units = sorted(coverage, key=lambda unit: (unit == no_unit, -areas[unit]))
colours = {no_unit: no_unit_colour}
spares = iter(spare_colours)
for unit in units:
    if unit not in colours:
        colours[unit] = unit_colours.get(unit) or next(spares, no_unit_colour)
palette = [background, tile_fill, tile_edge, text_colour]
tile_fill_index, tile_edge_index, text_index = 1, 2, 3
first_shade = {}
for unit in units:
    first_shade[unit] = len(palette)
    for strength in strengths:
        palette.append(tuple(round(b + (c - b) * strength) for b, c in zip(background, colours[unit])))


def swatch_index(unit):
    return first_shade[unit] + len(strengths) - 1


# layout
pixels = bytearray(width * layout_height)


def fill_box(box, index, edge_index=None):
    x0 = max(0, int((box.xMin() - die.xMin()) * x_scale))
    x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * x_scale)))
    y0 = max(0, int((box.yMin() - die.yMin()) * y_scale))
    y1 = min(layout_height, max(y0 + 1, int((box.yMax() - die.yMin()) * y_scale)))
    for y in range(y0, y1):
        offset = (layout_height - 1 - y) * width
        if edge_index is None:
            pixels[offset + x0:offset + x1] = bytes([index]) * (x1 - x0)
        elif y in (y0, y1 - 1):
            pixels[offset + x0:offset + x1] = bytes([edge_index]) * (x1 - x0)
        else:
            pixels[offset + x0] = pixels[offset + x1 - 1] = edge_index


for tile in tiles:
    fill_box(tile.getBBox(), tile_fill_index)

total = array("f", bytes(4 * width * layout_height))
best = array("f", bytes(4 * width * layout_height))
best_unit = [None] * (width * layout_height)
for unit in units:
    layer = coverage[unit]
    for index, amount in enumerate(layer):
        if amount > 0:
            total[index] += amount
            if amount > best[index]:
                best[index] = amount
                best_unit[index] = unit

for index, unit in enumerate(best_unit):
    if unit is None:
        continue
    strength = min(1.0, total[index] / full_coverage)
    if strength >= 0.2:
        level = min(len(strengths) - 1, int(strength * len(strengths)))
        pixels[index] = first_shade[unit] + level

# Tile outlines go over the cells to keep the channels between tiles visible.
for tile in tiles:
    fill_box(tile.getBBox(), tile_fill_index, tile_edge_index)

# font
# 5 x 7 pixels with descenders in an eighth row, bit 4 at the left
glyphs = {
    "a": (0x00, 0x00, 0x0E, 0x01, 0x0F, 0x11, 0x0F, 0x00),
    "b": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x1E, 0x00),
    "c": (0x00, 0x00, 0x0E, 0x10, 0x10, 0x11, 0x0E, 0x00),
    "d": (0x01, 0x01, 0x0D, 0x13, 0x11, 0x11, 0x0F, 0x00),
    "e": (0x00, 0x00, 0x0E, 0x11, 0x1F, 0x10, 0x0E, 0x00),
    "f": (0x06, 0x09, 0x08, 0x1C, 0x08, 0x08, 0x08, 0x00),
    "g": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "h": (0x10, 0x10, 0x16, 0x19, 0x11, 0x11, 0x11, 0x00),
    "i": (0x04, 0x00, 0x0C, 0x04, 0x04, 0x04, 0x0E, 0x00),
    "j": (0x02, 0x00, 0x06, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "k": (0x10, 0x10, 0x12, 0x14, 0x18, 0x14, 0x12, 0x00),
    "l": (0x0C, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E, 0x00),
    "m": (0x00, 0x00, 0x1A, 0x15, 0x15, 0x11, 0x11, 0x00),
    "n": (0x00, 0x00, 0x16, 0x19, 0x11, 0x11, 0x11, 0x00),
    "o": (0x00, 0x00, 0x0E, 0x11, 0x11, 0x11, 0x0E, 0x00),
    "p": (0x00, 0x00, 0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10),
    "q": (0x00, 0x00, 0x0F, 0x11, 0x11, 0x0F, 0x01, 0x01),
    "r": (0x00, 0x00, 0x16, 0x19, 0x10, 0x10, 0x10, 0x00),
    "s": (0x00, 0x00, 0x0E, 0x10, 0x0E, 0x01, 0x1E, 0x00),
    "t": (0x08, 0x08, 0x1C, 0x08, 0x08, 0x09, 0x06, 0x00),
    "u": (0x00, 0x00, 0x11, 0x11, 0x11, 0x13, 0x0D, 0x00),
    "v": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0A, 0x04, 0x00),
    "w": (0x00, 0x00, 0x11, 0x11, 0x15, 0x15, 0x0A, 0x00),
    "x": (0x00, 0x00, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x00),
    "y": (0x00, 0x00, 0x11, 0x11, 0x11, 0x0F, 0x01, 0x0E),
    "z": (0x00, 0x00, 0x1F, 0x02, 0x04, 0x08, 0x1F, 0x00),
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E, 0x00),
    "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E, 0x00),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F, 0x00),
    "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E, 0x00),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02, 0x00),
    "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E, 0x00),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E, 0x00),
    "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08, 0x00),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E, 0x00),
    "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C, 0x00),
    "_": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1F),
    ".": (0x00, 0x00, 0x00, 0x00, 0x00, 0x0C, 0x0C, 0x00),
    " ": (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00),
}
dot = max(1, round(width / 600))
advance = 6 * dot
line_height = 11 * dot


def text_width(text):
    return len(text) * advance


def draw_text(canvas, x, y, text):
    for position, character in enumerate(text):
        for row, bits in enumerate(glyphs.get(character, glyphs[" "])):
            for bit in range(5):
                if bits & (0x10 >> bit):
                    for dy in range(dot):
                        start = (y + row * dot + dy) * width + x + position * advance + bit * dot
                        canvas[start:start + dot] = bytes([text_index]) * dot


# legend
# One row of entries for each level, wrapped into columns when the names do not fit the width.
groups = [("tile", [unit for unit in units if unit in tile_units and unit != no_unit]),
          ("top", [unit for unit in units if unit in top_units and unit != no_unit])]
groups = [(label, members) for label, members in groups if members]
if no_unit in units:
    groups[-1][1].append(no_unit)
margin = 4 * dot
label_width = text_width("tile") + 4 * dot
swatch = 7 * dot
column_width = swatch + 3 * dot + max(text_width(unit) for unit in units) + 6 * dot
columns = max(1, (width - 2 * margin - label_width) // column_width)
notes = []
if args.stretch != 1:
    notes.append(f"height stretched {args.stretch:g}x")
group_gap = 3 * dot
rows = sum(math.ceil(len(members) / columns) for _, members in groups) + len(notes)
legend = bytearray(width * (2 * margin + rows * line_height + len(groups) * group_gap))
y = margin
for label, members in groups:
    draw_text(legend, margin, y, label)
    for number, unit in enumerate(members):
        x = margin + label_width + (number % columns) * column_width
        top = y + (number // columns) * line_height
        for dy in range(swatch):
            start = (top + dy) * width + x
            legend[start:start + swatch] = bytes([swatch_index(unit)]) * swatch
        draw_text(legend, x + swatch + 3 * dot, top, unit)
    y += math.ceil(len(members) / columns) * line_height + group_gap
for note in notes:
    draw_text(legend, margin, y, note)
    y += line_height

# png
# Indexed colour keeps the file small enough for a README.
image = pixels + legend
height = len(image) // width
raw = b"".join(b"\x00" + image[row * width:(row + 1) * width] for row in range(height))
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)),
    (b"PLTE", bytes(value for colour in palette for value in colour)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        out.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"wrote {args.png}: {width} x {height} pixels, cell area drawn by unit:")
square_micron = database.getTech().getDbUnitsPerMicron() ** 2
for unit in units:
    levels = "/".join(label for label, members in (("tile", tile_units), ("top", top_units)) if unit in members)
    print(f"  {levels:8} {unit:16} {areas[unit] / square_micron:10.1f} um2")
