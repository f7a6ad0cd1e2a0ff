#!/usr/bin/env python3
# Funchal-SDE pinout page

import csv
import re
import sys

COLUMNS = [("ring", "Ring"), ("side", "Side"), ("offset_um", "Offset (um)"), ("x_um", "x (um)"), ("y_um", "y (um)"),
           ("net", "Net"), ("direction", "Direction"), ("cell", "Cell"), ("instance", "Instance")]


def fail(text):
    print(f"pinout_page: FAIL, {text}")
    sys.exit(1)


table, page = sys.argv[1], sys.argv[2]
print(f"pinout_page: reading {table}", flush=True)
with open(table, newline="") as stream:
    lines = stream.readlines()

# Take the run from the view's header, since the page must name it
run = next((match[1] for line in lines if (match := re.match(r"# Funchal-SDE pinout of run (\S+),", line))), None)
if run is None or run == "unnamed":
    fail(f"{table} names no run in its header")
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
if not rows or list(rows[0]) != [key for key, title in COLUMNS]:
    fail(f"{table} has no rows or other columns than {', '.join(key for key, title in COLUMNS)}")

# Size each column to its longest cell
cells = [[title for key, title in COLUMNS]] + [[row[key] for key, title in COLUMNS] for row in rows]
widths = [max(len(line[column]) for line in cells) for column in range(len(COLUMNS))]
rule = " ".join("=" * width for width in widths)


def format_line(line):
    return " ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()


text = [
    f".. Written by make pinout-table (scripts/pinout_page.py) from the pinout view of run {run}. Do not edit.",
    "",
    ":orphan:",
    "",
    "Funchal-SDE pinout",
    "==================",
    "",
    f"These are the {len(rows)} pads of run ``{run}``'s final database, in ring order, clockwise from the",
    "south end of the west side. The offset is the bond pad centre's distance from the die's west edge on",
    "the north and south sides, and from its south edge on the west and east sides. x and y give the bond",
    "pad centre from the die's south-west corner. The same table is in ``pinout.csv``.",
    "",
    ".. image:: pinout.png",
    "   :width: 600",
    "",
    rule,
    format_line(cells[0]),
    rule,
] + [format_line(line) for line in cells[1:]] + [rule, ""]
with open(page, "w") as output:
    output.write("\n".join(text))
print(f"pinout_page: {len(rows)} pads of run {run} in {page}")
