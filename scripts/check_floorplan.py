#!/usr/bin/env python3
# Funchal-SDE floorplan and scan check

import json
import os
import re
import sys
from pathlib import Path

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
LEAST_HALO_UM = 20.0
CHAINS = 4
CHAIN_BALANCE = 10
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTATIONS = {"R0", "MX"}
CORE_SUPPLY_PAIRS = 5
IO_SUPPLY_PAIRS = 3

# Sides of the signal ports
SIDES = [
    (r"pix_data\[([0-9]|1[0-5])\]|pix_lval|pix_dval", "west"),
    (r"pix_clk|pix_data\[(1[6-9]|2[0-9]|3[01])\]", "north"),
    (r"dec_clk|dec_valid|dec_data\[\d+\]|spi_sclk|spi_cs_n|spi_mosi|spi_miso", "east"),
    (r"clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|bist_en|scan_out\[\d+\]|bist_done|bist_fail", "south"),
]
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}


def planned_side(name):
    for pattern, side in SIDES:
        if re.fullmatch(pattern, name):
            return side
    return None


def read_settings(path):
    """Source the flow's Tcl settings and return the values this check needs."""
    import tkinter

    tcl = tkinter.Tcl()
    for key in ("FLOW_HOME", "PDK_ROOT"):
        tcl.eval(f"set ::env({key}) {{{os.environ.get(key, '')}}}")
    tcl.eval(f"source {{{path}}}")

    def words(name):
        return list(tcl.splitlist(tcl.eval(f"set {name}")))

    macros = words("macros")
    return {
        "utilization": float(tcl.eval("set utilization")),
        "finish_growth": float(tcl.eval("set finish_growth")),
        "halo": float(tcl.eval("set halo")),
        "pads": {side: words(f"pads({side})") for side in ("west", "north", "east", "south")},
        "macros": [macros[i:i + 3] for i in range(0, len(macros), 3)],
        "scan_chains": int(tcl.eval("set scan_chains")),
        "scan_balance": int(tcl.eval("set scan_balance")),
        "scan_flops": words("scan_flops")[1::2],
        "signal_layers": words("signal_layers"),
    }


class Check:
    def __init__(self):
        self.failures = []
        self.left_out = []

    def step(self, title, problems, summary):
        print(f"checking {title}: " + ("ok, " + summary if not problems else "FAILED"), flush=True)
        for problem in problems[:10]:
            print(f"    {problem}")
        if len(problems) > 10:
            print(f"    and {len(problems) - 10} more")
        if problems:
            self.failures.append(title)

    def leave_out(self, title, reason):
        print(f"checking {title}: not judged, {reason}", flush=True)
        self.left_out.append(title)


def check_settings(check, settings):
    problems = []
    if abs(100 * settings["utilization"] - UTILIZATION) > 1e-6:
        problems.append(f"utilization is {settings['utilization']}, the specification's is {UTILIZATION / 100}")
    if settings["halo"] < LEAST_HALO_UM:
        problems.append(f"halo is {settings['halo']} um, at least {LEAST_HALO_UM} um is needed")
    for role, pattern, orientation in settings["macros"]:
        if orientation not in ORIENTATIONS:
            problems.append(f"{role} ({pattern}) faces {orientation}")
    for side, names in settings["pads"].items():
        for name in names:
            supply = name.rstrip("0123456789")
            if supply in SUPPLIES:
                continue
            if planned_side(name) != side:
                problems.append(f"{name} is listed on the {side} side, its side is {planned_side(name)}")
    if settings["scan_chains"] != CHAINS or settings["scan_balance"] > CHAIN_BALANCE:
        problems.append(f"{settings['scan_chains']} chains balanced within {settings['scan_balance']}, "
                        f"the specification asks {CHAINS} within {CHAIN_BALANCE}")
    if settings["signal_layers"] != [SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]]:
        problems.append(f"signal layers {'-'.join(settings['signal_layers'])}")
    check.step("flow settings", problems, "utilization, halo, orientations, pad sides, chains and layers as specified")


