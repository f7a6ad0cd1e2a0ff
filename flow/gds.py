# Funchal-SDE GDS with seal ring and fill

import json
import multiprocessing
import os
import re
import subprocess
import sys
import time
import tkinter

import klayout.db as db


def step(message):
    print(message, flush=True)


def fail(message):
    print(f"gds: {message}", flush=True)
    sys.exit(1)


# Read the flow settings
tcl = tkinter.Tcl()
tcl.eval("source flow/settings.tcl")


def setting(name):
    return tcl.eval(f"set {name}")


def setting_list(name):
    return list(tcl.splitlist(setting(name)))


flow_dir = setting("flow_dir")
design_def = f"{flow_dir}/final.def"
output_gds = f"{flow_dir}/final.gds"
top_name = "funchal"
lefs = [setting("tech_lef")] + setting_list("cell_lefs")
cell_gds = setting_list("stream_gds")
for path in [design_def, setting("layer_map"), setting("fill_rules")] + lefs + cell_gds:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
kit_klayout = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.tech/klayout"

# The SRAMs' GDS hold these bit-cell kit cells without shapes
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# Stream the DEF with the LEFs given by full path; the platform's .lyt names them relative to the
# DEF's folder, and a GDS streamed from elsewhere then loses its vias with only a warning
started = time.time()
step(f"stream: reading {design_def}")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = setting("layer_map")
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.macro_resolution_mode = 0
layout = db.Layout()
definition = open(design_def).read()
components = re.search(r"^COMPONENTS (\d+) ;", definition, re.M)
layout.read(design_def, options)
if not layout.has_cell(top_name):
    fail(f"{design_def} holds no design {top_name}")

# Replace each LEF abstract by the kit's layout, keeping the vias that the DEF defines
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    step(f"stream: merging {path}")
    layout.read(path)

# Copy the design alone, which drops the kit cells that the design does not use
gds = db.Layout()
gds.dbu = layout.dbu
top = gds.create_cell(top_name)
top.copy_tree(layout.cell(top_name))
layout = None

# Check that every cell has a layout and every component an instance
empty = [cell.name for cell in gds.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
placed = sum(1 for inst in top.each_inst() if not inst.cell.name.startswith("VIA_"))
if components is None or placed != int(components.group(1)):
    fail(f"{placed} instances in the GDS, {components.group(1) if components else 'no'} components in the DEF")
orphans = [cell.name for cell in gds.top_cells() if cell.name != top_name]
if orphans:
    fail(f"cells outside {top_name}: {' '.join(orphans[:10])}")
step(f"stream: {placed} instances of {gds.cells() - 1} cells, {time.time() - started:.0f} s")

# Check that every port has a pin shape and a label on its metal's pin datatypes
pins_section = definition[definition.index("\nPINS "):definition.index("\nEND PINS")]
ports = re.findall(r"^\s*- (\S+) \+ NET", pins_section, re.M)
pin_shapes = 0
labels = set()
for layer_index in gds.layer_indexes():
    info = gds.get_info(layer_index)
    if info.datatype == 2:
        pin_shapes += top.shapes(layer_index).size()
    if info.datatype == 25:
        labels.update(shape.text_string for shape in top.shapes(layer_index).each() if shape.is_text())
missing = [port for port in ports if port.replace("\\", "") not in labels]
if not ports or missing or pin_shapes < len(ports):
    fail(f"{len(ports)} ports, {pin_shapes} pin shapes, unlabelled: {' '.join(missing[:10])}")
step(f"stream: {len(ports)} ports with pin shapes and labels")

die = db.Region(top.shapes(gds.layer(189, 4))).bbox()
if die.empty():
    fail("the DEF gave no die area")

# Add the kit's seal ring around the die, flat in the top cell
started = time.time()
seal_gds = f"{flow_dir}/sealring.gds"
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout)
command = ["klayout", "-n", "sg13g2", "-zz", "-r", f"{kit_klayout}/tech/scripts/sealring.py",
           "-rd", f"width={die.width() * gds.dbu}", "-rd", f"height={die.height() * gds.dbu}",
           "-rd", f"offset_x={die.left * gds.dbu}", "-rd", f"offset_y={die.bottom * gds.dbu}",
           "-rd", f"output={seal_gds}"]
if os.path.exists(seal_gds):
    os.remove(seal_gds)
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(seal_gds):
    fail(f"sealring.py failed: {result.stdout[-2000:]} {result.stderr[-2000:]}")
seal = db.Layout()
seal.read(seal_gds)
seal_top = seal.top_cell()
for layer_index in seal.layer_indexes():
    shapes = db.Region(seal_top.begin_shapes_rec(layer_index))
    top.shapes(gds.layer(seal.get_info(layer_index))).insert(shapes)

# Check that the ring stays clear of every instance
ring = db.Region(top.shapes(gds.layer(39, 0))).merged()
if ring.is_empty() or not die.contains(ring.bbox().p1) or not die.contains(ring.bbox().p2):
    fail("the seal ring is missing or larger than the die")
interior = ring.holes()
if interior.is_empty():
    fail("the seal ring is not closed")
