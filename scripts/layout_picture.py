# ============================================================================
# layout_picture.py : picture of a level from DEF
# ============================================================================

import fnmatch
import os
import re
import sys

try:
    import pya as db
    lay = db
    tl = db
except ImportError:
    from klayout import db, lay, tl

# KLayout ends a script that raises SystemExit with a message silently and
# with status 0, so a failed check writes its message and exits with 1.
def fail(message):
    sys.stderr.write(f"layout_picture: {message}\n")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
# Supply nets are left out at the reader (straps, rings and rails). Signal
# wires are read with their net name, so that the clock can be picked out.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEF_FILES"].split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = False
config.produce_lef_pins = False
config.produce_labels = False
config.net_property_name = "net"
config.instance_property_name = "instance"
# The kit's cells and the blocks name a foreign GDS cell, so their LEF
# outlines are made only when the LEF geometry is asked for.
config.macro_resolution_mode = 1
options.lefdef_config = config

# Each wire of a supply net would otherwise be reported as a layer not read.
tl.Logger.set_verbosity(-1)
layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
tl.Logger.set_verbosity(0)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()

# Components carry their name, vias do not. A master missing from the LEF
# files comes in as an empty cell.
components = [instance for instance in top.each_inst() if instance.property("instance") is not None]
missing = sorted({instance.cell.name for instance in components if instance.cell.bbox().empty()})
if missing:
    fail(f"no LEF outline for {' '.join(missing[:10])}")

# ----------------------------------------------------------------------------
# Cells, stations, blocks and clock buffers
# ----------------------------------------------------------------------------
def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

# The reader drops the DEF escapes, so names here read g_station[N].u_station/...
station_pattern = re.compile(r"g_station\[(\d+)\]\.u_station/")
south_stations = range(0, 4)

def station_of(name):
    found = station_pattern.match(name)
    return int(found.group(1)) if found else None

# Any instance taller than a few rows is a block (a memory or a tile). Taps,
# fill and decaps are left out, so that the cell area shows the placement.
block_height = int(2.0 / dbu)
physical_cells = ["DECAP*", "FILLER*", "TAPCELL*"]
clock_cells = ["clkbuf_*", "clkload*"]

cells = db.Region()
south = db.Region()
north = db.Region()
buffers = db.Region()
blocks = []
station_cells = 0
for instance in components:
    master = instance.cell.name
    name = instance.property("instance")
    box = instance.bbox()
    if box.height() > block_height:
        blocks.append((name, box))
    elif matches(master, physical_cells):
        continue
    elif matches(name, clock_cells):
        buffers.insert(box)
    elif station_of(name) is None:
        cells.insert(box)
    else:
        (south if station_of(name) in south_stations else north).insert(box)
        station_cells += 1
cells.merge()
south.merge()
north.merge()
buffers.merge()

# ----------------------------------------------------------------------------
# Gather chain nets
# ----------------------------------------------------------------------------
# The reader gives wires their net but no pins, so the pins are taken from the
# NETS section of the DEF text. A chain net has pins on cells of two or more
# stations and on nothing else. Nets that also reach a top cell or a port are
# left out, because the load and descriptor broadcasts from the top also land
# on several stations.
with open(os.environ["DEF_FILE"]) as stream:
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", stream.read(), re.S | re.M)
if section is None:
    fail("no NETS section in the DEF")
statements = [statement for statement in section.group(2).split(";") if statement.strip()]
if len(statements) != int(section.group(1)):
    fail(f"read {len(statements)} of {section.group(1)} DEF nets")

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)

chain_names = set()
for statement in statements:
    head = statement.split("+", 1)[0]
    net = unescape(head.split()[1])
    stations = [station_of(unescape(component)) for component in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)]
    if None not in stations and len(set(stations)) > 1:
        chain_names.add(net)
if station_cells and not chain_names:
    fail("stations placed but no chain net found in the DEF")

