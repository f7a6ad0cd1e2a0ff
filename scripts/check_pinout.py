#!/usr/bin/env python3
# Funchal-SDE pinout check

import argparse
import csv
import re
import sys
import tkinter
from collections import Counter

HEADER = ["ring", "side", "offset_um", "x_um", "y_um", "net", "direction", "cell", "instance"]
SIDES = ["west", "north", "east", "south"]
SUPPLIES = {"VDD": ("power", 5), "VSS": ("ground", 5), "IOVDD": ("power", 3), "IOVSS": ("ground", 3)}
FIFTH_PAIR = ("north", "pix_data[20]", "VDD5", "VSS5", "pix_data[21]")
DIE_UM = 3130.0
EDGE_REACH_UM = 200.0


def read_ports(path):
    """Ports of the top module and their directions, one row a bit."""
    text = open(path).read()
    header = text[text.index("module funchal"):text.index(");")]
    ports = {}
    for direction, high, low, name in re.findall(r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def label(row):
    """The pad's name in the settings' side lists: the port, or the supply with the fifth pair's number."""
    if row["direction"] in ("power", "ground") and row["instance"].endswith("5"):
        return row["net"] + "5"
    return row["net"]


def main():
    parser = argparse.ArgumentParser(description="Check a pinout table against the settings' pad ring and the top level")
    parser.add_argument("table")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--rtl", default="rtl/funchal.sv")
    args = parser.parse_args()
    problems = []

    def fail(text):
        problems.append(text)
        print(f"error: {text}", flush=True)

    # read the table
    print(f"check_pinout: {args.table} against {args.settings} and {args.rtl}", flush=True)
    with open(args.table, newline="") as stream:
        lines = [line for line in stream if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != HEADER:
        fail(f"the columns are {reader.fieldnames}, expected {HEADER}")
        print("check_pinout: FAIL")
        return 1
    rows = list(reader)
    print(f"check_pinout: {len(rows)} pads", flush=True)

    # read the pad ring of the settings
    tcl = tkinter.Tcl()
    tcl.eval(f"source {args.settings}")
    expected = {side: list(tcl.splitlist(tcl.eval(f"set pads({side})"))) for side in SIDES}

    # check the ring numbers, sides and positions
    for number, row in enumerate(rows, 1):
        if row["ring"] != str(number):
            fail(f"row {number} has ring number {row['ring']}")
        x, y, offset = float(row["x_um"]), float(row["y_um"]), float(row["offset_um"])
        nearest = {"west": x, "east": DIE_UM - x, "south": y, "north": DIE_UM - y}
        if row["side"] not in SIDES or nearest[row["side"]] > EDGE_REACH_UM:
            fail(f"{label(row)}: side {row['side']} at ({x}, {y})")
        elif offset != (y if row["side"] in ("west", "east") else x):
            fail(f"{label(row)}: offset {offset} does not match its centre ({x}, {y})")
    side_order = [row["side"] for row in rows]
    if side_order != sorted(side_order, key=SIDES.index):
        fail("the sides do not follow one another clockwise from the west")

    # check each side's pads against the settings, in ring order
    for side in SIDES:
        on_side = [row for row in rows if row["side"] == side]
        offsets = [float(row["offset_um"]) for row in on_side]
        if side in ("east", "south"):
            on_side.reverse()
            offsets.reverse()
        if offsets != sorted(offsets):
            fail(f"the {side} side is not in ring order")
        found = [label(row) for row in on_side]
        if found != expected[side]:
            missing = [name for name in expected[side] if name not in found]
            extra = [name for name in found if name not in expected[side]]
            fail(f"the {side} side differs from the settings: missing {missing}, not expected {extra}, "
                 f"order {' '.join(found)}")

    # check every port once with its direction
    ports = read_ports(args.rtl)
    counts = Counter(row["net"] for row in rows)
    for port, direction in ports.items():
        pads = [row for row in rows if row["net"] == port]
        if len(pads) != 1:
            fail(f"port {port} has {len(pads)} pads")
        elif pads[0]["direction"] != direction:
            fail(f"port {port} is listed as {pads[0]['direction']}, the top level has it as {direction}")
    for row in rows:
        if row["net"] not in ports and row["net"] not in SUPPLIES:
            fail(f"{row['net']} is neither a port nor a supply")

    # check the supply pads: their count, kind, and each pair side by side
    for net, (direction, count) in SUPPLIES.items():
        if counts[net] != count:
            fail(f"{counts[net]} {net} pads, expected {count}")
        for row in rows:
            if row["net"] == net and row["direction"] != direction:
                fail(f"{row['instance']} carries {net} as {row['direction']}")
    for position, row in enumerate(rows):
        neighbours = [rows[index]["net"] for index in (position - 1, position + 1) if 0 <= index < len(rows)]
        if row["net"] == "VDD" and "VSS" not in neighbours:
            fail(f"{label(row)} ({row['instance']}) has no VSS pad beside it")
    for side in SIDES:
        nets = Counter(row["net"] for row in rows if row["side"] == side)
        if nets["IOVDD"] != nets["IOVSS"]:
            fail(f"the {side} side has {nets['IOVDD']} IOVDD and {nets['IOVSS']} IOVSS pads")

    # check the fifth pair's place
    side, *neighbourhood = FIFTH_PAIR
    on_side = [label(row) for row in rows if row["side"] == side]
    start = on_side.index(neighbourhood[0]) if neighbourhood[0] in on_side else -1
    if start < 0 or on_side[start:start + 4] != neighbourhood:
        fail(f"the fifth pair {neighbourhood[1]} and {neighbourhood[2]} is not between {neighbourhood[0]} "
             f"and {neighbourhood[3]} on the {side} side")

    if problems:
        print(f"check_pinout: FAIL ({len(problems)} problems)")
        return 1
    print(f"check_pinout: PASS ({len(rows)} pads, {len(ports)} ports, "
          f"{' '.join(f'{counts[net]} {net}' for net in SUPPLIES)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