def check_database(check, settings, path, global_placement):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Core shape and utilization
    width, height = core.dx() / microns, core.dy() / microns
    site = min(row.getSite().getWidth() for row in block.getRows()) / microns
    problems = [] if abs(width - height) <= site else [f"core is {width:.2f} x {height:.2f} um"]
    check.step("square core", problems, f"{width:.2f} x {height:.2f} um")

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    # Filler cells only fill the rows of a finished layout, and carry no logic: they are left out
    cells = [inst for inst in insts if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_SPACER"]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros + cells)
    utilization = 100.0 * area / (core.dx() * core.dy())

    # The target holds for the finished layout. A placed design has yet to take the clock tree,
    # hold buffers, diodes and repairs, so it must sit lower by the growth that the settings allow.
    finished = any(inst.getMaster().getType() == "CORE_SPACER" for inst in insts)
    wanted = UTILIZATION if finished else UTILIZATION / (1.0 + settings["finish_growth"])
    stage = "finished layout" if finished else "placed design"

    # Global placement comes before the tie cells and repair buffers, so it is held to the placed
    # design's target as a ceiling only
    if global_placement:
        ceiling = wanted + UTILIZATION_TOLERANCE
        problems = [] if utilization <= ceiling else [
            f"utilization {utilization:.2f} % at global placement, over the placed design's {ceiling:.2f}"]
        check.step("utilization", problems, f"{utilization:.2f} % of the core at global placement (at most {ceiling:.2f} %)")
    else:
        problems = [] if abs(utilization - wanted) <= UTILIZATION_TOLERANCE else [
            f"utilization {utilization:.2f} % of the {stage}, wanted {wanted:.2f} +/- {UTILIZATION_TOLERANCE}"]
        check.step("utilization", problems, f"{utilization:.2f} % of the core, {stage} (wanted {wanted:.2f} %)")

    # Macros: orientation, halos, and no cell inside a halo
    problems = []
    least = round(LEAST_HALO_UM * microns)
    keepouts = []
    for inst in macros:
        name = inst.getName()
        if inst.getOrient() not in ORIENTATIONS:
            problems.append(f"{name} faces {inst.getOrient()}")
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) < least:
            problems.append(f"{name} has no halo of {LEAST_HALO_UM} um on every side")
        box = inst.getBBox()
        keepouts.append((name, box.xMin() - least, box.yMin() - least, box.xMax() + least, box.yMax() + least))
    if len(macros) != 12:
        problems.append(f"{len(macros)} SRAMs, the specification has 12")
    check.step("macro orientation and halos", problems, f"{len(macros)} SRAMs in R0 or MX with {LEAST_HALO_UM} um halos")

    problems = []
    for inst in cells:
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in keepouts:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                problems.append(f"{inst.getName()} lies in the keep-out of {name}")
    if global_placement:
        check.leave_out("keep-outs", f"{len(problems)} cells reach into a halo until detailed placement legalizes them")
    else:
        check.step("keep-outs", problems, f"no standard cell within {LEAST_HALO_UM} um of an SRAM")

    # Pins on the plan's sides, on signal layers
    def side_of(box):
        distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                     "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
        return min(distances, key=distances.get)

    problems = []
    ports = 0
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = port.getName()
        pins = list(port.getBPins())
        if not pins:
            problems.append(f"{name} has no pin")
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in SIGNAL_LAYERS:
                    problems.append(f"{name} has a pin on {layer}")
                if side_of(box) != planned_side(name):
                    problems.append(f"{name} is on the {side_of(box)} side, its side is {planned_side(name)}")
    check.step("pin sides", problems, f"{ports} signal ports on their sides, on Metal5 or below")

    # Supply pads: a core pair on every side, five core pairs and three I/O pairs in all
    problems = []
    kinds = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
    found = {kind: [] for kind in kinds.values()}
    for inst in insts:
        kind = kinds.get(inst.getMaster().getName())
        if kind:
            found[kind].append(side_of(inst.getBBox()))
    for kind, count in (("VDD", CORE_SUPPLY_PAIRS), ("VSS", CORE_SUPPLY_PAIRS), ("IOVDD", IO_SUPPLY_PAIRS), ("IOVSS", IO_SUPPLY_PAIRS)):
        if len(found[kind]) != count:
            problems.append(f"{len(found[kind])} {kind} pads, the specification has {count}")
    for side in ("west", "north", "east", "south"):
        if side not in found["VDD"] or side not in found["VSS"]:
            problems.append(f"the {side} side has no VDD and VSS pair")
    check.step("supply pads", problems, "five VDD/VSS pairs, one on every side, and three IOVDD/IOVSS pairs")

    # Routing layers
    tech = db.getTech()
    problems = []
    for limit in (block.getMinRoutingLayer(), block.getMaxRoutingLayer()):
        layer = tech.findRoutingLayer(limit)
        if layer is not None and layer.getName() not in SIGNAL_LAYERS:
            problems.append(f"the block routes signals up to {layer.getName()}")
    check.step("signal routing layers", problems, "Metal1 to Metal5")

    # Scan chains, traced from each scan_in pad through buffers to the scan_out pad
    scan_masters = set(settings["scan_flops"])

    def pad_net(port_name, pin_name):
        port = block.findBTerm(port_name)
        if port is None:
            return None
        for iterm in port.getNet().getITerms():
            if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                return iterm.getInst().findITerm(pin_name).getNet()
        return None

    scan_outs = {}
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_out[{index}]")
        if port is not None:
            for iterm in port.getNet().getITerms():
                if iterm.getInst().getMaster().getName().startswith("sg13g2_IOPad"):
                    scan_outs[iterm.getInst().getName()] = index

    def next_loads(net):
        """The scan inputs and the pads that a net reaches, through buffers."""
        reached, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master in scan_masters and iterm.getMTerm().getName() == "SCD":
                    reached.append(("flop", inst))
                elif inst.getName() in scan_outs and iterm.getMTerm().getName() == "c2p":
                    reached.append(("pad", inst))
                elif re.match(r"sg13g2_(buf|dlygate)", master):
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            pending.append(output.getNet())
        return reached

    problems, lengths, on_chains = [], [], set()
    for index in range(CHAINS):
        net = pad_net(f"scan_in[{index}]", "p2c")
        length, ended = 0, None
        while net is not None and ended is None:
            loads = next_loads(net)
            flops = [inst for kind, inst in loads if kind == "flop"]
            pads = [inst for kind, inst in loads if kind == "pad"]
            if len(flops) + len(pads) != 1:
                problems.append(f"chain {index} forks or stops after {length} flops at net {net.getName()}")
                break
            if pads:
                ended = scan_outs.get(pads[0].getName())
                break
            flop = flops[0]
            if flop.getName() in on_chains:
                problems.append(f"chain {index} loops at {flop.getName()}")
                break
            on_chains.add(flop.getName())
            length += 1
            net = flop.findITerm("Q").getNet()
        if ended != index:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        lengths.append(length)
    flops_total = sum(1 for inst in insts if inst.getMaster().getName() in scan_masters)
    if len(on_chains) != flops_total:
        problems.append(f"{flops_total - len(on_chains)} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > CHAIN_BALANCE:
        problems.append(f"chain lengths {lengths} differ by more than {CHAIN_BALANCE}")
    check.step("scan chains", problems, f"{CHAINS} chains of {', '.join(map(str, lengths))} flops")


def main():
    global_placement = "--global-placement" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--global-placement"]
    database = arguments[0] if arguments else "build/flow/5_place.odb"
    settings_path = arguments[1] if len(arguments) > 1 else "flow/settings.tcl"
    check = Check()

    try:
        import odb  # noqa: F401  (present inside openroad -python only)
    except ImportError:
        print(f"reading {settings_path}", flush=True)
        settings = read_settings(settings_path)
        check_settings(check, settings)
        if not Path(database).is_file():
            print(f"FAIL: {database} does not exist")
            return 1
        print(f"reading {database} in openroad", flush=True)
        environment = dict(os.environ, FLOORPLAN_SETTINGS=json.dumps(settings), FLOORPLAN_FAILURES=json.dumps(check.failures))
        command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", __file__, database, settings_path]
        os.execvpe("openroad", command + (["--global-placement"] if global_placement else []), environment)

    settings = json.loads(os.environ["FLOORPLAN_SETTINGS"])
    check.failures = json.loads(os.environ["FLOORPLAN_FAILURES"])
    check_database(check, settings, database, global_placement)
    if check.failures:
        print(f"FAIL: {', '.join(check.failures)}")
        return 1
    if check.left_out:
        print(f"PASS: floorplan and scan targets hold at global placement, but for {', '.join(check.left_out)}, "
              "which only the placed design can show")
        return 0
    print("PASS: floorplan and scan targets hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
