#!/usr/bin/env python3
# Funchal-SDE supply grid current density

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

SHARE_OF_LIMIT = 0.70
NETS = ["VDD", "VSS"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SHAPE_HEADER = ["net", "kind", "layer", "x0", "y0", "x1", "y1", "cuts"]
MIN_BUCKET_UM = 1.0
MAX_BUCKET_UM = 20.0
FIRST_REACH_UM = 1.0
LAST_REACH_UM = 160.0
# Merged solver nodes lie within 10 um of their via, the solver's node pitch on the top layers
VIA_REACH_UM = 10.0
# A supply pad's connection runs from its bond pad through the pad cell, 180 um deep, and the strap
# fingers across the 35 um space to the core ring. It is taken as the bond pad's box drawn inward by
# this reach, and widened on each side to the pad cell's 80 um.
PAD_REACH_UM = 215.0
PAD_SIDE_UM = 5.0
# The grid solver's scripts give the source boxes in database units, 1000 to the micron on this design
DBU_PER_UM = 1000

# Dump every supply shape that the grid solver sees: special wires, via enclosures and cuts,
# instance pins and port pins. This runs inside OpenROAD's Python, because the current files give
# only node positions, and the widths and cut counts must come from the database.
DUMP = r'''
import os
from collections import defaultdict

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["SHAPES_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
out = open(os.environ["SHAPES_OUT"], "w")
out.write("net\tkind\tlayer\tx0\ty0\tx1\ty1\tcuts\n")

def write(net, kind, layer, x0, y0, x1, y1, cuts=0):
    out.write(f"{net}\t{kind}\t{layer}\t{x0 / dbu:.4f}\t{y0 / dbu:.4f}\t{x1 / dbu:.4f}\t{y1 / dbu:.4f}\t{cuts}\n")

def via_boxes(box):
    via = box.getTechVia() or box.getBlockVia()
    x, y = box.getViaXY()
    boxes = defaultdict(list)
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        rect = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
        boxes[layer.getName(), layer.getType() == "CUT"].append(rect)
    return boxes

for name in os.environ["SHAPES_NETS"].split():
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"net {name} is not in the database")
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                for (layer, is_cut), rects in via_boxes(box).items():
                    if is_cut:
                        write(name, "via", layer, min(r[0] for r in rects), min(r[1] for r in rects),
                              max(r[2] for r in rects), max(r[3] for r in rects), len(rects))
                    else:
                        for rect in rects:
                            write(name, "wire", layer, *rect)
            elif box.getDirection() == odb.dbSBox.OCTILINEAR:
                raise SystemExit(f"net {name} has a 45-degree wire on {box.getTechLayer().getName()}")
            else:
                write(name, "wire", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        kind = "cell" if master.isCore() else "block" if master.isBlock() else "pad"
        for layer, rect in iterm.getGeometries():
            if layer is None or layer.getRoutingLevel() == 0:
                continue
            write(name, kind, layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.isVia():
                    continue
                write(name, "port", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
out.close()
print("SHAPES WRITTEN")
'''


class Problems:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)
        if len(self.items) <= 20:
            print(f"error: {text}", flush=True)


def read_lef(path, problems):
    """Layers in stack order, with their type and DC current limit (mA per um, or per cut)."""
    layers = []
    current = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#", 1)[0].strip()
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = {"name": words[1], "type": None, "limit": None}
            elif current is not None and words[0] == "END" and words[1:] == [current["name"]]:
                layers.append(current)
                current = None
            elif current is not None and words[0] == "TYPE":
                current["type"] = words[1]
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                    current["limit"] = float(words[2])
                else:
                    problems.add(f"{path}:{number}: DCCURRENTDENSITY in a form this check does not read: {line}")
    if current is not None:
        problems.add(f"{path}: layer {current['name']} has no END")
    return layers


