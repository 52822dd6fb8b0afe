import struct
import sys
import zlib

import klayout.db as db

# Run by KLayout with -rd design_def=, tech_file=, lef_files=, top_cell=, png_out= and tile_um=.
# Each tile shows the share of the routing tracks that signal and clock wires take, on the horizontal layers
# (met1, met3) or the vertical ones (met2, met4), whichever is fuller. Supply wires are left out.

# LAYOUT

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.produce_special_routing = False

layout = db.Layout()
layout.read(design_def, options)
top = layout.cell(top_cell)
dbu = layout.dbu

# TRACKS

class Tiles(db.TileOutputReceiver):
    def __init__(self, columns, rows):
        self.share = [[0.0] * columns for _ in range(rows)]

    def put(self, column, row, tile, value, dbu, clip):
        self.share[row][column] = value

# Layer, GDS number, direction, least width and pitch in um. A layer's metal share of a tile, over width by pitch,
# is the share of its tracks in use.
layers = [("met1", 68, "h", 0.14, 0.34), ("met2", 69, "v", 0.14, 0.46), ("met3", 70, "h", 0.30, 0.68),
          ("met4", 71, "v", 0.30, 0.92)]
tile = float(tile_um)
die = top.dbbox()
columns = int(die.width() / tile) + 1
rows = int(die.height() / tile) + 1
used = {"h": [[0.0] * columns for _ in range(rows)], "v": [[0.0] * columns for _ in range(rows)]}
tracks = {"h": 0.0, "v": 0.0}
for name, number, direction, width, pitch in layers:
    index = layout.find_layer(number, 20)
    if index is None:
        sys.exit(f"congestion_map: no routing on {name}")
    tiles = Tiles(columns, rows)
    processor = db.TilingProcessor()
    wires = top.begin_shapes_rec(index)
    wires.max_depth = 0
    processor.input("metal", wires)
    processor.tile_size(tile, tile)
    processor.tile_origin(0, 0)
    processor.dbu = dbu
    processor.output("share", tiles)
    processor.queue("_output(share, to_f((metal & _tile.bbox).merged.area) / to_f(_tile.bbox.area))")
    processor.execute(f"tracks on {name}")
    tracks[direction] += 1.0 / pitch
    for row in range(rows):
        for column in range(columns):
            used[direction][row][column] += tiles.share[row][column] / width

macros = [inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("sky130_sram")]

# PICTURE

def colour(share):
    share = max(0.0, min(share, 1.0))
    stops = [(0.0, (20, 20, 60)), (0.3, (30, 110, 200)), (0.5, (40, 180, 80)), (0.7, (240, 220, 40)),
             (0.85, (245, 130, 30)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]

scale = 4
pixels = []
worst = 0.0
for row in reversed(range(rows)):
    line = bytearray()
    for column in range(columns):
        centre = db.DPoint((column + 0.5) * tile, (row + 0.5) * tile)
        if any(box.contains(centre) for box in macros):
            rgb = (120, 120, 120)
        else:
            share = max(used["h"][row][column] / tracks["h"], used["v"][row][column] / tracks["v"])
            worst = max(worst, share)
            rgb = colour(share)
        line += bytes(rgb) * scale
    pixels += [bytes(line)] * scale

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + line for line in pixels)
header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
with open(png_out, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) +
                  chunk(b"IEND", b""))
print(f"congestion_map: {columns} x {rows} tiles of {tile} um, fullest tile {100 * worst:.0f}% of its tracks, wrote {png_out}")
