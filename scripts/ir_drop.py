#!/usr/bin/env python3
# Funchal-SDE static drop per rail

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SHARE_OF_SUPPLY = 0.02
NETS = ["VDD", "VSS"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# The grid solver's scripts give the source boxes in database units, 1000 to the micron on this design
DBU_PER_UM = 1000
# The log prints three significant digits
LOG_TOLERANCE = 0.006
MAP_BIN_UM = 20.0
MAP_LEVELS = 12


def read_log(path, problems):
    figures = {}
    if not path.is_file():
        problems.append(f"{path} is missing")
        return figures
    text = path.read_text()
    for key, pattern in (("watts", r"Total power\s*:\s*(\S+) W"), ("supply", r"Supply voltage\s*:\s*(\S+) V"),
                         ("worst", r"Worstcase IR drop\s*:\s*(\S+) V")):
        match = re.search(pattern, text)
        if match:
            figures[key] = float(match[1])
        else:
            problems.append(f"{path}: no line for {key}")
    return figures


def read_script(path, problems):
    """The rail voltage and the source boxes that sign-off fed the net at."""
    if not path.is_file():
        problems.append(f"{path} is missing")
        return None, []
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    sources_line = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not volts or not sources_line:
        problems.append(f"{path}: no rail voltage or no sources")
        return None, []
    sources = [(layer, *(int(value) / DBU_PER_UM for value in box))
               for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                             sources_line[1])]
    if not sources:
        problems.append(f"{path}: the source list is empty")
    return float(volts[1]), sources


def read_voltages(path, problems):
    points = []
    if not path.is_file():
        problems.append(f"{path} is missing")
        return points
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            problems.append(f"{path}: the header is {header}, expected {VOLTAGE_HEADER}")
            return points
        for fields in reader:
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (ValueError, IndexError):
                problems.append(f"{path}:{reader.line_num}: unparsed line {fields}")
                continue
            if not all(math.isfinite(value) for value in (x, y, volts)):
                problems.append(f"{path}:{reader.line_num}: a number is not finite in {fields}")
                continue
            points.append((x, y, volts, fields[0]))
    if not points:
        problems.append(f"{path} has no pin")
    return points


