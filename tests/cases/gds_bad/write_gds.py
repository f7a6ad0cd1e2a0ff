# Small layout with a die and a seal ring but no fill

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("funchal")

# Draw the die boundary and a closed seal ring inside it
die = db.Box(0, 0, 500000, 500000)
top.shapes(layout.layer(189, 4)).insert(die)
ring = db.Region(die.enlarged(-20000, -20000)) - db.Region(die.enlarged(-40000, -40000))
top.shapes(layout.layer(39, 0)).insert(ring)

layout.write(sys.argv[1])
print(f"write_gds: {sys.argv[1]}")
