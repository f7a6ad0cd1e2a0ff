# Funchal-SDE pad ring picture

import csv
import sys

import klayout.db as db
import klayout.lay as lay

DIE_UM = 3130.0
BOND_UM = 70.0
PAD_DEPTH_UM = 180.0
KINDS = {
    "input": ("#3070c0", 1),
    "output": ("#20a040", 2),
    "power": ("#d03030", 3),
    "ground": ("#202020", 4),
}
LABEL_LAYER = 10

table, picture = sys.argv[1], sys.argv[2]
print(f"pinout_picture: reading {table}", flush=True)
with open(table, newline="") as stream:
    lines = stream.readlines()
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
run = next((line.split(" of run ")[1].split(",")[0] for line in lines if " of run " in line), None)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ring")


def um(value):
    return int(round(value * 1000))


def write(text, x, y, height, rotation, align):
    # Text as polygons of the standard font, since the picture's bitmap font does not turn
    glyphs = db.TextGenerator.default_generator().text(text, layout.dbu, height / 0.7)
    box = glyphs.bbox()
    shift_x = {"left": -box.left, "right": -box.right, "centre": -box.center().x}[align]
    glyphs.transform(db.Trans(shift_x, -box.center().y))
    glyphs.transform(db.Trans(rotation, False, um(x), um(y)))
    top.shapes(layout.layer(LABEL_LAYER, 0)).insert(glyphs)


# Draw the die and the core outline
top.shapes(layout.layer(0, 0)).insert(db.Box(0, 0, um(DIE_UM), um(DIE_UM)))
core = (DIE_UM - 2419.2) / 2
top.shapes(layout.layer(0, 0)).insert(db.Box(um(core), um(core), um(DIE_UM - core), um(DIE_UM - core)))

# Draw each bond pad and pad cell in its kind's colour, with its net beside it
for row in rows:
    x, y = float(row["x_um"]), float(row["y_um"])
    side = row["side"]
    kind_layer = layout.layer(KINDS[row["direction"]][1], 0)
    top.shapes(kind_layer).insert(db.Box(um(x - BOND_UM / 2), um(y - BOND_UM / 2), um(x + BOND_UM / 2), um(y + BOND_UM / 2)))
    inward = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[side]
    cell_x, cell_y = x + inward[0] * (BOND_UM / 2 + PAD_DEPTH_UM / 2), y + inward[1] * (BOND_UM / 2 + PAD_DEPTH_UM / 2)
    half_x, half_y = (PAD_DEPTH_UM / 2, 40) if side in ("west", "east") else (40, PAD_DEPTH_UM / 2)
    top.shapes(kind_layer).insert(db.Box(um(cell_x - half_x), um(cell_y - half_y), um(cell_x + half_x), um(cell_y + half_y)))
    name = row["net"] + ("5" if row["instance"].endswith("5") and row["direction"] in ("power", "ground") else "")
    # Write the name outside the die, so that no two sides' names meet at a corner
    label_x = {"west": -15, "east": DIE_UM + 15}.get(side, x)
    label_y = {"south": -15, "north": DIE_UM + 15}.get(side, y)
    rotation = 0 if side in ("west", "east") else 1
    write(name, label_x, label_y, 30, rotation, "right" if side in ("west", "south") else "left")

# Write the key in the core
key = [f"Funchal-SDE pad ring{f' of run {run}' if run else ''}, viewed from above", "blue input, green output", "red power, black ground"]
for line, text in enumerate(key):
    write(text, DIE_UM / 2, DIE_UM / 2 + 100 - line * 100, 55, 0, "centre")

# Render on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for color, number in [("#f4f4f4", 0)] + [(color, number) for color, number in KINDS.values()] + [("#000000", LABEL_LAYER)]:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(("#808080" if number == 0 else color)[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(picture, 900, 900)
print(f"pinout_picture: {len(rows)} pads in {picture}")
