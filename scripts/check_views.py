#!/usr/bin/env python3
# Funchal-SDE hand-off view check

import hashlib
import re
import subprocess
import sys
import tkinter
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "bist"]
SUPPLY_PINS = {"VDD", "VSS", "IOVDD", "IOVSS"}
HEADER_LINES = 20

view_dir = Path(sys.argv[1])
problems = []


def fail(view, text):
    problems.append(text)
    print(f"error: {view}: {text}", flush=True)


def ports_of_netlist(path):
    """Port bits of module funchal and their directions, from the declarations at the netlist's head."""
    ports = {}
    with open(path) as netlist:
        head = netlist.read(200000)
    if not re.search(r"^module funchal\b", head, re.M):
        return ports
    body = head[head.index("module funchal"):]
    body = body[:body.index("\n wire ")] if "\n wire " in body else body
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", body, re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


# Read the corner conditions and capacitance scales that the views follow
tcl = tkinter.Tcl()
tcl.eval("source flow/settings.tcl")
conditions = {}
for corner in CORNERS:
    match = re.search(r"_(\d)p(\d+)V_(m?)(\d+)C\.lib$", tcl.eval(f"set cell_libs({corner})"))
    conditions[corner] = (float(f"{match[1]}.{match[2]}"), -float(match[4]) if match[3] else float(match[4]))
scales = {corner: float(tcl.eval(f"set wire_cap_scale({corner})")) if corner != "typ" else 1.0 for corner in CORNERS}
print(f"check_views: {view_dir}", flush=True)

# Check that every view is there
views = ["funchal.gds", "funchal.lef", "funchal.v", "pinout.csv"] + [f"funchal_{corner}.{kind}" for corner in CORNERS
         for kind in ("lib", "spef")] + [f"funchal_{mode}.sdc" for mode in MODES]
for view in views:
    if not (view_dir / view).is_file() or (view_dir / view).stat().st_size == 0:
        fail(view, "missing or empty")
if problems:
    print(f"check_views: FAIL ({len(problems)} problems)")
    sys.exit(1)

# Netlist: its ports
ports = ports_of_netlist(view_dir / "funchal.v")
if not ports:
    fail("funchal.v", "holds no module funchal with ports")
print(f"check_views: funchal.v, {len(ports)} ports", flush=True)

# Abstract: the die's size and a pin for every port and supply
lef = (view_dir / "funchal.lef").read_text()
size = re.search(r"^MACRO funchal\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M | re.S)
pins = dict(re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION (\w+) ;", lef, re.M))
if not size:
    fail("funchal.lef", "holds no MACRO funchal with a SIZE")
else:
    print(f"check_views: funchal.lef, {size[1]} x {size[2]} um, {len(pins)} pins", flush=True)
for port, direction in ports.items():
    if pins.get(port, "").lower() != direction:
        fail("funchal.lef", f"port {port} is {pins.get(port, 'missing')}, the netlist has it as {direction}")
for pin in sorted(set(pins) - set(ports) - SUPPLY_PINS):
    fail("funchal.lef", f"pin {pin} is not a port of the netlist")
for supply in sorted(SUPPLY_PINS - set(pins)):
    fail("funchal.lef", f"supply {supply} has no pin")

# Liberty: name, conditions and pins of each corner, and its clock-to-output delays
worst_output = {}
for corner in CORNERS:
    view = f"funchal_{corner}.lib"
    text = (view_dir / view).read_text()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    if not library or library[1] != f"funchal_{corner}":
        fail(view, f"library {library[1] if library else 'none'}, expected funchal_{corner}")
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    found = (float(voltage[1]) if voltage else None, float(temperature[1]) if temperature else None)
    if found != conditions[corner]:
        fail(view, f"{found[0]} V and {found[1]} C, the {corner} corner is {conditions[corner][0]} V "
             f"and {conditions[corner][1]} C")
    if not re.search(r'cell *\( *"?funchal"? *\)', text):
        fail(view, "holds no cell funchal")
    lib_pins = set(re.findall(r'pin\("?([^")]+)"?\)', text))
    for port in sorted(set(ports) - lib_pins):
        fail(view, f"port {port} has no pin")
    delays = {}
    for pin, block in re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;(.*?)\n    \}', text, re.S):
        values = [float(value) for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{.*?values\(\"([^\"]+)\"\)", block, re.S)
                  for value in table.split(",")]
        if values:
            delays[pin] = max(values)
    worst_output[corner] = delays
    if delays:
        pin = max(delays, key=delays.get)
        print(f"check_views: {view}, {found[0]} V {found[1]} C, {len(lib_pins)} pins, "
              f"slowest output {pin} {delays[pin]:.3f} ns at the largest load", flush=True)
    else:
        fail(view, "has no clock-to-output arc")

# Each output must be faster at typical than at slow, and at fast than at typical
for slower, faster in zip(CORNERS, CORNERS[1:]):
    for pin, delay in worst_output[faster].items():
        if pin in worst_output[slower] and delay >= worst_output[slower][pin]:
            fail(f"funchal_{faster}.lib", f"{pin} takes {delay:.3f} ns, no less than {worst_output[slower][pin]:.3f} ns "
                 f"at {slower}")
            break

# SPEF: one extraction, with each corner's capacitance unit
digests = {}
for corner in CORNERS:
    view = f"funchal_{corner}.spef"
    digest = hashlib.sha256()
    header = []
    with open(view_dir / view, "rb") as spef:
        for number, line in enumerate(spef):
            if number < HEADER_LINES:
                header.append(line.decode())
                if line.startswith((b"*DATE", b"*C_UNIT")):
                    continue
            digest.update(line)
    digests[corner] = digest.hexdigest()
    unit = re.search(r"^\*C_UNIT ([\d.]+) PF$", "".join(header), re.M)
    design = re.search(r'^\*DESIGN "funchal"$', "".join(header), re.M)
    if not design:
        fail(view, "holds no design funchal")
    if not unit or abs(float(unit[1]) - scales[corner]) > 1e-9:
        fail(view, f"capacitance unit {unit[1] if unit else 'none'} pF, the {corner} corner takes {scales[corner]} pF")
    else:
        print(f"check_views: {view}, capacitance unit {unit[1]} pF", flush=True)
if len(set(digests.values())) != 1:
    fail("funchal_*.spef", "the corners differ beyond their date and capacitance unit")

# SDC: a clock in every mode
for mode in MODES:
    view = f"funchal_{mode}.sdc"
    clocks = re.findall(r"^create_clock -name (\S+)", (view_dir / view).read_text(), re.M)
    if not clocks:
        fail(view, "creates no clock")
    else:
        print(f"check_views: {view}, clocks {' '.join(clocks)}", flush=True)

# Pinout
result = subprocess.run([sys.executable, "scripts/check_pinout.py", str(view_dir / "pinout.csv")],
                        capture_output=True, text=True)
print(result.stdout.rstrip(), flush=True)
if result.returncode != 0:
    fail("pinout.csv", "the pinout check failed")

if problems:
    print(f"check_views: FAIL ({len(problems)} problems)")
    sys.exit(1)
print(f"check_views: PASS ({len(views)} views)")
