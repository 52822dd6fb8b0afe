import sys

import klayout.db as db

# Run by KLayout with -rd design_def=, tech_file=, lef_files=, cell_gds=, top_cell= and gds_out=.
settings = {name: globals()[name] for name in ("design_def", "tech_file", "lef_files", "cell_gds", "top_cell", "gds_out")}

# LAYERS AND VIEWS

technology = db.Technology()
technology.load(settings["tech_file"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = settings["lef_files"].split()
config.macro_layout_files = settings["cell_gds"].split()
config.read_lef_with_def = False

# The SRAM LEF has no FOREIGN line, so every macro is taken from the GDS views, not from the LEF. Placement
# blockages and regions are flow data and stay out of the mask layout.
config.macro_resolution_mode = 2
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(settings["design_def"], options)
top = layout.cell(settings["top_cell"])
if top is None:
    sys.exit(f"stream_gds: no cell {settings['top_cell']} in {settings['design_def']}")

# Every placed master must come from a GDS view of the kit, not from its LEF abstract.
drawn = set()
for path in config.macro_layout_files:
    view = db.Layout()
    view.read(path)
    drawn.update(cell.name for cell in view.each_cell())
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
abstract = sorted(name for name in placed if name not in drawn and not name.startswith("VIA_"))
if abstract:
    sys.exit(f"stream_gds: {len(abstract)} placed cells have no GDS view, such as {abstract[0]}")

# PINS

# The port shapes are on the pin datatype 16 alone, and are copied to the drawing datatype 20 so that the wires
# of a parent layout meet metal at them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    region = db.Region(top.shapes(index))
    top.shapes(drawing).insert(region)
    copied += region.count()

# CHECKS

via_layers = {(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)}
found = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in via_layers and not db.Region(top.begin_shapes_rec(index)).is_empty():
        found.add((info.layer, info.datatype))
missing = sorted(via_layers - found)
if missing:
    sys.exit(f"stream_gds: no vias on {missing}")

layout.write(settings["gds_out"])
print(f"stream_gds: {len(placed)} cell masters, {copied} pin shapes copied to datatype 20, wrote {settings['gds_out']}")