outlines = db.Region([inst.bbox() for inst in top.each_inst() if not inst.cell.name.startswith("VIA_")])
if not (outlines - interior).is_empty():
    fail("an instance reaches into the seal ring")
step(f"seal ring: {ring.bbox()}, {time.time() - started:.0f} s")

# Fill
started = time.time()
fill_rules = json.load(open(setting("fill_rules")))["layers"]
tile_size = 250.0
threads = int(os.environ.get("FLOW_THREADS", "4"))
job = {}
empty_cells = {}
micron = int(round(1 / gds.dbu))


def um(value):
    return int(round(value * micron))


# Sort the instances by the layers that they draw on. Standard cells are one row high.
outline_layer = gds.find_layer(189, 4)
row_height = 3780
instances_of = {}
for inst in top.each_inst():
    if not inst.cell.name.startswith("VIA_"):
        instances_of.setdefault(inst.cell_index, []).append(inst.bbox())
standard_cells = set()
drawn_on = {}
for cell_index in instances_of:
    cell = gds.cell(cell_index)
    if cell.bbox_per_layer(outline_layer).height() == row_height:
        standard_cells.add(cell_index)
    for layer_index in gds.layer_indexes():
        if not cell.bbox_per_layer(layer_index).empty():
            drawn_on.setdefault(gds.get_info(layer_index).layer, set()).add(cell_index)


def obstacles(window, layers, distance, skipped_cells, depth=None):
    # Skip the cells that have nothing on a layer, so that the search never walks the rows
    region = db.Region()
    for layer, datatype in layers:
        layer_index = gds.find_layer(layer, datatype)
        if layer_index is None:
            continue
        if layer_index not in empty_cells:
            empty_cells[layer_index] = [cell for cell in instances_of if gds.cell(cell).bbox_per_layer(layer_index).empty()]
        shapes = top.begin_shapes_rec_touching(layer_index, window)
        shapes.unselect_cells(list(skipped_cells) + empty_cells[layer_index])
        if depth is not None:
            shapes.max_depth = depth
        region += db.Region(shapes) & db.Region(window)
    return region.merged().sized(distance)


def fill_tile(corner):
    # Fill one tile with its own pattern origin. The footprint adds half the fill spacing all
    # round, so fills of neighbouring tiles keep that spacing too.
    x, y = corner
    tile = db.Box(x, y, min(x + um(tile_size), die.right), min(y + um(tile_size), die.top))
    window = tile.enlarged(um(10), um(10))
    free = (interior & db.Region(tile)) - (job["blocked"] & db.Region(window))
    # Grow each obstacle by what its distance needs beyond the footprint's half spacing, and never
    # shrink it: sized by -0.1 um, the 0.2 um wires of Metal2 to Metal5 vanished, and the fill crossed
    # them (route-8: 1,165 shorts at LVS)
    for layers, distance in job["keepouts"]:
        free -= obstacles(window, layers, um(max(0.0, distance - job["spacing"] / 2)), job["skipped"], job["depth"])
    if free.is_empty():
        return []
    patterns = job["patterns"]
    scratch = patterns.create_cell("FILL_TILE")
    scratch.fill_region(free, job["pattern"], job["footprint"], job["row_step"], job["column_step"], None)
    boxes = []
    for layer_index, target in job["layers"]:
        for polygon in db.Region(scratch.begin_shapes_rec(layer_index)).each():
            box = polygon.bbox()
            boxes.append((target, box.left, box.bottom, box.right, box.top))
    patterns.delete_cell(scratch.cell_index())
    return boxes


def fill_layer(name, targets, box, step_x, step_y, spacing, blocked, keepouts, skipped, depth=None):
    # Build the fill pattern in a layout of its own: any change to the design's layout would make
    # every later search in it rebuild the bounding boxes of all cells
    patterns = db.Layout()
    patterns.dbu = gds.dbu
    pattern = patterns.create_cell(f"{name}_FILL")
    for layer, datatype, shape in targets:
        pattern.shapes(patterns.layer(layer, datatype)).insert(shape)
    job.update(patterns=patterns, pattern=pattern.cell_index(),
               layers=[(patterns.layer(layer, datatype), gds.layer(layer, datatype)) for layer, datatype, shape in targets],
               footprint=box.enlarged(um(spacing / 2), um(spacing / 2)), spacing=spacing,
               row_step=db.Vector(um(step_x), 0), column_step=db.Vector(0, um(step_y)),
               blocked=blocked, keepouts=keepouts, skipped=list(skipped), depth=depth)
    corners = [(x, y) for x in range(die.left, die.right, um(tile_size)) for y in range(die.bottom, die.top, um(tile_size))]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        tiles = pool.map(fill_tile, corners, chunksize=1)
    count = 0
    for boxes in tiles:
        for layer_index, left, bottom, right, top_edge in boxes:
            top.shapes(layer_index).insert(db.Box(left, bottom, right, top_edge))
        count += len(boxes)
    return count