# ----------------------------------------------------------------------------
# Clock nets, chain wires and ports
# ----------------------------------------------------------------------------
# The trunk of the tree is drawn apart from its leaf and gated nets, because
# these reach every register and would hide the trunk in one colour.
trunk_nets = ["clk", "clknet_[0-9]*_clk"]
clock_nets = ["clknet_*"]
supply_nets = ["VDD", "VSS"]

trunk = db.Region()
leaves = db.Region()
chain = db.Region()
ports = db.Region()
clock_names = set()
for index in layout.layer_indexes():
    layer = layout.get_info(index).name
    if not layer.startswith("M") or layer.count(".") > 1:
        continue
    for shape in top.shapes(index).each():
        net = str(shape.property("net"))
        if layer.endswith(".PIN"):
            if net not in supply_nets:
                ports.insert(shape.polygon)
        elif "." in layer:
            continue
        elif matches(net, trunk_nets):
            trunk.insert(shape.polygon)
            clock_names.add(net)
        elif matches(net, clock_nets):
            leaves.insert(shape.polygon)
            clock_names.add(net)
        elif net in chain_names:
            chain.insert(shape.polygon)
if chain_names and chain.is_empty():
    fail("no wires read for the chain nets")

# The trunk and the ports are widened, so that they still show at this scale.
image_width = int(os.environ.get("IMAGE_WIDTH", "800"))
pixel = die.width() / image_width
trunk = trunk.sized(int(pixel / 2))
ports = ports.sized(int(pixel))
leaves.merge()

# The chain fills the spine at this scale, so its wires are closed into one
# outline and hatched, which lets the stations show through.
chain = chain.sized(int(pixel)).sized(-int(pixel))

# ----------------------------------------------------------------------------
# Outlines and names
# ----------------------------------------------------------------------------
# Only the tiles are named, a memory is too narrow for its name at this scale.
outlines = db.Region()
labels = db.Shapes()
for name, box in blocks:
    outlines.insert(box)
    if box.width() < 0.15 * die.width():
        continue
    label = db.Text(name, db.Trans(box.center() - db.Point()))
    label.size = box.height() // 8
    label.font = 2
    label.halign = db.Text.HAlignCenter
    label.valign = db.Text.VAlignCenter
    labels.insert(label)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Drawn bottom to top: blocks, cell area, clock leaves, south and north
# stations, gather chain, clock buffers, clock trunk, ports, names and the die
# edge.
styles = [
    ("BLOCKS",  outlines,       0xd0d0d0, 0x1c2024, 0),
    ("CELLS",   cells,          0x5a7090, 0x5a7090, 0),
    ("LEAVES",  leaves,         0x8a5418, 0x8a5418, 0),
    ("SOUTH",   south,          0x20a040, 0x20a040, 0),
    ("NORTH",   north,          0x90e060, 0x90e060, 0),
    ("CHAIN",   chain,          0xff40d0, 0xff40d0, 5),
    ("BUFFERS", buffers,        0xff9020, 0xff9020, 0),
    ("TRUNK",   trunk,          0xffd040, 0xffd040, 0),
    ("PORTS",   ports,          0xff3030, 0xff3030, 0),
    ("LABELS",  labels,         0xffffff, 0xffffff, 0),
    ("DIE",     db.Region(die), 0x808080, 0x000000, 1),
]
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
for number, (name, shapes, frame, fill, pattern) in enumerate(styles):
    canvas.shapes(picture.layer(number + 1, 0, name)).insert(shapes)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("text-lazy-rendering", "false")
view.set_config("text-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, shapes, frame, fill, pattern) in enumerate(styles):
    properties = lay.LayerProperties()
    properties.source = f"{number + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.width = 1
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
image_height = round(image_width * die.height() / die.width())
view.save_image_with_options(os.environ["IMAGE_FILE"], image_width, image_height, 1, 2, 0, die.to_dtype(dbu), False)
print(f"{os.environ['IMAGE_FILE']}: {image_width} x {image_height} px, {len(blocks)} blocks, "
      f"{(cells.area() + south.area() + north.area()) * dbu * dbu:.0f} um2 of cells, {station_cells} station cells, "
      f"{len(clock_names)} clock nets, {len(chain_names)} chain nets")
