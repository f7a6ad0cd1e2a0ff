# Funchal-SDE GDS hand-off check

import json
import os
import sys
import time

import klayout.db as db

TOP = "funchal"
DIE = (189, 4)
SEAL_RING = (39, 0)
FRONT_END_FILL = {"Activ": (1, 22), "GatPoly": (5, 22)}

problems = []


def fail(text):
    problems.append(text)
    print(f"error: {text}", flush=True)


# Read the GDS
path = sys.argv[1]
started = time.time()
print(f"check_gds: reading {path}", flush=True)
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
print(f"check_gds: {layout.cells()} cells, top {' '.join(tops)}, {time.time() - started:.0f} s", flush=True)
if tops != [TOP]:
    fail(f"the top cells are {tops}, not {TOP} alone")
    sys.exit(1)
top = layout.top_cell()


def region(layer, datatype, flat=False):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index)) if flat else db.Region(top.shapes(index))


# Find the die
die = region(*DIE).bbox()
if die.empty():
    fail("the top cell has no die boundary on 189/4")
else:
    print(f"check_gds: die {die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um", flush=True)

# Check the seal ring: closed, and inside the die
ring = region(*SEAL_RING).merged()
if ring.is_empty():
    fail("no seal ring on 39/0 in the top cell")
elif ring.holes().is_empty():
    fail("the seal ring on 39/0 is not closed")
elif not die.empty() and not (die.contains(ring.bbox().p1) and die.contains(ring.bbox().p2)):
    fail(f"the seal ring {ring.bbox()} reaches outside the die {die}")
else:
    print(f"check_gds: seal ring {ring.bbox()}", flush=True)

# Count the fill shapes of every fill layer
rules = json.load(open(f"{os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/fill.json"))["layers"]
fill_layers = {name: (rule["layer"], rule["non-opc"]["datatype"]) for name, rule in rules.items()}
fill_layers.update(FRONT_END_FILL)
for name, (layer, datatype) in fill_layers.items():
    index = layout.find_layer(layer, datatype)
    count = top.shapes(index).size() if index is not None else 0
    if count == 0:
        fail(f"no fill on {name} ({layer}/{datatype})")
    else:
        print(f"check_gds: {name} fill {count} shapes", flush=True)

if problems:
    print(f"check_gds: FAIL ({len(problems)} problems)")
    sys.exit(1)
print(f"check_gds: PASS (seal ring and fill on {len(fill_layers)} layers), {time.time() - started:.0f} s")