# Routing direction of each metal, from the technology LEF
directions = {}
lef_layer = None
for line in open(setting("tech_lef")):
    words = line.split()
    if words[:1] == ["LAYER"]:
        lef_layer = words[1]
    elif words[:1] == ["DIRECTION"] and lef_layer:
        directions[lef_layer] = words[1]

# Fill each metal by the platform's density rules. A macro or pad cell keeps the fill off its whole
# area on every layer that it draws on, and so do standard cells on Metal1, where no fill shape
# fits between the rails. Above Metal1 the fill keeps its distance from the cells' own shapes.
# The platform's bars cross each layer's wires, so they are turned to run along them; at its
# distance of 1.0 um from the wires, Metal2 to Metal5 stayed under the deck's coverage minimum
# (run route-6). With the bars and 2 um squares at the platform's 1.2 um apart, Metal2 still held
# 33.1% of the die against 35%, and the windows over the core's middle 18.5 to 24.2% against 25%
# (run route-7): there the gaps between signal wires are too narrow for either shape. Later passes
# therefore keep the deck's 0.42 um (MFil.b, MFil.c) with a margin to wires and to earlier fill,
# and bars of the least width (1 um) along the routing direction take the narrow gaps, 4 um long and
# then 2 um long. With 0.5 um and the 4 um bars alone, the Metal2 window from (1200, 1200) to
# (2000, 2000) um held 23.38% against 25% on route-8's GDS; with 0.45 um and the 2 um bars it holds
# 25.76% (KLayout, on the same routed database).
fill_wire_distance = 0.45
fill_gap_spacing = 0.45
fill_least_width = 1.0
fill_square = 2.0
for name, rule in fill_rules.items():
    layer = rule["layer"]
    shape = rule["non-opc"]
    long_side = max(shape["width"][0], shape["height"][0])
    short_side = min(shape["width"][0], shape["height"][0])
    spacing = shape["space_to_fill"]
    keepout = shape["space_to_non_fill"]
    metal = name.startswith("Metal")
    if metal:
        keepout = fill_wire_distance
    vertical = directions.get(name) == "VERTICAL"
    if vertical:
        width, height = short_side, long_side
    else:
        width, height = long_side, short_side
    blocking = {cell for cell in drawn_on.get(layer, set()) if cell not in standard_cells or layer == 8}
    blocked = db.Region([bbox for cell in blocking for bbox in instances_of[cell]]).merged()
    wires = [(layer, 0), (layer, 2), (layer, 23), (layer, 24), (layer, 29), (160, 0), (26, 0)]
    passes = [(width, height, spacing)]
    if metal:
        narrow = (fill_least_width, 2 * fill_square) if vertical else (2 * fill_square, fill_least_width)
        short = (fill_least_width, fill_square) if vertical else (fill_square, fill_least_width)
        passes += [(fill_square, fill_square, fill_gap_spacing), narrow + (fill_gap_spacing,), short + (fill_gap_spacing,)]
    for pass_width, pass_height, pass_spacing in passes:
        layer_started = time.time()
        box = db.Box(0, 0, um(pass_width), um(pass_height))
        pass_blocked = blocked.sized(um(max(0.0, keepout - pass_spacing / 2)))
        keepouts = [(wires, keepout), ([(layer, 22)], pass_spacing)]
        count = fill_layer(name, [(layer, shape["datatype"], box)], box, pass_width + pass_spacing,
                           pass_height + pass_spacing, pass_spacing, pass_blocked, keepouts, blocking)
        step(f"fill: {name} {count} shapes of {pass_width} x {pass_height} um, {time.time() - layer_started:.0f} s")

# Fill Activ with squares, each crossed by a GatPoly bar with end caps. Every instance keeps this
# fill off its whole area, so only the top cell's own shapes need a distance.
activ = db.Box(0, 0, um(4.0), um(4.0))
poly = db.Box(um(-0.2), um(0.7), um(4.2), um(3.3))
blocked = db.Region([bbox for boxes in instances_of.values() for bbox in boxes]).merged().sized(um(1.1))
keepouts = [([(1, 0), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 21), (14, 0), (28, 0),
              (31, 0), (32, 0), (26, 0)], 1.1),
            ([(46, 21)], 1.5)]
layer_started = time.time()
count = fill_layer("ACTIV", [(1, 22, activ), (5, 22, poly)], activ.enlarged(um(0.2), 0), 5.4, 5.2, 1.2,
                   blocked, keepouts, set(), 0)
step(f"fill: Activ and GatPoly {count // 2} pairs, {time.time() - layer_started:.0f} s")
step(f"fill: {time.time() - started:.0f} s")

# Write the GDS, and keep it only once it reads back with its top cell
started = time.time()
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
partial = f"{output_gds}.partial"
gds.write(partial, options)
check = db.Layout()
check.read(partial)
if len(check.top_cells()) != 1 or check.top_cell().name != top_name:
    fail(f"{partial} does not read back with the one top cell {top_name}")
os.replace(partial, output_gds)
step(f"write: {output_gds}, {os.path.getsize(output_gds) / 1e6:.0f} MB, {time.time() - started:.0f} s")