def draw_map(path, rails, bar_volts, scale, run):
    """Worst drop per bin of each rail at the stated load, side by side, with the source boxes in black."""
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drop")
    extent = max(max(x for x, y, drop, name in rail["drops"]) for rail in rails.values()) + 200
    peak = max(rail["worst"][0] for rail in rails.values()) * scale
    step = peak / MAP_LEVELS if peak > 0 else 1.0

    def um(value):
        return int(round(value * 1000))

    def write(text, x, y, height):
        glyphs = db.TextGenerator.default_generator().text(text, layout.dbu, height / 0.7)
        glyphs.transform(db.Trans(-glyphs.bbox().left, -glyphs.bbox().bottom))
        glyphs.transform(db.Trans(um(x), um(y)))
        top.shapes(layout.layer(100, 0)).insert(glyphs)

    # Bin each rail's pins and colour every bin by its worst drop
    for panel, (net, rail) in enumerate(rails.items()):
        left = panel * (extent + 300)
        worst_in_bin = {}
        for x, y, drop, name in rail["drops"]:
            key = (int(x // MAP_BIN_UM), int(y // MAP_BIN_UM))
            worst_in_bin[key] = max(worst_in_bin.get(key, 0.0), drop * scale)
        for (column, row), drop in worst_in_bin.items():
            level = min(int(drop / step), MAP_LEVELS - 1)
            x0, y0 = left + column * MAP_BIN_UM, row * MAP_BIN_UM
            top.shapes(layout.layer(level + 1, 0)).insert(db.Box(um(x0), um(y0), um(x0 + MAP_BIN_UM), um(y0 + MAP_BIN_UM)))
        for layer, x0, y0, x1, y1 in rail["sources"]:
            top.shapes(layout.layer(99, 0)).insert(db.Box(um(left + x0), um(y0), um(left + x1), um(y1)))
        top.shapes(layout.layer(98, 0)).insert(db.Box(um(left), 0, um(left + extent - 200), um(extent - 200)))
        x, y = rail["worst"][1], rail["worst"][2]
        top.shapes(layout.layer(99, 0)).insert(db.Box(um(left + x - 25), um(y - 25), um(left + x + 25), um(y + 25)))
        write(f"{net}: worst {rail['worst'][0] * scale * 1000:.2f} mV at {scale} x the workload's power",
              left, extent - 120, 70)

    # Key: the colour of each level, in mV at the stated load
    key_y = -260
    for level in range(MAP_LEVELS):
        x0 = level * 520
        top.shapes(layout.layer(level + 1, 0)).insert(db.Box(um(x0), um(key_y), um(x0 + 120), um(key_y + 120)))
        write(f"{level * step * 1000:.1f}", x0 + 140, key_y + 20, 70)
    write(f"mV, bins of {MAP_BIN_UM:.0f} um; the bar is {bar_volts * 1000:.0f} mV; black: supply pads and the worst pin",
          0, key_y - 170, 70)
    if run:
        write(f"static drop of run {run}, from sign-off's grid solver", 0, key_y - 340, 70)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    colours = []
    for level in range(MAP_LEVELS):
        share = level / (MAP_LEVELS - 1)
        red, green, blue = 255, int(255 * (1 - share) ** 0.8), int(230 * (1 - share))
        colours.append((level + 1, (red << 16) | (green << 8) | blue))
    colours += [(98, 0xa0a0a0), (99, 0x000000), (100, 0x000000)]
    for number, colour in colours:
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number == 98 else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(str(path), 1200, 760)


def main():
    parser = argparse.ArgumentParser(description="Static drop of each rail from a signoff run's ir folder")
    parser.add_argument("ir_dir", type=Path, help="the ir folder of a signoff run")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the workload's power")
    parser.add_argument("--map", type=Path, help="write the drop map here (PNG)")
    parser.add_argument("--run", help="the run whose final database sign-off analysed, named in the report and the map")
    parser.add_argument("--nets", nargs="+", default=NETS)
    args = parser.parse_args()
    problems = []

    # read each rail and find its worst pin
    print(f"ir drop: run {args.run or 'not named'}, {args.ir_dir}, drop scaled by {args.scale}, "
          f"bar {SHARE_OF_SUPPLY:.0%} of the rail voltage", flush=True)
    rails = {}
    for net in args.nets:
        log = read_log(args.ir_dir / f"{net}.log", problems)
        volts, sources = read_script(args.ir_dir / f"{net}.tcl", problems)
        points = read_voltages(args.ir_dir / f"{net}.voltage.csv", problems)
        if not log or volts is None or not points:
            continue
        power_net = log["supply"] > 0
        drops = [((log["supply"] - value) if power_net else value, x, y, name) for x, y, value, name in points]
        worst = max(drops)
        print(f"{net}: {len(points)} pins, {len(sources)} sources, {log['watts'] * 1000:.1f} mW in the analysis",
              flush=True)
        if abs(worst[0] - log["worst"]) > LOG_TOLERANCE * log["worst"] + 1e-6:
            problems.append(f"{net}: the worst pin drops {worst[0] * 1000:.3f} mV, the solver's log says "
                            f"{log['worst'] * 1000:.3f} mV")
        rails[net] = {"log": log, "volts": volts, "sources": sources, "worst": worst,
                      "drops": [(x, y, drop, name) for drop, x, y, name in drops]}

    # judge each rail at the stated load
    over = []
    print()
    print(f"{'rail':4} {'power mW':>9} {'worst mV':>9} {'at load':>9} {'bar mV':>7} {'of bar':>7}  worst pin")
    for net, rail in rails.items():
        drop = rail["worst"][0]
        bar = SHARE_OF_SUPPLY * rail["volts"]
        scaled = drop * args.scale
        print(f"{net:4} {rail['log']['watts'] * 1000:9.1f} {drop * 1000:9.3f} {scaled * 1000:9.3f} {bar * 1000:7.1f} "
              f"{scaled / bar:7.1%}  {rail['worst'][3]} ({rail['worst'][1]:.2f}, {rail['worst'][2]:.2f})")
        if scaled > bar:
            over.append(net)
    print(f"The drop is linear in the load current, so the drop at {args.scale} times the power is the solver's "
          f"drop times {args.scale}.")

    if args.map and rails:
        draw_map(args.map, rails, SHARE_OF_SUPPLY * next(iter(rails.values()))["volts"], args.scale, args.run)
        print(f"ir drop: map in {args.map}")

    # give the verdict
    print()
    for problem in problems[:20]:
        print(f"error: {problem}")
    if over or problems or len(rails) != len(args.nets):
        reasons = [f"{net} over the bar" for net in over]
        if problems:
            reasons.append(f"{len(problems)} error" + ("s" if len(problems) > 1 else ""))
        print(f"ir drop: FAIL ({', '.join(reasons) or 'a rail was not read'})")
        return 1
    print(f"ir drop: PASS ({len(rails)} rails within {SHARE_OF_SUPPLY:.0%} at {args.scale} times the workload's power)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