def read_currents(path, problems):
    rows = []
    if not path.is_file():
        problems.add(f"{path} is missing")
        return rows
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_HEADER:
            problems.add(f"{path}: the header is {header}, expected {CURRENT_HEADER}")
            return rows
        for fields in reader:
            where = f"{path}:{reader.line_num}"
            if len(fields) != len(CURRENT_HEADER) or not fields[0] or not fields[3]:
                problems.add(f"{where}: unparsed line {fields}")
                continue
            try:
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                problems.add(f"{where}: unparsed number in {fields}")
                continue
            if not all(math.isfinite(value) for value in values):
                problems.add(f"{where}: a number is not finite in {fields}")
                continue
            x0, y0, x1, y1, amperes = values
            rows.append((fields[0], x0, y0, fields[3], x1, y1, abs(amperes), reader.line_num))
    if not rows:
        problems.add(f"{path} has no segment")
    return rows


def read_sources(path, problems):
    """The boxes that sign-off fed the net at: the bond pads of its supply pads."""
    if not path.is_file():
        problems.add(f"{path} is missing, so the supply pads are not known")
        return []
    line = re.search(r"^set ::so::sources (.*)$", path.read_text(), re.M)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line[1]) if line else []
    if not boxes:
        problems.add(f"{path} gives no source box")
    return [(layer, *(int(value) / DBU_PER_UM for value in box)) for layer, *box in boxes]


def pad_regions(sources, metal):
    """Each source box with its connection: drawn inward, away from the nearest edge of the net's metal."""
    rects = [rect for layer_rects in metal.values() for rect in layer_rects]
    if not rects:
        return []
    left, bottom = min(r[0] for r in rects), min(r[1] for r in rects)
    right, top = max(r[2] for r in rects), max(r[3] for r in rects)
    regions = []
    for layer, x0, y0, x1, y1 in sources:
        edges = {"west": x0 - left, "east": right - x1, "south": y0 - bottom, "north": top - y1}
        side = min(edges, key=edges.get)
        reach, width = PAD_REACH_UM, PAD_SIDE_UM
        area = {"west": (x0, y0 - width, x1 + reach, y1 + width),
                "east": (x0 - reach, y0 - width, x1, y1 + width),
                "south": (x0 - width, y0, x1 + width, y1 + reach),
                "north": (x0 - width, y0 - reach, x1 + width, y1)}[side]
        regions.append({"layer": layer, "box": (x0, y0, x1, y1), "area": area, "side": side,
                        "name": f"{side} pad at ({(x0 + x1) / 2:.1f}, {(y0 + y1) / 2:.1f})"})
    return regions


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_shapes(path, nets, problems):
    shapes = {net: {"metal": defaultdict(list), "via": defaultdict(list)} for net in nets}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != SHAPE_HEADER:
            problems.add(f"{path}: the header is not {' '.join(SHAPE_HEADER)}")
            return shapes
        for fields in reader:
            if len(fields) != len(SHAPE_HEADER):
                problems.add(f"{path}:{reader.line_num}: unparsed line {fields}")
                continue
            net, kind, layer = fields[:3]
            try:
                x0, y0, x1, y1 = (float(value) for value in fields[3:7])
                cuts = int(fields[7])
            except ValueError:
                problems.add(f"{path}:{reader.line_num}: unparsed number in {fields}")
                continue
            if net not in shapes:
                continue
            if kind in ("wire", "port", "pad", "block", "cell"):
                shapes[net]["metal"][layer].append((x0, y0, x1, y1, kind != "cell"))
            elif kind == "via" and cuts > 0:
                shapes[net]["via"][layer].append((x0, y0, x1, y1, cuts))
            else:
                problems.add(f"{path}:{reader.line_num}: unknown shape {fields}")
    return shapes


def dump_shapes(odb_path, nets, out_path):
    """Write the supply shapes of the database with OpenROAD's Python; False when that fails."""
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(DUMP)
    environment = dict(os.environ, SHAPES_ODB=str(odb_path), SHAPES_OUT=str(out_path), SHAPES_NETS=" ".join(nets))
    try:
        result = subprocess.run(["openroad", "-python", "-exit", "-no_splash", script.name],
                                env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"error: OpenROAD did not run: {error}")
        return False
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or "SHAPES WRITTEN" not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return False
    return True


class Index:
    """Rectangles of one net and layer, bucketed for window queries."""

    def __init__(self, rects):
        self.rects = rects
        self.buckets = defaultdict(list)

        # size the buckets to the layer's shapes: rails and pins want small ones, the mesh large ones
        sides = sorted(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects)
        self.size = min(max(4 * sides[len(sides) // 2], MIN_BUCKET_UM), MAX_BUCKET_UM) if sides else MAX_BUCKET_UM
        for number, rect in enumerate(rects):
            for ix in range(int(rect[0] // self.size), int(rect[2] // self.size) + 1):
                for iy in range(int(rect[1] // self.size), int(rect[3] // self.size) + 1):
                    self.buckets[ix, iy].append(number)

    def window(self, x0, y0, x1, y1):
        found = set()
        for ix in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for iy in range(int(y0 // self.size), int(y1 // self.size) + 1):
                found.update(self.buckets.get((ix, iy), ()))
        return [self.rects[n] for n in found
                if self.rects[n][0] <= x1 and self.rects[n][2] >= x0
                and self.rects[n][1] <= y1 and self.rects[n][3] >= y0]


def span_through(intervals, value):
    """The merged interval that holds value, or None."""
    low = high = None
    for start, end in sorted(intervals):
        if high is not None and start <= high:
            high = max(high, end)
            continue
        if low is not None and low <= value <= high:
            return low, high
        low, high = start, end
    if low is not None and low <= value <= high:
        return low, high
    return None


def leg_width(metal, xa, ya, xb, yb, enough):
    """Narrowest cross-section along one straight leg, over all of it and over its part in grid
    metal (None where it has none), or None if the leg leaves the metal. A width above enough
    may be given short, as a lower bound, so an item below a tenth of its bar may show too narrow."""
    along_x = abs(xb - xa) >= abs(yb - ya)
    reach = FIRST_REACH_UM
    while True:
        if along_x:
            window = (min(xa, xb), min(ya, yb) - reach, max(xa, xb), max(ya, yb) + reach)
        else:
            window = (min(xa, xb) - reach, min(ya, yb), max(xa, xb) + reach, max(ya, yb))
        rects = metal.window(*window)

        # sample between the edges that the leg crosses
        stops = {0.0, 1.0}
        for rect in rects:
            for edge, start, end in ((rect[0], xa, xb), (rect[2], xa, xb), (rect[1], ya, yb), (rect[3], ya, yb)):
                if end != start and 0.0 < (edge - start) / (end - start) < 1.0:
                    stops.add((edge - start) / (end - start))
        stops = sorted(stops)
        samples = [(a + b) / 2 for a, b in zip(stops, stops[1:])] or [0.0]

        # a span that runs out of the window may be wider than seen, so widen the window
        # until no such span can be the narrowest or matter to the bar
        narrowest = {False: math.inf, True: math.inf}
        narrowest_clipped = {False: math.inf, True: math.inf}
        for t in samples:
            x = xa + t * (xb - xa)
            y = ya + t * (yb - ya)
            if along_x:
                span = span_through([(r[1], r[3]) for r in rects if r[0] <= x <= r[2]], y)
                inside = window[1], window[3]
            else:
                span = span_through([(r[0], r[2]) for r in rects if r[1] <= y <= r[3]], x)
                inside = window[0], window[2]
            if span is None:
                return None
            clipped = span[0] < inside[0] or span[1] > inside[1]
            width = min(span[1], inside[1]) - max(span[0], inside[0])
            on_grid = any(r[4] and r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects)
            for grid_only in (False, True) if on_grid else (False,):
                found = narrowest_clipped if clipped else narrowest
                found[grid_only] = min(found[grid_only], width)
        settled = all(narrowest_clipped[key] >= min(narrowest[key], enough) for key in (False, True))
        if settled or reach >= LAST_REACH_UM:
            every = min(narrowest[False], narrowest_clipped[False])
            grid = min(narrowest[True], narrowest_clipped[True])
            return every, (grid if grid < math.inf else None)
        reach *= 2


def segment_width(metal, x0, y0, x1, y1, enough):
    """Narrowest metal cross-section between two solver nodes on one layer, as leg_width gives it."""
    widths = leg_width(metal, x0, y0, x1, y1, enough)
    if widths is not None or (x0 == x1 or y0 == y1):
        return widths

    # a diagonal between two pieces of one polygon: take a Manhattan path that stays in metal
    for corner in ((x1, y0), (x0, y1)):
        first = leg_width(metal, x0, y0, *corner, enough)
        second = leg_width(metal, *corner, x1, y1, enough)
        if first is not None and second is not None:
            on_grid = [width for width in (first[1], second[1]) if width is not None]
            return min(first[0], second[0]), (min(on_grid) if on_grid else None)
    return None


def distance_to(rect, x, y):
    dx = max(rect[0] - x, 0.0, x - rect[2])
    dy = max(rect[1] - y, 0.0, y - rect[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the technology LEF")
    parser.add_argument("ir_dir", type=Path, help="the ir folder of a signoff run")
    parser.add_argument("--lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's power")
    parser.add_argument("--odb", type=Path, help="database the run analysed (default: its layout/final.odb)")
    parser.add_argument("--shapes", type=Path, help="supply shapes as written by --keep-shapes, in place of --odb")
    parser.add_argument("--keep-shapes", type=Path, help="write the shapes taken from the database here")
    parser.add_argument("--nets", nargs="+", default=NETS)
    parser.add_argument("--worst", type=int, default=5, help="items over the bar to list")
    parser.add_argument("--pinout", type=Path, help="pinout table, to name each supply pad by its instance")
    parser.add_argument("--run", help="the run whose final database sign-off analysed, named in the report")
    args = parser.parse_args()
    problems = Problems()

    # read the layer stack and its limits
    print(f"current density: run {args.run or 'not named'}, {args.ir_dir}, {SHARE_OF_LIMIT:.0%} of the DC limits "
          f"of {args.lef}, currents scaled by {args.scale}", flush=True)
    if not args.lef.is_file():
        problems.add(f"{args.lef} is missing")
        layers = []
    else:
        layers = read_lef(args.lef, problems)
    layer_by_name = {layer["name"]: layer for layer in layers}
    stack = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]

    # read the solver's currents
    currents = {net: read_currents(args.ir_dir / f"{net}.current.csv", problems) for net in args.nets}

    # read the supply pads that sign-off fed each net at, and their names
    sources = {net: read_sources(args.ir_dir / f"{net}.tcl", problems) for net in args.nets}
    pad_names = {}
    if args.pinout:
        with open(args.pinout, newline="") as stream:
            for row in csv.DictReader(line for line in stream if not line.startswith("#")):
                pad_names[float(row["x_um"]), float(row["y_um"])] = row["instance"]

    # read the supply shapes
    shapes = {}
    if not all(currents.values()):
        print("The supply shapes are not read, because a current file is missing or empty.")
    elif args.shapes:
        if args.shapes.is_file():
            shapes = read_shapes(args.shapes, args.nets, problems)
        else:
            problems.add(f"{args.shapes} is missing")
    else:
        odb_path = args.odb or args.ir_dir.parent / "layout" / "final.odb"
        print(f"reading the supply shapes of {odb_path}", flush=True)
        with tempfile.TemporaryDirectory() as scratch:
            shapes_path = args.keep_shapes or Path(scratch) / "shapes.tsv"
            if not odb_path.is_file():
                problems.add(f"{odb_path} is missing")
            elif dump_shapes(odb_path, args.nets, shapes_path):
                shapes = read_shapes(shapes_path, args.nets, problems)
            else:
                problems.add(f"the supply shapes of {odb_path} could not be read")

    table = []
    offenders = []
    pads = []
    for net in args.nets:
        rows = currents[net]
        if net not in shapes:
            continue
        print(f"{net}: {len(rows)} segments and vias", flush=True)
        metal_index = {layer: Index(rects) for layer, rects in shapes[net]["metal"].items()}
        via_index = {layer: Index(arrays) for layer, arrays in shapes[net]["via"].items()}

        regions = pad_regions(sources[net], shapes[net]["metal"])
        for region in regions:
            centre = ((region["box"][0] + region["box"][2]) / 2, (region["box"][1] + region["box"][3]) / 2)
            if centre in pad_names:
                region["name"] = f"{pad_names[centre]} ({region['side']})"

        # give each row its layer, and sum the via rows of each via array
        per_layer = defaultdict(list)
        via_current = defaultdict(float)
        for layer0, x0, y0, layer1, x1, y1, amperes, line in rows:
            where = f"{net}.current.csv:{line}"

            # A row with one node over a bond pad and one off it carries that pad's current, on any
            # layer: the solver joins the pad cell's pin shapes without a resistor, so current that
            # goes down under the bond pad leaves it on Metal2 to TopMetal1 as well as on TopMetal2.
            for region in regions:
                if inside(region["box"], x0, y0) != inside(region["box"], x1, y1):
                    region["amperes"] = region.get("amperes", 0.0) + amperes
            if layer0 not in layer_by_name or layer1 not in layer_by_name:
                problems.add(f"{where}: unknown layer {layer0 if layer0 not in layer_by_name else layer1}")
                continue
            if layer0 == layer1:
                if layer_by_name[layer0]["type"] != "ROUTING" or layer0 not in metal_index:
                    problems.add(f"{where}: no {net} metal on {layer0}")
                    continue
                limit = layer_by_name[layer0]["limit"] or math.inf
                enough = 10 * amperes * 1000.0 * args.scale / (SHARE_OF_LIMIT * limit)
                widths = segment_width(metal_index[layer0], x0, y0, x1, y1, enough)
                if widths is None or widths[0] <= 0:
                    problems.add(f"{where}: the segment ({x0}, {y0}) to ({x1}, {y1}) on {layer0} leaves the {net} metal")
                    continue
                kind, width = ("wire", widths[1]) if widths[1] is not None else ("cell", widths[0])
                per_layer[layer0, kind].append((amperes, width, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})",
                                                ((x0, y0), (x1, y1))))
                continue

            # a via row joins two routing layers with one cut layer between them
            cut = None
            if layer0 in stack and layer1 in stack:
                low, high = sorted((stack.index(layer0), stack.index(layer1)))
                cut = stack[low + 1] if high - low == 2 else None
            if cut is None or layer_by_name[cut]["type"] != "CUT":
                problems.add(f"{where}: {layer0} and {layer1} are not joined by one cut layer")
                continue
            if cut not in via_index:
                problems.add(f"{where}: no {net} via on {cut}")
                continue
            best = None
            for x, y in ((x0, y0), (x1, y1)):
                for array in via_index[cut].window(x - VIA_REACH_UM, y - VIA_REACH_UM, x + VIA_REACH_UM, y + VIA_REACH_UM):
                    key = (distance_to(array, x, y), array[4])
                    if key[0] <= VIA_REACH_UM and (best is None or key < best[0]):
                        best = (key, array)
            if best is None:
                problems.add(f"{where}: no {net} via on {cut} within {VIA_REACH_UM} um of the row")
                continue
            via_current[cut, best[1]] += amperes
        for (cut, array), amperes in via_current.items():
            x, y = (array[0] + array[2]) / 2, (array[1] + array[3]) / 2
            per_layer[cut, "via"].append((amperes, array[4], f"({x:.2f}, {y:.2f})", ((x, y),)))

        # judge each layer against its bar
        for layer in stack:
            for kind in ("wire", "via", "cell"):
                if (layer, kind) not in per_layer:
                    continue
                limit = layer_by_name[layer]["limit"]
                if limit is None:
                    problems.add(f"{net}: {layer} carries current but has no DCCURRENTDENSITY in the LEF")
                    continue
                worst = None
                over = 0
                for amperes, size, where, points in per_layer[layer, kind]:
                    load_ma = amperes * 1000.0 * args.scale
                    bar_ma = SHARE_OF_LIMIT * limit * size
                    use = load_ma / bar_ma

                    # an item wholly in a pad's connection counts for that pad too
                    for region in regions if kind != "cell" else ():
                        if all(inside(region["area"], x, y) for x, y in points):
                            region["items"] = region.get("items", 0) + 1
                            if use > region.get("worst", (0.0,))[0]:
                                region["worst"] = (use, layer, kind, load_ma, where)
                    if use > 1.0:
                        over += 1
                        if kind != "cell":
                            offenders.append((use, net, layer, load_ma, size, kind, where))
                    if worst is None or use > worst[0]:
                        worst = (use, load_ma, size, load_ma / size, where)
                table.append((net, layer, kind, len(per_layer[layer, kind]), limit, worst, over))

        # every pad must carry current
        for region in regions:
            if not region.get("amperes"):
                problems.add(f"{net} {region['name']} carries no current: no solver row leaves its bond pad")
            pads.append((net, region))

    # print the worst of each layer
    print()
    print(f"{'net':4} {'layer':10} {'kind':4} {'items':>7} {'DC limit':>14} {'worst mA':>10} {'size':>10} "
          f"{'density':>14} {'of bar':>7} {'over':>5}  where")
    for net, layer, kind, items, limit, worst, over in table:
        use, load_ma, size, per_unit, where = worst
        unit = "mA/cut" if kind == "via" else "mA/um"
        size_text = f"{size:.0f} cuts" if kind == "via" else f"{size:.3f} um"
        print(f"{net:4} {layer:10} {kind:4} {items:7d} {limit:7.2f} {unit:6} {load_ma:10.4f} {size_text:>10} "
              f"{per_unit:7.4f} {unit:6} {use:6.1%} {over:5d}  {where}")
    if table:
        print("Widths of items under a tenth of their bar may be lower bounds.")
    if any(row[2] == "cell" for row in table):
        print("Rows of kind cell lie only in the pins of standard cells. They are the library's metal, so they are"
              " shown and not judged.")
    if pads:
        print(f"\nsupply pads at {args.scale} times the workload's power, each with its worst item from the bond pad to "
              f"the core ring:")
        print(f"{'net':4} {'pad':32} {'current mA':>10} {'items':>6} {'of bar':>7}  worst item")
        for net, region in pads:
            current = region.get("amperes", 0.0) * 1000.0 * args.scale
            worst = region.get("worst")
            worst_text = f"{worst[0]:7.1%}  {worst[1]} {worst[2]} {worst[4]}, {worst[3]:.4f} mA" if worst else f"{'':7}  none"
            print(f"{net:4} {region['name']:32} {current:10.3f} {region.get('items', 0):6d} {worst_text}")
        for net in args.nets:
            total = sum(region.get("amperes", 0.0) for pad_net, region in pads if pad_net == net) * 1000.0 * args.scale
            text = f"{net}: {total:.3f} mA through {sum(1 for pad_net, region in pads if pad_net == net)} pads"
            log = args.ir_dir / f"{net}.log"
            watts = re.search(r"Total power\s*:\s*(\S+) W", log.read_text()) if log.is_file() else None
            script = args.ir_dir / f"{net}.tcl"
            volts = re.search(r'^set ::so::volts "([^"]+)"', script.read_text(), re.M) if script.is_file() else None
            if watts and volts:
                text += (f"; the solver's {float(watts[1]) * 1000:.1f} mW over {float(volts[1])} V is "
                         f"{float(watts[1]) / float(volts[1]) * 1000 * args.scale:.3f} mA at that load")
            print(text)
    if offenders:
        print(f"\nworst items over {SHARE_OF_LIMIT:.0%} of the DC limit:")
        for use, net, layer, load_ma, size, kind, where in sorted(offenders, reverse=True)[:args.worst]:
            size_text = f"{size:.0f} cuts" if kind == "via" else f"{size:.3f} um wide"
            print(f"    {net} {layer} {where}: {load_ma:.4f} mA over {size_text}, {use:.0%} of the bar")

    # give the verdict
    print()
    if len(problems.items) > 20:
        print(f"error: and {len(problems.items) - 20} more errors")
    if problems.items or offenders or not any(row[2] != "cell" for row in table):
        reasons = []
        if offenders:
            reasons.append(f"{len(offenders)} over the bar")
        if problems.items:
            reasons.append(f"{len(problems.items)} error" + ("s" if len(problems.items) > 1 else ""))
        if not any(row[2] != "cell" for row in table):
            reasons.append("nothing was judged")
        print(f"current density: FAIL ({', '.join(reasons)})")
        return 1
    judged = sum(row[3] for row in table if row[2] != "cell")
    print(f"current density: PASS ({judged} items, none over {SHARE_OF_LIMIT:.0%} of the DC limit)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
