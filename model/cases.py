# Funchal-SDE bench cases

import argparse
import collections
import math
import os
import random
import sys

import numpy as np

import funchal_model as fm


BACKGROUND_CODES = (0x40, 0x50, 0x48, 0x44)
THRESHOLD_VALUE = 0x8028
LEARN_FAST = 0x8410
LINE_TIME_VALUE = 302
READBACK = {fm.CONTROL, fm.THRESHOLD, fm.BACKGROUND, fm.FLIGHT, fm.LINE_TIME, fm.GATE_ENABLE, fm.GATE_ADDR,
            fm.GATE_DATA_HI}
FINAL_REGISTERS = list(fm.COUNTERS) + [fm.STATUS]

# A frame at the interface's shortest spacing (spi_cs_n 40 ns ahead and after, 200 ns high) is 70 ns shorter
SHORTEST_SAVING = 70.0 / 8.51


def pack(codes):
    return codes[0] | (codes[1] << 8) | (codes[2] << 16) | (codes[3] << 24)


def control(default_action, abort_action, trigger=0):
    return (abort_action << 6) | (default_action << 4) | (trigger << 2)


# Shapes as lists of (dy, dx)

def rectangle(width, height):
    return [(y, x) for y in range(height) for x in range(width)]


def ellipse(semi_major, semi_minor, angle):
    radians = math.radians(angle)
    reach = int(math.ceil(semi_major))
    pixels = []
    for y in range(-reach, reach + 1):
        for x in range(-reach, reach + 1):
            u = x * math.cos(radians) - y * math.sin(radians)
            v = x * math.sin(radians) + y * math.cos(radians)
            if (u / semi_major) ** 2 + (v / semi_minor) ** 2 <= 1.0:
                pixels.append((y, x))
    top = min(y for y, _ in pixels)
    left = min(x for _, x in pixels)
    return [(y - top, x - left) for y, x in pixels]


def cap(width, height, arm):
    pixels = [(0, x) for x in range(width)]
    for y in range(1, height):
        pixels += [(y, x) for x in range(arm)] + [(y, x) for x in range(width - arm, width)]
    return pixels


def cup(width, height, arm, base=2):
    pixels = []
    for y in range(height - base):
        pixels += [(y, x) for x in range(arm)] + [(y, x) for x in range(width - arm, width)]
    pixels += [(y, x) for y in range(height - base, height) for x in range(width)]
    return pixels


def vee(height, stroke):
    pixels = []
    for y in range(height):
        left = y
        right = 2 * (height - 1) - y
        pixels += [(y, left + x) for x in range(stroke)]
        pixels += [(y, right - x) for x in range(stroke)]
    return sorted(set(pixels))


class Scene:
    """Objects painted onto the input lines of one stream."""

    def __init__(self):
        self.rows = collections.defaultdict(dict)
        self.objects = []

    def paint(self, name, line, column, pixels, codes):
        rows = set()
        columns = set()
        for dy, dx in pixels:
            value = codes(dy, dx) if callable(codes) else codes
            self.rows[line + dy][column + dx] = pack(value)
            rows.add(line + dy)
            columns.add(column + dx)
        self.objects.append({"name": name, "first": min(rows), "last": max(rows), "xmin": min(columns),
                             "xmax": max(columns)})

    def segments(self, line):
        row = self.rows.get(line, {})
        segments = []
        for column in sorted(row):
            word = row[column]
            if segments and segments[-1][0] + segments[-1][1] == column and segments[-1][2] == word:
                segments[-1][1] += 1
            else:
                segments.append([column, 1, word])
        return [tuple(segment) for segment in segments]

    def height(self):
        return max(self.rows) + 1 if self.rows else 0


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.ordered = False
        self.any_start = False
        self.any_bist_fill = False
        self.least_pending = 0
        self.hi = 0

    # records

    def write(self, address, data):
        self.records.append(("write", address, data & fm.MASK32))
        if address == fm.GATE_DATA_HI:
            self.hi = data

    def read(self, address, mask=fm.MASK32, value=None):
        self.records.append(("read", address, mask, value))

    def line(self, segments=(), background=BACKGROUND_CODES, gap=1, pixels=256):
        self.records.append(("line", pack(background), tuple(segments), gap, pixels))

    def event(self, kind, column):
        if kind == "stop" and not 1 <= column < fm.COLUMNS:
            raise ValueError("pix_clk stops after 1 to 255 pixels, not %d" % column)
        self.records.append(("event", kind, column))
        if kind in ("rst_n", "bist"):
            self.hi = 0

    def mark(self, kind, budget=0):
        self.records.append(("mark", kind, budget))

    def spacing(self, shortest):
        self.records.append(("spacing", shortest))

    def wait(self, cycles):
        self.records.append(("wait", cycles))

    def pause(self, picoseconds):
        if not 0 < picoseconds < 1 << 24:
            raise ValueError("pix_clk is held low for 1 to 16,777,215 ps, not %d" % picoseconds)
        self.records.append(("pause", picoseconds))

    def restart(self):
        self.records.append(("restart",))

    # common sequences

    def lines(self, scene, first, count, background=BACKGROUND_CODES, inserts=None, gap=1):
        for line in range(first, first + count):
            for action in (inserts or {}).get(line, []):
                action()
            self.line(scene.segments(line), background, gap)

    def blank(self, count, background=BACKGROUND_CODES, gap=1):
        for _ in range(count):
            self.line((), background, gap)

    def gate(self, gate, kind, feature_a, feature_b, action, words):
        used = 3 if kind == 1 else 4
        self.write(fm.GATE_ADDR, 4 * gate)
        for word in words[:used]:
            if (word >> 32) != self.hi:
                self.write(fm.GATE_DATA_HI, word >> 32)
            self.write(fm.GATE_DATA_LO, word & fm.MASK32)
        self.write(fm.GATE_HEADER + gate, fm.header(kind, feature_a, feature_b, action))

    def window(self, gate, feature_a, value_a, feature_b, value_b, action):
        box = [(value_a, value_b), (value_a + 1, value_b), (value_a + 1, value_b + 1), (value_a, value_b + 1)]
        self.gate(gate, 0, feature_a, feature_b, action, fm.polygon_words(box))

    def setup(self, threshold=THRESHOLD_VALUE, background=LEARN_FAST, control_value=control(1, 3), flight=None,
              line_time=None):
        if background is not None:
            self.write(fm.BACKGROUND, background)
        self.write(fm.THRESHOLD, threshold)
        self.write(fm.CONTROL, control_value)
        if flight is not None:
            self.write(fm.FLIGHT, flight)
        if line_time is not None:
            self.write(fm.LINE_TIME, line_time)


# Playing a case on the model

def line_codes(background, segments):
    words = np.full(fm.COLUMNS, background, dtype=np.int64)
    for start, length, word in segments:
        words[start:start + length] = word
    return np.stack([(words >> (8 * channel)) & 0xFF for channel in range(fm.CHANNELS)], axis=1)


class Run:
    def __init__(self, case, timing, background_start=0, bist_fill=0):
        self.chip = fm.Chip(timing, background_start, bist_fill)
        self.reads = []
        self.marks = {}
        chip = self.chip
        chip.time = timing.rst_pulse + timing.reset_to_frame
        rst_rise = timing.rst_pulse
        event = None
        after_reset = True
        enabled = 0
        latency = False
        saving = 0.0
        for record in case.records:
            kind = record[0]
            if kind == "line":
                _, background, segments, gap, pixels = record
                name, column = event if event else (None, 0)
                if name == "stop":
                    pixels = column
                start = chip.line(line_codes(background, segments), gap, pixels, name, column)
                if latency:
                    mark = (start + pixels * timing.pixel, chip.line_index - 1)
                    self.marks.setdefault("latency", []).append(mark)
                    latency = False
                after_reset = name in ("rst_n", "bist", "pixel_reset", "pipeline_reset")
                if name in ("rst_n", "bist"):
                    rst_rise = chip.rst_rise
                    enabled = 0
                event = None
            elif kind == "write":
                _, address, data = record
                chip.time = max(chip.time, rst_rise + timing.reset_to_frame)
                chip.spi_write(address, data)
                chip.time -= saving
                if address == fm.GATE_ENABLE:
                    enabled = data
                # the testbench reads back the first write after a reset
                gate = address - fm.GATE_HEADER
                disabled_header = 0 <= gate < fm.GATES and not (enabled >> gate) & 1
                if after_reset and (address in READBACK or disabled_header):
                    chip.spi_read(address)
                    chip.time -= saving
                after_reset = False
            elif kind == "read":
                chip.time = max(chip.time, rst_rise + timing.reset_to_frame)
                self.reads.append(chip.spi_read(record[1]))
                chip.time -= saving
                after_reset = False
            elif kind == "event":
                event = (record[1], record[2])
            elif kind == "spacing":
                saving = SHORTEST_SAVING if record[1] else 0.0
            elif kind == "wait":
                chip.wait(record[1])
            elif kind == "pause":
                chip.pixel_pause(record[1])
            elif kind == "restart":
                chip.pixel_restart()
            elif kind == "mark":
                if record[1] == "latency":
                    latency = True
                else:
                    self.marks[record[1]] = chip.time
        chip.drain()
        self.final = {address: chip._read(address, chip.time) for address in FINAL_REGISTERS}
        self.decisions = sorted(chip.decisions, key=lambda decision: decision["time"])

    def bytes(self):
        return [decision["byte"] for decision in self.decisions]

    def ordered_count(self):
        """Decisions ahead of the mark that ends the ordered part of an ordered case."""
        end = self.marks.get("unordered", math.inf)
        return sum(1 for decision in self.decisions if decision["time"] < end)


def variants(lanes):
    gate = 8 * math.ceil(fm.GATES / lanes)
    eval_cycles = gate + 16
    nominal = dict(gate=gate + 6, result=gate + 12, eval_cycles=eval_cycles)
    return [
        ("nominal", fm.Timing(**nominal), 0),
        ("slow", fm.Timing(**dict(nominal, gate=gate + 12, result=gate + 24, transform=64.0, readout=11.0,
                                  entry=10.0, spi_frame=5400.0 / 8.51, spi_capture=750.0 / 8.51 + 25.0,
                                  front=10.0, fifo_room=5.0)), 0),
        ("fast", fm.Timing(**dict(nominal, gate=gate, result=gate + 6, transform=40.0, entry=2.0,
                                  spi_frame=5080.0 / 8.51, spi_capture=750.0 / 8.51 + 3.0, front=4.0,
                                  fifo_room=2.0)), 0),
    ]


# Expected decisions

def close_key(decision):
    return decision["epoch"], decision["close"]


def separated(before, after):
    return before[0] != after[0] or after[1] - before[1] >= 2


def barrier_cuts(runs):
    base = runs[0].decisions
    cuts = []
    for k in range(1, len(base)):
        last = max(close_key(decision) for decision in base[:k])
        first = min(close_key(decision) for decision in base[k:])
        if not separated(last, first):
            continue
        if base[k]["time"] - base[k - 1]["time"] < 60:
            continue
        prefix = collections.Counter(decision["byte"] for decision in base[:k])
        good = True
        for run in runs[1:]:
            other = run.decisions
            if collections.Counter(decision["byte"] for decision in other[:k]) != prefix:
                good = False
            elif other[k]["time"] - other[k - 1]["time"] < 20:
                good = False
        if good:
            cuts.append(k)
    return cuts


def aligned_range(values):
    low = min(values)
    high = max(values)
    bits = 0
    while (low >> bits) != (high >> bits):
        bits += 1
    mask = fm.MASK32 & ~((1 << bits) - 1)
    return mask, low & mask


def settle_ranges(case, runs):
    case.ranges = {}
    for index, record in enumerate(read_records(case)):
        if record[3] in ("range", "range+1"):
            values = [run.reads[index] for run in runs]
            # the queue's free time is not fixed to the cycle, so one more loss is allowed
            if record[3] == "range+1":
                values.append(max(values) + 1)
            mask, value = aligned_range(values)
            case.ranges[index] = (mask, value, values)
    problems = []
    for index, (mask, value, values) in case.ranges.items():
        if value == 0:
            problems.append("range read %d may read 0 (%s)" % (index, values))
    return problems


def check_agreement(case, runs):
    base = runs[0]
    problems = settle_ranges(case, runs)
    for run in runs[1:]:
        if collections.Counter(base.bytes()) != collections.Counter(run.bytes()):
            problems.append("decisions differ in %s: %s" % (run.label, diff_bytes(base, run)))
        elif case.ordered and run.ordered_count() != base.ordered_count():
            problems.append("the ordered part holds %d decisions in %s, %d in %s"
                            % (run.ordered_count(), run.label, base.ordered_count(), base.label))
        elif case.ordered and base.bytes()[:base.ordered_count()] != run.bytes()[:base.ordered_count()]:
            problems.append("decision order differs in %s" % run.label)
        if base.final != run.final:
            problems.append("final registers differ in %s: %s %s" % (run.label, base.final, run.final))
        for index, (record, mine, theirs) in enumerate(zip(read_records(case), base.reads, run.reads)):
            mask, value = record[2], record[3]
            if value in ("range", "range+1"):
                continue
            if value is None and (mine & mask) != (theirs & mask):
                problems.append("read %d of register %02x differs in %s" % (index, record[1], run.label))
            if value is not None and (theirs & mask) != value:
                problems.append("read %d of register %02x fails in %s" % (index, record[1], run.label))
    for index, (record, mine) in enumerate(zip(read_records(case), base.reads)):
        if record[3] not in (None, "range", "range+1") and (mine & record[2]) != record[3]:
            problems.append("read %d of register %02x reads %08x, case expects %08x under %08x"
                            % (index, record[1], mine, record[3], record[2]))
    return problems


def diff_bytes(base, run):
    mine = collections.Counter(base.bytes())
    theirs = collections.Counter(run.bytes())
    return "missing %s, extra %s" % (sorted(hex(b) for b in (mine - theirs).elements()),
                                     sorted(hex(b) for b in (theirs - mine).elements()))


def read_records(case):
    return [record for record in case.records if record[0] == "read"]


def reset_margins(run):
    problems = []
    for reset in run.chip.resets:
        for obj in run.chip.objects:
            if reset - 600 <= obj["t_close"] < reset:
                problems.append("an object closes %.0f cycles before a reset" % (reset - obj["t_close"]))
        for decision in run.decisions:
            if reset - 200 <= decision["time"] < reset:
                problems.append("a decision leaves %.0f cycles before a reset" % (reset - decision["time"]))
    return problems


def facts(run):
    chip = run.chip
    busy = [line for line in chip.lines if line["budget"]]
    actions = collections.Counter(decision["action"] for decision in run.decisions)
    paths = collections.Counter(decision["path"] for decision in run.decisions)
    counters = {"%02x" % address: value for address, value in run.final.items() if value}
    found = [
        "actions %s, paths %s" % (dict(sorted(actions.items())), dict(paths)),
        "final registers %s" % counters,
        "port budget at most %d, closes a line at most %d, run entries waiting at most %d, slots busy at most %d, "
        "scheduler entries at most %d"
        % (max((line["budget"] for line in busy), default=0), max((line["closes"] for line in busy), default=0),
           chip.pipe.most_runs_waiting, max((line["busy_slots"] for line in chip.lines), default=0),
           chip.backend.most_pending),
    ]
    if chip.notes:
        found.append("notes: " + ", ".join("%d %s" % (count, note)
                                           for note, count in collections.Counter(chip.notes).items()))
    if "open" in run.marks:
        window = [decision["time"] for decision in run.decisions
                  if run.marks["open"] <= decision["time"] <= run.marks["close"]]
        steady = []
        for line in chip.lines:
            if line["closes"] == 2 and 230 < line["budget"] < 301:
                steady = steady if steady and steady[-1]["index"] == line["index"] - 1 else []
                steady.append(line)
        if len(window) > 1 and steady:
            found.append("window: %d decisions, mean interval %.1f cycles; two closes a line and budget %s on "
                         "lines %d to %d" % (len(window), (window[-1] - window[0]) / (len(window) - 1),
                                             sorted({line["budget"] for line in steady}), steady[0]["index"],
                                             steady[-1]["index"]))
        else:
            found.append("window: %d decisions, no steady lines" % len(window))
    lags = [lag for lag in chip.port.lags if lag > 4.0]
    if lags:
        found.append("core lag at the last lines taken, in core cycles: %s" % ", ".join("%.0f" % lag for lag in lags))
    for mark, _ in run.marks.get("latency", []):
        after = [decision["time"] for decision in run.decisions if decision["time"] > mark]
        found.append("latency estimate %.0f cycles" % (after[0] - mark))
    return found


def latency_problems(run):
    """Each latency mark must be followed first by the decision of the one object that closes on its line."""
    problems = []
    for mark, line in run.marks.get("latency", []):
        after = [decision for decision in run.decisions if decision["time"] > mark]
        pending = [decision for decision in run.decisions if decision["time"] > mark and decision["close"] < line]
        closing = [obj for obj in run.chip.objects if obj["close"] == line]
        if not after or len(closing) != 1 or after[0]["object"] is not closing[0]:
            problems.append("the first decision after the latency mark on line %d is not its closing object" % line)
        elif pending or after[0]["path"] != "gates":
            problems.append("the closing object of line %d is not decided alone by its gates" % line)
    return problems


def deadline_margins(run):
    margins = [decision["object"].get("margin") for decision in run.decisions]
    return [abs(margin) for margin in margins if margin is not None]


# Files

def stimulus_words(case, reads):
    words = []
    values = iter(reads)
    index = 0
    for record in case.records:
        kind = record[0]
        if kind == "line":
            _, background, segments, gap, pixels = record
            if pixels == 256:
                words.append(0xA0000000 | gap)
            elif pixels < 256:
                words.append(0xA1000000 | (pixels << 12) | gap)
            else:
                words.append(0xA2000000 | ((pixels - 256) << 12) | gap)
            words.append(background)
            for start, length, word in segments:
                words.append(0x5E000000 | (length << 8) | start)
                words.append(word)
        elif kind == "write":
            words += [0xE1000000, record[1], record[2]]
        elif kind == "read":
            value = next(values)
            mask = record[2]
            if record[3] in ("range", "range+1"):
                mask, expected, _ = case.ranges[index]
            elif record[3] is None:
                expected = value & mask
            else:
                expected = record[3]
            words += [0xE2000000, record[1], mask, expected]
            index += 1
        elif kind == "event":
            code = {"rst_n": 4, "pixel_reset": 5, "pipeline_reset": 6, "bist": 7, "spi_abort": 8, "stop": 14}[record[1]]
            words.append(0xE0000000 | (code << 24) | record[2])
        elif kind == "mark" and record[1] != "unordered":
            words.append({"latency": 0xE9000000 | record[2], "open": 0xEA000000, "close": 0xEB000000}[record[1]])
        elif kind == "spacing":
            words.append(0xEC000000 | int(record[1]))
        elif kind == "wait":
            words.append(0xE3000000 | record[1])
        elif kind == "pause":
            words.append(0xED000000 | record[1])
        elif kind == "restart":
            words.append(0xEE100000)
    words.append(0xFFFFFFFF)
    return words


def expected_words(case, runs):
    base = runs[0]
    words = []
    ordered = base.ordered_count() if case.ordered else 0
    cuts = set(barrier_cuts(runs))
    for position, decision in enumerate(base.decisions):
        if position < ordered:
            words.append(0xD1000000 | (position << 16) | decision["byte"])
            continue
        # the first decision after the ordered part opens a group of its own
        if position in cuts or position == ordered > 0:
            words.append(0xD2000000)
        words.append(0xD0000000 | decision["byte"])
    for address in FINAL_REGISTERS:
        words += [0xC0000000 | address, base.final[address]]
    words.append(0xFFFFFFFF)
    return words


def read_hex(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08X\n" % word)


# Cases

def find(objects, test):
    return [obj for obj in objects if test(obj)]


def dense_scene(first, cycles, positions=13, keep=None):
    scene = Scene()
    period = positions
    for position in range(positions):
        column = 4 + 19 * position
        phase = (5 * position) % period
        for cycle in range(cycles):
            line = first + phase + period * cycle
            if keep is not None and not keep(line, line + 11):
                continue
            outer = (0xC0 + position % 6, 0x80 + position, 0x70 + 2 * position, 0x60 + cycle)
            scene.paint("cap", line, column, cap(17, 12, 3), outer)

            def inner(dy, dx, position=position, cycle=cycle):
                return (0xC8 + (dx + 2 * dy + position) % 6, 0x90 + position % 4, 0x84 + cycle, 0x88 + dx)
            scene.paint("block", line + 2, column + 5, rectangle(7, 9), inner)
    return scene


def octagon(centre_x, centre_y, radius_x, radius_y):
    points = []
    for k in range(8):
        angle = math.pi / 8 + k * math.pi / 4
        points.append((round(centre_x + radius_x * math.cos(angle)), round(centre_y + radius_y * math.sin(angle))))
    return points


def dense_workload(probe, inserts=None):
    case = Case("dense_workload")
    case.setup(control_value=control(1, 3))
    if probe is not None:
        blocks = find(probe, lambda obj: obj["features"][0] == 63)
        caps = find(probe, lambda obj: obj["features"][0] != 63)
        f2 = sorted(obj["features"][2] for obj in blocks)
        f3 = sorted(obj["features"][3] for obj in blocks)
        case.gate(0, 0, 2, 3, 2, fm.polygon_words(octagon(f2[len(f2) // 2], f3[len(f3) // 2], 6, 6)))
        area = caps[0]["features"][0]
        minor = caps[0]["features"][6]
        case.gate(1, 1, 0, 6, 0, fm.ellipse_words(area, minor, 256, 0, 256, 16))
        case.write(fm.GATE_ENABLE, 0x3)
    scene = dense_scene(16, 5)
    marks = {46: [lambda: case.mark("open")], 94: [lambda: case.mark("close")]}
    for line, action in (inserts or {}).items():
        marks.setdefault(line, []).append(lambda: action(case))
    case.blank(16)
    case.lines(scene, 16, scene.height() - 16 + 18, inserts=marks)
    return case


def dense_slow(probe):
    """The dense workload with a pause of 12,000 core cycles inside its window, so the bench's interval
    check must fail on it when it is played as test=dense_workload."""
    return dense_workload(probe, {70: lambda case: case.wait(12000)})


def dense_lost(probe):
    """The FIFO overrun scene inside a sustained window, named as the dense workload, so the bench's
    lost-object check must fail on it when it is played as test=dense_workload."""
    case = Case("dense_workload")
    reload(case, RESET_GATES)
    if probe is not None:
        overrun_gate(case, probe)
    case.blank(16, background=ZERO)
    case.mark("open")
    overrun(case)
    case.mark("close")
    return case


# Nine separate objects on the line above the closing line, five one column apart and then one every seven
# columns. Any closer and the run data queue drops an entry of that line, so the object is lost and aborted
# without the gate engine.
LATENCY_TEETH = (218, 220, 222, 224, 226, 233, 240, 247, 254)

# The closing line joins them with eight object merges in five runs. A fifth gap would overflow the run data
# queue on the closing line.
LATENCY_GAPS = (222, 233, 240, 247)

# Every closing line of the run is eight lines tall and ends at column 255
LATENCY_HEIGHT = 8
LATENCY_LEFT = 218


def combed(teeth, gaps, height, right=255):
    pixels = [(y, column - teeth[0]) for column in teeth for y in range(height - 1)]
    pixels += [(height - 1, column - teeth[0]) for column in range(teeth[0], right + 1) if column not in gaps]
    return pixels


def pocketed(teeth, pockets, closing, height=LATENCY_HEIGHT):
    """A comb whose teeth hang from a bar, with separate pockets between them, joined by the closing runs."""
    pixels = [(0, x) for x in range(max(teeth) + 1)]
    pixels += [(y, x) for x in teeth for y in range(1, height - 1)]
    pixels += [(y, x) for x in pockets for y in range(2, height - 1)]
    return pixels + [(height - 1, x) for x in closing]


def nested(teeth, closing, height=LATENCY_HEIGHT):
    """Two nested cups and a stalk inside them, with separate teeth on the right, joined by the closing runs."""
    pixels = [(0, x) for x in range(9)] + [(y, x) for x in (0, 8) for y in range(1, height - 1)]
    pixels += [(2, x) for x in range(2, 7)] + [(y, x) for x in (2, 6) for y in range(3, height - 1)]
    pixels += [(y, 4) for y in range(4, height - 1)]
    pixels += [(y, x) for x in teeth for y in range(1, height - 1)]
    return pixels + [(height - 1, x) for x in closing]


# Closing lines of the latency run, each alone on the stream: the worst case of the specification, one object
# with no merge, a survivor that changes at each of four merges, and a part joined only later in the line whose
# entry is queued when the label changes
# The specification's budget at the pins for a closing line without merges
NO_MERGE_BUDGET = 223

LATENCY_LINES = [
    ("eight merges", combed(LATENCY_TEETH, LATENCY_GAPS, LATENCY_HEIGHT)),
    ("no merge", pocketed([0, 37], [], list(range(38)))),
    ("survivor changes", pocketed([0, 4, 8, 22, 36], [2, 6, 15, 29],
                                  [0, 2, 3, 6, 7] + list(range(15, 22)) + list(range(29, 36)))),
    ("part joined later", nested([15, 22, 29, 36], [0, 2, 3, 4] + list(range(6, 37)))),
]


# Closing lines of the sweep, each measured at the phases of the pixel clock spread over one core period. The
# first is drawn over columns 216 to 255, and the second joins one-column arms at 233 to 243 and 249. The first
# five arms of the drawing sit two columns left of the worst place, because with them at 234 to 242 the entry
# of the arm at 251 finds the run data queue full at most phases, which the queue's bound allows.
SWEEP_ROWS = [
    "................#..................#....",
    "................#..................#....",
    "................#..................#....",
    "................#.#................#....",
    "................#.#................#....",
    "................#.#.#...#........#.#....",
    "................#.#.#...#........#.#....",
    "................#.#.#.#.#........#.#....",
    "................#.#.#.#.#........#.#....",
    "................####.##############.####",
]
SWEEP_ARMS = (233, 235, 237, 239, 241, 243, 249)
SWEEP_PHASES = 12
CORE_PERIOD_PS = 8510


def drawn(rows, left):
    return [(y, left + x) for y, row in enumerate(rows) for x, mark in enumerate(row) if mark == "#"]


def armed(arms, height=LATENCY_HEIGHT, right=255):
    pixels = [(y, x) for x in arms for y in range(height - 1)]
    return pixels + [(height - 1, x) for x in range(min(arms), right + 1)]


SWEEP_LINES = [
    ("seven arms drawn", drawn(SWEEP_ROWS, 216)),
    ("six close arms", armed(SWEEP_ARMS)),
]


def line_ps(gap):
    return (fm.COLUMNS + gap) * 10000


def phase_step(lines, phases, gap=1, period=CORE_PERIOD_PS):
    """Picoseconds of pix_clk held low that move the next closing line, lines later, by 1/phases of a period."""
    return (period // phases - lines * line_ps(gap)) % period


# The worst closing line found at a line gap of 3 (func-5's shape 1 with every arm one line shorter), played in
# slots of its own at that gap. A slot runs from GAP_LEAD blank lines ahead of the object to the line after
# its labelled closing line, which carries the decision, and pix_clk may be held low before it.
GAP_ARMS = {241: 7, 243: 1, 245: 5, 247: 1, 249: 3, 255: 6}
GAP_LINE_GAP = 3
GAP_LEAD = 3

# Spread the slots over two core periods, since a decision launches only where dec_clk falls, at every other
# clk edge. One core period alone reaches half the phases between the pixel edge and that launching edge.
DECISION_PERIOD_PS = 2 * CORE_PERIOD_PS
GAP_PHASES = 48


def hung(arms, right=255):
    top = max(arms.values())
    pixels = [(y, x) for x, lines in arms.items() for y in range(top - lines, top)]
    return pixels + [(top, x) for x in range(min(arms), right + 1)]


GAP_HEIGHT = max(GAP_ARMS.values()) + 1
GAP_SLOT_LINES = GAP_LEAD + GAP_HEIGHT + fm.HISTORY + 1


def gap_slots():
    """The slots that scripts/latency_slots.py kept, each as its pause in ps and a painted object."""
    import latency_gap_slots
    return [(pause, True) for _, pause in latency_gap_slots.SLOTS]


def latency(probe, slots=None):
    slots = gap_slots() if slots is None else slots
    case = Case("latency")
    case.setup(control_value=control(1, 3))
    scene = Scene()
    scene.paint("warm", 18, 40, rectangle(6, 5), (0xD0, 0x90, 0x90, 0x90))

    # stack the closing lines five lines apart, so each decision leaves before the next line closes
    first = 30
    for number, (name, pixels) in enumerate(LATENCY_LINES):
        scene.paint(name, first, LATENCY_LEFT, pixels,
                    lambda dy, dx, number=number: (0xC4 + (dx % 3), 0xA0 + number, 0x98 + dy, 0x90))
        first = scene.objects[-1]["last"] + 5
    closing = [obj["last"] for obj in scene.objects[1:]]

    # Repeat each sweep shape one blank line apart, and hold pix_clk low a little on the line after each mark,
    # so that the next mark comes a fraction of a core period later
    pauses = {}
    sweeps = []
    for number, (name, pixels) in enumerate(SWEEP_LINES):
        height = max(y for y, _ in pixels) + 1
        step = phase_step(height + 1, SWEEP_PHASES)
        for phase in range(SWEEP_PHASES):
            if phase:
                pauses[first - 2 + fm.HISTORY + 1] = step
            scene.paint(name, first, 0, [(y, x) for y, x in pixels],
                        lambda dy, dx, number=number: (0xEB, 0xB0 + number, 0x98 + dy, 0x90 + dx % 4))
            first += height + 1
        sweeps.append(scene.objects[-1]["last"])

    # Play the gap slots after the sweep's last decision, each painted slot with its object
    gap_first = scene.objects[-1]["last"] + 18
    for number, (pause, painted) in enumerate(slots):
        start = gap_first + number * GAP_SLOT_LINES
        if pause:
            pauses[start] = pause
        if painted:
            scene.paint("gap %d" % GAP_LINE_GAP, start + GAP_LEAD, 0, hung(GAP_ARMS),
                        lambda dy, dx: (0xEB, 0xB0, 0x98 + dy, 0x90 + dx % 4))
    if any(painted for _, painted in slots):
        sweeps.append(scene.objects[-1]["last"])

    # an exact window gate takes each shape, so every one is decided by the gate engine
    if probe is not None:
        for gate, last in enumerate(closing + sweeps):
            height = scene.objects[[obj["last"] for obj in scene.objects].index(last)]
            height = height["last"] - height["first"] + 1
            features = find(probe, lambda obj: obj["ymin"] == last - height + 1 + fm.HISTORY)[0]["features"]
            case.window(gate, 0, features[0], 5, features[5], 2)
        case.write(fm.GATE_ENABLE, (1 << (len(closing) + len(sweeps))) - 1)

    # mark the line that the labeller closes each object on, 16 lines after the camera
    inserts = collections.defaultdict(list)
    for obj in scene.objects[1:]:
        budget = NO_MERGE_BUDGET if obj["name"] == "no merge" else 0
        inserts[obj["last"] + fm.HISTORY].append(lambda budget=budget: case.mark("latency", budget))
    for line, step in pauses.items():
        inserts[line].append(lambda step=step: case.pause(step))
    case.blank(16)
    case.lines(scene, 16, gap_first - 16, inserts=inserts)
    case.lines(scene, gap_first, len(slots) * GAP_SLOT_LINES, inserts=inserts, gap=GAP_LINE_GAP)
    return case


def shapes_scene():
    scene = Scene()
    scene.paint("tilt+30", 18, 8, ellipse(9.5, 4.0, 30), lambda dy, dx: (0xC8 + (dx + dy) % 4, 0xA0, 0x88, 0x90))
    scene.paint("tilt-30", 18, 36, ellipse(9.5, 4.0, -30), lambda dy, dx: (0xC8 + (dx + dy) % 4, 0xB0, 0x88, 0x90))
    scene.paint("cup", 18, 64, cup(13, 10, 3), (0xD0, 0x98, 0x98, 0x98))
    scene.paint("hook", 18, 84, cap(15, 8, 2), (0xC6, 0x90, 0x90, 0x90))
    scene.paint("hook", 20, 88, rectangle(7, 5), (0xD8, 0x90, 0x90, 0x90))
    scene.paint("hook", 25, 88, rectangle(9, 1), (0xD8, 0x90, 0x90, 0x90))
    scene.paint("hook", 26, 84, rectangle(15, 1), (0xC6, 0x90, 0x90, 0x90))
    scene.paint("reuse4", 27, 102, rectangle(4, 3), (0xE0, 0xA8, 0x80, 0x80))
    scene.paint("reuse3", 28, 79, rectangle(3, 4), (0xE4, 0xA8, 0x80, 0x80))
    scene.paint("vee", 18, 108, vee(8, 2), (0xCC, 0x94, 0x94, 0x94))
    scene.paint("left", 18, 136, rectangle(6, 4), (0xD4, 0x9C, 0x9C, 0x9C))
    scene.paint("left", 22, 131, rectangle(11, 4), (0xD4, 0x9C, 0x9C, 0x9C))
    scene.paint("pixel column", 18, 152, rectangle(1, 12), (0xF0, 0xF0, 0xF0, 0xF0))
    scene.paint("comb", 18, 158, rectangle(21, 1), (0xC2, 0x86, 0x86, 0x86))
    scene.paint("comb", 19, 159, [(0, x) for x in range(0, 19, 2)], (0xC2, 0x86, 0x86, 0x86))
    scene.paint("comb", 20, 158, rectangle(21, 1), (0xC2, 0x86, 0x86, 0x86))
    scene.paint("comb", 21, 159, [(0, x) for x in range(0, 19, 2)], (0xC2, 0x86, 0x86, 0x86))
    scene.paint("diagonal", 18, 184, [(y, y) for y in range(10)], (0xE8, 0xC0, 0xC0, 0xC0))
    for column, height, width, code in ((10, 5, 4, 0xC8), (30, 3, 6, 0xD8), (60, 8, 3, 0xE0), (90, 2, 8, 0xE8)):
        scene.paint("four", 41 - height, column, rectangle(width, height), (code, 0x90, 0xA0, 0xB0))
    return scene


def shapes(probe):
    case = Case("shapes")
    case.setup(control_value=control(1, 3))
    scene = shapes_scene()
    if probe is not None:
        def at(column):
            return find(probe, lambda obj: obj["xmin"] == column)[0]["features"]
        tilt = at(8)
        hook = at(84)
        cup_features = at(64)
        reuse = at(102)
        case.window(0, 5, tilt[5], 7, tilt[7], 2)
        case.window(1, 0, hook[0], 5, hook[5], 0)
        case.window(2, 0, cup_features[0], 6, cup_features[6], 0)
        case.window(3, 0, reuse[0], 1, reuse[1], 2)
        four = [at(column) for column in (10, 30, 60, 90)]
        centre_area = (four[0][0] + four[1][0]) // 2
        centre_sum = (four[0][1] + four[1][1]) // 2
        case.gate(4, 1, 0, 1, 0, fm.ellipse_words(centre_area, centre_sum, 64, 0, 64, 4 * 64))
        case.write(fm.GATE_ENABLE, 0x1F)
    case.blank(16)
    case.lines(scene, 16, scene.height() - 16 + 18)
    late = late_readout_scene()
    case.lines(late, 0, late.height() + 18)
    held = held_readout_scene()
    case.lines(held, 0, held.height() + 18)
    stale = stale_readout_scene()
    case.lines(stale, 0, stale.height() + 18)
    return case


COMB_TEETH = 26


def late_readout_scene():
    """An oversize object in slot 4 whose readout waits past the next line end, and new objects after it."""
    scene = Scene()
    bar = (0xC8, 0x90, 0x90, 0x90)

    # a dot in slot 4 is the last object read out before line 6
    for k in range(4):
        scene.paint("held", 0, 56 + 4 * k, rectangle(1, 5), bar)
    scene.paint("first", 0, 76, [(0, 0)], (0xD8, 0x90, 0x90, 0x90))

    # slot 4 is taken again and slots 0 to 4 are absorbed on line 4, so they are free on line 6
    scene.paint("held", 2, 72, rectangle(1, 3), bar)
    scene.paint("collector", 3, 52, rectangle(1, 4), bar)
    scene.paint("collector", 4, 52, rectangle(21, 1), bar)

    # dots in the other slots, joined to the collector by one run on line 6, which queues merges up to the line end
    for k in range(COMB_TEETH):
        scene.paint("comb", 5, 80 + 7 * k, [(0, 0)], (0xD0, 0xA0, 0x90, 0x90))
    scene.paint("comb", 6, 52, rectangle(28 + 7 * (COMB_TEETH - 1) + 1, 1), (0xD0, 0xA0, 0x90, 0x90))

    # four dots ahead of an oversize run in slot 4, all closing on line 6
    for k in range(4):
        scene.paint("dot", 6, 1 + 2 * k, [(0, 0)], (0xD8 + k, 0x90, 0x90, 0x90))
    scene.paint("oversize", 6, 9, rectangle(40, 1), (0xE0, 0x90, 0x90, 0x90))

    # four new objects two lines later, closing one a line, so their slots never order their tags
    for k in range(4):
        scene.paint("after", 8, 2 * k, rectangle(1, k + 1), (0xC8, 0x98 + k, 0x90, 0x90))
    return scene


HELD_CLOSERS = 14


def held_readout_scene():
    """Slot 4's readout held past the second line end after its close by readouts of the line before."""
    scene = Scene()

    # four dots take slots 0 to 3 a line early, and a run too wide for any object takes slot 4
    for k in range(4):
        scene.paint("dot", 1, 50 + 3 * k, rectangle(1, 3), (0xD0 + k, 0x98, 0x90, 0x90))
    scene.paint("oversize", 2, 0, rectangle(40, 2), (0xE0, 0x94, 0x90, 0x90))

    # one-pixel objects in slots 5 and up close a line earlier, so their readouts hold port A through the next line
    for k in range(HELD_CLOSERS):
        scene.paint("closer", 2, 70 + 7 * k, [(0, 0)], (0xC8 + k, 0x90, 0x98, 0x90))

    # a new object two lines after the close takes the lowest free slot, which is 5 while slot 4 waits
    scene.paint("after", 5, 0, rectangle(2, 2), (0xD8, 0xA4, 0x90, 0x90))
    return scene


STALE_CELLS = 13
STALE_LINE = 42


def stale_readout_scene():
    """Slot 4's readout held past the line start after next by object merges alone, with slot 4's last
    readout the previous object's."""
    scene = Scene()
    bar = (0xC4, 0x98, 0x90, 0x90)
    merge_line = STALE_LINE

    # four dots and the first object in slot 4 close together, so slot 4's readout is the last
    for k in range(5):
        scene.paint("first", 0, 2 * k, rectangle(1, 2), (0xD0 + k, 0x90, 0x90, 0x90))

    # Bars taller than 38 lines fill the slots above 4, so their runs queue nothing. On the merge line each
    # run joins a pair, neither of which the record merge holds, so every merge reads both slots on port A.
    left = 192
    for k in range(2 * STALE_CELLS + 1):
        scene.paint("bar", 1, left + 2 * k, rectangle(1, merge_line), bar)
    for k in range(STALE_CELLS):
        scene.paint("bar", merge_line, left + 1 + 4 * k, [(0, 0)], bar)
        scene.paint("bar", merge_line + 1, left + 4 * k, rectangle(1, 12), bar)
    scene.paint("bar", merge_line, left + 4 * STALE_CELLS - 1, [(0, 0)], bar)

    # four objects in slots 0 to 3 right of the bars, and a run too wide for any object in slot 4
    for k in range(4):
        scene.paint("right", merge_line - 2, 249 + 2 * k, rectangle(1, 3), (0xD8 + k, 0x90, 0x90, 0x90))
    scene.paint("oversize", merge_line - 1, 0, rectangle(40, 2), (0xE0, 0x90, 0x90, 0x90))

    # five new objects two lines after the close, each closing on its own line
    for k in range(5):
        scene.paint("after", merge_line + 2, 2 * k, rectangle(1, k + 1), (0xC8, 0x98 + k, 0x90, 0x90))
    return scene


ALIAS_LINE = 28
SLOT_SCENE_LINE = 112
MERGE_SCENE_LINE = 154
LARGEST_LINE = 166


def slot_overflow_scene(scene, first):
    """Dropped runs whose columns a labelled object, a chain of dropped runs or a new object touch."""
    bar = (0xC4, 0x98, 0x90, 0x90)
    mark = (0xE8, 0xA0, 0xA0, 0xA0)

    # bar 31 closes first, so its slot is the one free two lines later, and the others close one a line
    # because a second readout on a line of 32 run entries would hold the port past the run data queue
    for number in range(31):
        scene.paint("bar", first, 8 * number, rectangle(1, 6 + 30 - number), bar)
    scene.paint("short bar", first, 248, rectangle(1, 3), bar)

    # the bar at column 0 widens under a dropped dot
    scene.paint("no slot", first + 2, 4, [(0, 0)], mark)
    scene.paint("widened", first + 3, 1, rectangle(3, 1), bar)

    # two dropped dots in a chain, then the bar at column 24 widens under the second
    scene.paint("no slot", first + 2, 21, [(0, 0)], mark)
    scene.paint("no slot", first + 3, 22, [(0, 0)], mark)
    scene.paint("widened", first + 4, 23, [(0, 0)], bar)

    # a run that starts without a slot and joins the bar at column 48
    scene.paint("late join", first + 3, 42, rectangle(6, 1), mark)

    # a new object in slot 31 under a dropped dot
    scene.paint("no slot", first + 3, 252, [(0, 0)], mark)
    scene.paint("heir", first + 4, 253, rectangle(2, 3), (0xD8, 0xB0, 0xA0, 0xA0))


MERGE_CLOSERS = 10
MERGE_TEETH = 21


def merge_overflow_scene(scene, first):
    """Object merges dropped while readouts hold the record port, and a new object in a stale slot."""
    tooth = (0xCC, 0x90, 0x90, 0x90)
    first_tooth = 8 * MERGE_CLOSERS
    last_tooth = first_tooth + 8 * MERGE_TEETH

    # the last tooth starts a line early and takes slot 0
    scene.paint("tooth", first, last_tooth, rectangle(1, 2), tooth)

    # one-line objects that close together, so their readouts hold the port through the next line
    for number in range(MERGE_CLOSERS):
        scene.paint("closer", first + 1, 8 * number, [(0, 0)], (0xD0 + 2 * number, 0x90, 0x90, 0x90))
    for number in range(MERGE_TEETH):
        scene.paint("tooth", first + 1, first_tooth + 8 * number, [(0, 0)], tooth)

    # one oversize run absorbs every tooth, the last merges finding the command queue full
    scene.paint("comb", first + 2, first_tooth, rectangle(last_tooth - first_tooth + 1, 1), tooth)

    # two lines later the lowest free slot is the last tooth's
    scene.paint("victim", first + 4, 100, rectangle(3, 3), (0xDC, 0xA8, 0x90, 0x90))

    # the victim's readout clears the stale words, so the next object in slot 0 is whole
    scene.paint("heir", first + 9, 140, rectangle(3, 2), (0xDC, 0xB8, 0x90, 0x90))


def limits_scene():
    scene = Scene()
    # bars on the right are shorter, so the high slots free first
    for bar in range(32):
        scene.paint("bar", 18, 8 * bar, rectangle(1, 5 + (31 - bar) // 2), (0xC0 + bar % 8, 0x90, 0x90, 0x90))
    scene.paint("no slot", 20, 4, [(0, 0)], (0xE0, 0xE0, 0xE0, 0xE0))
    scene.paint("late join", 21, 10, rectangle(6, 1), (0xE0, 0xE0, 0xE0, 0xE0))

    # a run that takes slot 22 and joins bar 10, and a run below its first columns
    scene.paint("hook", ALIAS_LINE, 8 * 10 - 3, rectangle(3, 1), (0xE8, 0x90, 0x90, 0x90))
    scene.paint("hook", ALIAS_LINE + 1, 8 * 10 - 4, rectangle(2, 1), (0xE8, 0x90, 0x90, 0x90))
    for dot in range(14):
        scene.paint("burst", 44, 100 + 2 * dot, [(0, 0)], (0xC0 + dot, 0x90, 0x90, 0x90))
    for row in range(24):
        for dot in range(4):
            column = 196 + 14 * dot + 7 * (row % 2)
            scene.paint("queue", 56 + row, column, [(0, 0)], (0xC0 + dot, 0x90 + row, 0x90, 0x90))
    slot_overflow_scene(scene, SLOT_SCENE_LINE)
    merge_overflow_scene(scene, MERGE_SCENE_LINE)
    full = (0xFF, 0xFF, 0xFF, 0xFF)
    scene.paint("largest", LARGEST_LINE, 8, rectangle(38, 38), full)
    scene.paint("wide", LARGEST_LINE, 60, rectangle(39, 4), (0xD0, 0xA0, 0xA0, 0xA0))
    scene.paint("tall", LARGEST_LINE, 110, rectangle(2, 39), (0xD0, 0xA0, 0xA0, 0xA0))
    return scene


def overload_gates(case, probe):
    """Exact window gates on every object that the overflow rules mark lost, so a whole decision shows."""
    targets = [(0, SLOT_SCENE_LINE), (23, SLOT_SCENE_LINE), (42, SLOT_SCENE_LINE), (253, SLOT_SCENE_LINE + 4),
               (100, MERGE_SCENE_LINE + 4), (140, MERGE_SCENE_LINE + 9)]
    for gate, (column, line) in enumerate(targets, start=3):
        features = find(probe, lambda obj: (obj["xmin"], obj["ymin"]) == (column, line + fm.HISTORY))[0]["features"]
        case.window(gate, 0, features[0], 1, features[1], 2)


def limits(probe):
    case = Case("limits")
    case.setup(control_value=control(1, 1), flight=0x100000)
    scene = limits_scene()
    if probe is not None:
        largest = find(probe, lambda obj: obj["xmin"] == 8 and obj["height"] == 38)[0]["features"]
        case.window(0, 0, largest[0], 5, largest[5], 2)

        # bars 24 and 25, and bar 10 with the hook
        case.window(1, 0, 8, 6, 0, 2)
        hooked = find(probe, lambda obj: obj["xmin"] == 8 * 10 - 4)[0]["features"]
        case.window(2, 0, hooked[0], 5, hooked[5], 2)
        overload_gates(case, probe)
        case.write(fm.GATE_ENABLE, 0x1FF)
    inserts = {
        66: [lambda: case.read(fm.LOST_OBJECTS, value="range+1"), lambda: case.write(fm.LOST_OBJECTS, 0)],
        106: [lambda: case.read(fm.SCHED_OVERFLOW, value="range"), lambda: case.write(fm.SCHED_OVERFLOW, 0),
              lambda: case.write(fm.CONTROL, control(1, 3))],
    }
    case.blank(16)
    case.lines(scene, 16, scene.height() - 16 + 18, inserts=inserts)
    return case


def overload_alone(name, paint, targets):
    """One overflow scene of the limits run on its own, for a look at one rule at a time."""
    def builder(probe):
        case = Case(name)
        case.setup(control_value=control(1, 3), flight=0x100000)
        scene = Scene()
        paint(scene, 16)
        if probe is not None:
            for gate, (column, line) in enumerate(targets):
                features = find(probe, lambda obj: (obj["xmin"], obj["ymin"]) == (column, 16 + line + fm.HISTORY))
                case.window(gate, 0, features[0]["features"][0], 1, features[0]["features"][1], 2)
            case.write(fm.GATE_ENABLE, (1 << len(targets)) - 1)
        case.blank(16)
        case.lines(scene, 16, scene.height() - 16 + 18)
        return case
    builder.__name__ = name
    return builder


def fifo_overrun(probe):
    """The FIFO overrun scene of the reset_stream run on its own, learned on the zero background."""
    case = Case("fifo_overrun")
    reload(case, RESET_GATES)
    if probe is not None:
        overrun_gate(case, probe)
    case.blank(16, background=ZERO)
    overrun(case)
    return case


SCENES = [
    overload_alone("slot_overflow", slot_overflow_scene, [(0, 0), (23, 0), (42, 0), (253, 4)]),
    overload_alone("merge_overflow", merge_overflow_scene, [(100, 4), (140, 9)]),
    fifo_overrun,
    dense_slow,
    dense_lost,
]


def bumped(width, height, bump_row):
    return rectangle(width, height) + [(bump_row, width + x) for x in range(width)]


def deadline_scene():
    scene = Scene()
    lone = ((2, 10, 18), (8, 20, 20), (14, 30, 22), (20, 40, 24), (25, 50, 27), (32, 60, 28))
    for height, column, line in lone:
        scene.paint("lone", line, column, rectangle(4, height), (0xC8, 0x90 + height, 0x90, 0x90))
    for row_end, base in ((70, 100), (71, 150)):
        for k, bump in enumerate((1, 3, 5, 8)):
            scene.paint("blocker", row_end - 9, base + 12 * k, bumped(3, 10, bump), (0xD0, 0xA0 + k, 0x90, 0x90))
    for k, bump in enumerate((4, 3, 1, 0)):
        scene.paint("ordered", 68, 200 + 12 * k, bumped(3, 5, bump), (0xE0, 0xB0 + k, 0x90, 0x90))
    return scene


# four dots a line outrun the gate engine, two a line hold the level
PENDING_DOTS = [4] * 8 + [2] * 6
PENDING_FLIGHT = 0x8000


def pending_scene():
    scene = Scene()
    for row, count in enumerate(PENDING_DOTS):
        for dot in range(count):
            scene.paint("pending", row, 20 + 12 * dot + 5 * (row % 2), [(0, 0)], (0xC0 + dot, 0x90 + row, 0x90, 0x90))
    return scene


# Four dots close on a line and keep the gate engine busy back to back, two objects whose deadline has passed
# close on the next line and wait behind them, and a dot after them reaches the scheduler in the cycle the
# engine frees, while the two late aborts take the decision port in that cycle and the next. The gap after
# the four dots' line sets the dot's arrival against the engine in steps of 1.2 cycles.
BURST_FLIGHT = 900
BURST_GAPS = list(range(92, 100))
BURST_TEE = [(0, x) for x in range(7)] + [(y, 3) for y in range(1, 5)]


def burst_scene():
    scene = Scene()
    gaps = {}
    line = 6
    for block, gap in enumerate(BURST_GAPS):
        for k in range(2):
            scene.paint("late", line - 3, 20 + 20 * k, BURST_TEE, (0xD0 + k, 0xA0, 0x90, 0x90))
        for k in range(4):
            scene.paint("busy", line, 104 + 12 * k, [(0, 0)], (0xC8 + k, 0x90 + block, 0x90, 0x90))
        scene.paint("after", line + 1, 200, [(0, 0)], (0xE0, 0x90 + block, 0x98, 0x90))
        gaps[line + fm.HISTORY] = gap
        line += 8
    return scene, gaps


def deadline(probe):
    case = Case("deadline")
    case.ordered = True
    case.least_pending = 14
    case.setup(control_value=control(1, 3), flight=3500, line_time=LINE_TIME_VALUE)
    if probe is not None:
        area = find(probe, lambda obj: obj["xmin"] == 100)[0]["features"][0]
        case.gate(0, 0, 0, 7, 0, fm.polygon_words([(area, 0), (area + 1, 0), (area + 1, 1), (area, 1)]))
        case.write(fm.GATE_ENABLE, 0x1)
    scene = deadline_scene()
    case.blank(16)
    case.lines(scene, 16, scene.height() - 16 + 18)

    # keep the scheduler nearly full while more objects arrive, so every store slot holds an object in turn
    case.write(fm.FLIGHT, PENDING_FLIGHT)
    pending = pending_scene()
    case.lines(pending, 0, pending.height() + 18)

    # Late aborts that take the decision port as a result reaches the scheduler. Their order against the
    # gates' decisions differs between the timing variants, so this part is checked by groups, once the
    # pending objects have left.
    case.blank(16)
    case.mark("unordered")
    case.write(fm.FLIGHT, BURST_FLIGHT)
    burst, gaps = burst_scene()
    for line in range(burst.height() + 18):
        case.line(burst.segments(line), gap=gaps.get(line, 1))
    return case


def traffic(scene, first, last, seed, bands=8, faint=(), base=0xC0):
    """Blobs in column bands, each band starting a new blob when its last one has ended."""
    draw = random.Random(seed)
    width = fm.COLUMNS // bands
    for band in range(bands):
        line = first + draw.randrange(4)
        while True:
            height = draw.randrange(3, 9)
            if line + height - 1 > last:
                break
            size = draw.randrange(3, width - 4)
            column = band * width + draw.randrange(1, width - size - 1)
            bright = 0xA0 if line in faint else base + draw.randrange(24)
            codes = (bright, 0x80 + draw.randrange(64), 0x80 + draw.randrange(64), 0x60 + draw.randrange(64))
            scene.paint("blob", line, column, ellipse(max(size, height) / 2.0, min(size, height) / 2.0,
                                                      0 if size >= height else 90), codes)
            line += height + 1 + draw.randrange(2)


# A = 1 and R = 16 take |dx| up to 65, so a point 66 above the centre lies just outside
EDGE_REACH = 66
GATES_ENABLED = 0x2F
REWRITTEN = fm.polygon_words([(0, 0), (26, 0), (26, 1000), (0, 1000)])


def gates(probe):
    case = Case("gates")
    # a fast background rate wipes the power-up statistics before the faint objects arrive
    case.setup(control_value=control(1, 3), background=LEARN_FAST & ~0xF00 | 0x200)
    scene = Scene()
    traffic(scene, 18, 96, 7, faint=set(range(40, 48)) | set(range(60, 68)))
    concave = [(100, 100), (300, 90), (360, 260), (260, 200), (240, 420), (170, 330), (90, 300), (170, 180)]
    lower = [
        (0, 2, 3, 2, fm.polygon_words(concave)),
        (1, 0, 5, 0, fm.ellipse_words(60, 250, 1024, -300, 100, 2500)),
        (0, 3, 4, 2, fm.polygon_words([(100, 40), (350, 60), (200, 200)])),
    ]
    for gate, (kind, a, b, action, words) in enumerate(lower):
        case.gate(gate, kind, a, b, action, words)
    if probe is not None:
        headers = [fm.header(kind, a, b, action) for kind, a, b, action, _ in lower] + [0] * (fm.GATES - 3)
        table = sum((words for *_, words in lower), []) + [0] * (4 * (fm.GATES - 3))
        early = [obj for obj in probe if obj["close"] < 48
                 and fm.decide_gate(obj["features"], 0x7, headers, table, 1)[1] is None]
        target = early[-1]["features"]
        case.window(3, 0, target[0], 1, target[1], 0)

        # put one missed object just outside the edge of an ellipse in lane 1
        rewritten_headers = headers[:3] + [fm.header(0, 0, 5, 3)] + [0] * (fm.GATES - 4)
        rewritten_table = table[:12] + REWRITTEN + table[16:]
        missed = [obj["features"] for obj in probe
                  if fm.decide_gate(obj["features"], 0x7, headers, table, 1)[1] is None
                  and fm.decide_gate(obj["features"], 0xF, rewritten_headers, rewritten_table, 1)[1] is None]
        outside = max(missed, key=lambda features: features[1])[1]
        case.gate(5, 1, 1, 1, 2, fm.ellipse_words(outside - EDGE_REACH, 0, 1, 0, 0, 16))
    case.write(fm.GATE_ENABLE, GATES_ENABLED)
    rewrite = [lambda: case.write(fm.GATE_ENABLE, GATES_ENABLED & ~0x8), lambda: case.write(fm.GATE_ADDR, 12)]
    for word in REWRITTEN:
        rewrite.append(lambda word=word: case.write(fm.GATE_DATA_HI, word >> 32))
        rewrite.append(lambda word=word: case.write(fm.GATE_DATA_LO, word & fm.MASK32))
    rewrite.append(lambda: case.write(fm.GATE_HEADER + 3, fm.header(0, 0, 5, 3)))
    rewrite.append(lambda: case.write(fm.GATE_ENABLE, GATES_ENABLED))
    inserts = {50 + k: [action] for k, action in enumerate(rewrite)}
    inserts[56].append(lambda: case.write(fm.THRESHOLD, 0x8200))
    inserts[76] = [lambda: case.write(fm.THRESHOLD, THRESHOLD_VALUE)]
    inserts[70] = [
        lambda: case.write(fm.GATE_HEADER + 0, fm.header(0, 2, 3, 0)),
        lambda: case.read(fm.STATUS, 0x4, 0x4),
        lambda: case.read(fm.GATE_HEADER + 0, value=fm.header(0, 2, 3, 2)),
        lambda: case.write(fm.STATUS, 0x4),
        lambda: case.read(fm.STATUS, 0x4, 0x0),
    ]
    inserts[72] = [
        lambda: case.write(fm.GATE_ADDR, 5),
        lambda: case.write(fm.GATE_DATA_HI, 0),
        lambda: case.write(fm.GATE_DATA_LO, 0),
        lambda: case.read(fm.GATE_ADDR, value=6),
        lambda: case.read(fm.STATUS, 0x4, 0x4),
        lambda: case.write(fm.STATUS, 0x4),
    ]
    case.blank(16)
    case.lines(scene, 16, scene.height() - 16 + 18, inserts=inserts)
    return case


def before_reset(scene, reset_line, seed):
    """Objects decided before a reset on reset_line, objects open in the labeller and objects in the delay line."""
    labelled = reset_line - fm.HISTORY
    traffic(scene, 18, labelled - 4, seed, bands=6)
    for k in range(4):
        scene.paint("open", labelled - 6 + k, 200 + 12 * k, rectangle(6, 10), (0xD0 + k, 0xA0, 0xA0, 0xA0))
    for k in range(4):
        scene.paint("delayed", reset_line - 10 + 2 * k, 40 + 40 * k, rectangle(5, 3), (0xE0, 0xB0, 0xB0, 0xB0))


def reload(case, gates_words):
    case.setup(control_value=control(1, 3))
    for gate, (kind, a, b, action, words) in enumerate(gates_words):
        if words is None:
            case.write(fm.GATE_HEADER + gate, fm.header(kind, a, b, action))
        else:
            case.gate(gate, kind, a, b, action, words)
    case.write(fm.GATE_ENABLE, (1 << len(gates_words)) - 1)


RESET_GATES = [
    (1, 0, 1, 0, fm.ellipse_words(40, 450, 256, 0, 16, 1200)),
    (0, 5, 6, 2, fm.polygon_words([(100, 40), (260, 40), (260, 110), (100, 110)])),
]


def reset_rst_n(probe):
    case = Case("reset_rst_n")
    reload(case, RESET_GATES)
    first = Scene()
    before_reset(first, 46, 11)
    case.blank(16)
    case.lines(first, 16, 30)
    case.event("rst_n", 120)
    case.lines(first, 46, 1)
    case.blank(1)
    reload(case, [(kind, a, b, action, None) for kind, a, b, action, _ in RESET_GATES])
    second = Scene()
    traffic(second, 18, 40, 12, bands=6)
    case.lines(second, 1, second.height() - 1 + 18)
    return case


def reset_stream(probe):
    case = Case("reset_stream")
    reload(case, RESET_GATES)
    if probe is not None:
        overrun_gate(case, probe)
    case.blank(16)
    for kind, seed in (("pixel_reset", 21), ("pipeline_reset", 22)):
        column = 60 if kind == "pixel_reset" else 170
        scene = Scene()
        before_reset(scene, 46, seed)

        # keep a run update in progress when the reset arrives, a few columns behind the pins
        for start in range(column - 56, column - 4, 8):
            scene.paint("comb", 46 - fm.HISTORY - 1, start, rectangle(4, 3), (0xD0, 0xA0, 0xA0, 0xA0))
        case.lines(scene, 16, 30)
        case.event(kind, column)
        case.lines(scene, 46, 1)
        case.write(fm.CONTROL, control(1, 3))
        after = Scene()
        for k in range(6):
            after.paint("first taken", 0, 20 + 36 * k, rectangle(8, 1), (0xF0, 0xC0, 0xC0, 0xC0))
        for k in range(5):
            after.paint("first labelled", fm.HISTORY, 30 + 45 * k, rectangle(7, 4), (0xD8, 0xA8 + k, 0xA0, 0xA0))
        traffic(after, 22, 34, seed + 10, bands=6)
        case.lines(after, 0, 16)
        case.lines(after, 16, 19)
    case.blank(17)
    stopped_reset(case)
    overrun(case)
    return case


# Learning length after the reset with pix_clk stopped, and the pixels of the line it cuts
STOPPED_LEARN = 20
STOPPED_PIXELS = 5
ZERO = (0, 0, 0, 0)


def stopped_reset(case):
    """A pipeline reset while pix_clk stands in a line, and a new stream on a zero background."""
    case.write(fm.BACKGROUND, (LEARN_FAST & ~0xFF) | STOPPED_LEARN)
    case.blank(3)

    # stop pix_clk in a line, and set and clear the reset while it stands
    case.event("stop", STOPPED_PIXELS)
    case.blank(1)
    case.write(fm.CONTROL, control(1, 3) | 2)
    case.wait(300)
    case.write(fm.CONTROL, control(1, 3))
    case.read(fm.STATUS, 0x1F, 0x18)
    case.restart()
    case.wait(100)

    # learning ends after exactly its length of lines, and the cut line counts nowhere
    case.blank(STOPPED_LEARN - 1, background=ZERO)
    case.read(fm.STATUS, 0x18, 0x10)
    case.blank(1, background=ZERO)
    case.read(fm.STATUS, 0x18, 0x00)
    case.read(fm.PIXEL_ERRORS, value=0)


# A short line after which the core lags the camera and the FIFO overflows on the next lines
OVERRUN_PIXELS = 81
OVERRUN_COLUMN = 112


def overrun_block(dy, dx):
    return (230 + (dx + 5 * dy) % 26, 0xA0 + dy, 0x90 + dx, 0x88)


def overrun_scene():
    scene = Scene()
    scene.paint("whole", 0, 40, rectangle(6, 9), overrun_block)
    scene.paint("beside damage", 16, OVERRUN_COLUMN, rectangle(6, 9), overrun_block)
    scene.paint("far", 34, 180, rectangle(6, 9), overrun_block)
    return scene


def overrun_gate(case, probe):
    # an exact window on the whole block, so a block decided whole takes action 2
    whole = find(probe, lambda obj: obj["xmin"] == 40 and obj["height"] == 9)[0]["features"]
    case.window(2, 0, whole[0], 1, whole[1], 2)
    case.write(fm.GATE_ENABLE, 0x7)


def overrun(case):
    """A block decided whole, a block beside lines the FIFO damaged after a short line, and a block far from
    them, all on the zero background."""
    scene = overrun_scene()
    case.lines(scene, 0, 14, background=ZERO)
    case.line((), ZERO, pixels=OVERRUN_PIXELS)
    case.lines(scene, 15, scene.height() - 15 + 18, background=ZERO)


def reset_spi(probe):
    case = Case("reset_spi")
    reload(case, RESET_GATES)
    scene = Scene()
    traffic(scene, 18, 64, 31, bands=7)
    checks = {
        28: (5, [lambda: case.write(fm.FLIGHT, 0x5000), lambda: case.read(fm.FLIGHT)]),
        40: (100, [lambda: case.write(fm.GATE_ENABLE, 0x3), lambda: case.read(fm.CONTROL),
                   lambda: case.read(fm.GATE_ENABLE)]),
        52: (240, [lambda: case.write(fm.THRESHOLD, THRESHOLD_VALUE), lambda: case.read(fm.THRESHOLD),
                   lambda: case.read(fm.STATUS)]),
    }
    case.blank(16)
    line = 16
    for at in sorted(checks):
        case.lines(scene, line, at - line)
        column, actions = checks[at]
        case.event("spi_abort", column)
        case.lines(scene, at, 1)
        for action in actions:
            action()
        line = at + 1
    case.lines(scene, line, scene.height() - line + 18)
    return case


def bist(probe):
    case = Case("bist")
    case.any_bist_fill = True
    reload(case, RESET_GATES)
    reset_line = 50
    quiet = range(reset_line - fm.HISTORY - 3, reset_line - fm.HISTORY + 1)
    scene = dense_scene(16, 3, keep=lambda top, bottom: bottom - 1 not in quiet and bottom not in quiet)
    case.blank(16)
    case.lines(scene, 16, reset_line - 16)
    case.event("bist", 100)
    case.lines(scene, reset_line, 1)
    case.blank(1)
    reload(case, RESET_GATES)
    after = Scene()
    traffic(after, 18, 40, 41, bands=8)
    case.lines(after, 1, after.height() - 1 + 18)
    return case


BACKGROUND_DARK = (0x70, 0x50, 0x48, 0x44)
BACKGROUND_BRIGHT = (0x80, 0x58, 0x4C, 0x46)
STEP_LINE = 84
RESUME_LINE = STEP_LINE + 20


def background(probe):
    case = Case("background")
    case.any_start = True
    case.setup(threshold=0x8018, background=0x6420, control_value=control(1, 3))
    case.gate(0, 1, 0, 1, 0, fm.ellipse_words(40, 450, 256, 0, 16, 1200))
    case.write(fm.GATE_ENABLE, 0x1)

    # dimmer objects before the step, so their columns settle again
    scene = Scene()
    traffic(scene, 32, 52, 51, bands=6, base=0xA8)
    traffic(scene, RESUME_LINE, RESUME_LINE + 24, 52, bands=6)
    for line in range(scene.height() + 18):
        case.line(scene.segments(line), BACKGROUND_DARK if line < STEP_LINE else BACKGROUND_BRIGHT)
    return case


RW_PATTERNS = [
    (fm.CONTROL, 0xFFFFFFFC, 0xFC),
    (fm.THRESHOLD, 0xFFFFFFFF, 0xFFFF),
    (fm.BACKGROUND, 0xFFFFFFFF, 0xFFFF),
    (fm.FLIGHT, 0xFFFFFFFF, 0xFFFFFF),
    (fm.LINE_TIME, 0xFFFFFFFF, 0x3FF),
    (fm.GATE_ENABLE, 0xA5A5A5A5, 0xA5A5A5A5),
    (fm.GATE_ENABLE, 0x00000000, 0x00000000),
    (fm.GATE_ADDR, 0xFFFFFFFF, 0x7F),
    (fm.GATE_DATA_HI, 0x5AA55AA5, 0x5AA55AA5),
]


def registers(probe):
    case = Case("registers")

    # reset values
    for address in (fm.ID, fm.CONTROL, fm.THRESHOLD, fm.BACKGROUND, fm.FLIGHT, fm.LINE_TIME, fm.GATE_ENABLE,
                    fm.GATE_ADDR, fm.GATE_DATA_HI, fm.BIST_FAIL):
        case.read(address, value=fm.RESET_VALUES.get(address, fm.ID_VALUE if address == fm.ID else 0))
    case.read(fm.STATUS, 0xFFFFFFFF, 0x10)
    for address in fm.COUNTERS:
        case.read(address, value=0)
    for gate in range(fm.GATES):
        case.read(fm.GATE_HEADER + gate, value=0)

    # read and write
    for address, data, value in RW_PATTERNS:
        case.write(address, data)
        case.read(address, value=value)
    case.write(fm.ID, 0)
    case.read(fm.ID, value=fm.ID_VALUE)
    case.write(fm.BIST_FAIL, fm.MASK32)
    case.read(fm.BIST_FAIL, value=0)
    case.write(fm.STATUS, fm.MASK32)
    case.read(fm.STATUS, value=0x10)
    for gate in range(fm.GATES):
        case.write(fm.GATE_HEADER + gate, 0xFFFFFE00 | ((gate * 0x4B + 0x35) & 0x1FF))
    for gate in range(fm.GATES):
        case.read(fm.GATE_HEADER + gate, value=(gate * 0x4B + 0x35) & 0x1FF)

    # gate table through GATE_DATA_LO
    case.write(fm.GATE_ADDR, 0x29)
    case.write(fm.GATE_DATA_HI, 0x13579BDF)
    case.write(fm.GATE_DATA_LO, 0x2468ACE0)
    case.read(fm.GATE_ADDR, value=0x2A)
    case.write(fm.GATE_DATA_HI, 0)
    case.write(fm.GATE_ADDR, 0x29)
    case.read(fm.GATE_DATA_LO, value=0x2468ACE0)
    case.read(fm.GATE_DATA_HI, value=0x13579BDF)

    # frames at the shortest spacing: each read right after a write, a read or a gate word access
    case.spacing(True)
    case.write(fm.THRESHOLD, 0x5A5A)
    case.read(fm.THRESHOLD, value=0x5A5A)
    case.write(fm.BACKGROUND, 0xA5A5)
    case.read(fm.THRESHOLD, value=0x5A5A)
    case.read(fm.BACKGROUND, value=0xA5A5)
    case.write(fm.FLIGHT, 0x123456)
    case.write(fm.LINE_TIME, 0x2AA)
    case.read(fm.LINE_TIME, value=0x2AA)
    case.read(fm.FLIGHT, value=0x123456)
    case.write(fm.CONTROL, 0x3C)
    case.read(fm.ID, value=fm.ID_VALUE)
    case.read(fm.CONTROL, value=0x3C)
    case.write(fm.GATE_HEADER + 7, 0x1C3)
    case.read(fm.GATE_HEADER + 7, value=0x1C3)
    case.write(fm.GATE_ADDR, 0x31)
    case.write(fm.GATE_DATA_HI, 0x0F1E2D3C)
    case.write(fm.GATE_DATA_LO, 0x4B5A6978)
    case.read(fm.GATE_ADDR, value=0x32)
    case.write(fm.GATE_ADDR, 0x31)
    case.read(fm.GATE_DATA_LO, value=0x4B5A6978)
    case.read(fm.GATE_DATA_HI, value=0x0F1E2D3C)
    case.read(fm.GATE_ADDR, value=0x32)
    case.spacing(False)

    # stream reset bits
    case.write(fm.CONTROL, 0xC3)
    case.read(fm.STATUS, 0x8, 0x8)
    case.write(fm.CONTROL, 0xC0)
    case.read(fm.STATUS, 0x8, 0x0)

    # traffic that moves every counter it can
    case.setup(control_value=control(1, 3), flight=1500, line_time=LINE_TIME_VALUE)
    case.window(0, 0, 30, 7, 0, 2)
    case.write(fm.GATE_ENABLE, 0x1)
    scene = Scene()
    scene.paint("pass", 18, 20, rectangle(6, 5), (0xD0, 0xA0, 0xA0, 0xA0))
    scene.paint("pass", 20, 60, rectangle(5, 3), (0xD4, 0xA0, 0xA0, 0xA0))
    scene.paint("deadline", 18, 100, rectangle(3, 12), (0xD8, 0xA0, 0xA0, 0xA0))
    scene.paint("oversize", 24, 140, rectangle(40, 2), (0xDC, 0xA0, 0xA0, 0xA0))

    # a dark patch in the two lowest code segments, within the limit of the background
    scene.paint("dark", 22, 200, rectangle(16, 2), lambda dy, dx: (0x1E + dx % 4, 0x50, 0x48, 0x44))
    case.line((), pixels=257)
    case.line((), pixels=255)
    case.blank(14)
    case.lines(scene, 16, scene.height() - 16 + 18)

    # counters clear on a write, and the final reads show 0
    for address in fm.COUNTERS:
        case.read(address)
        case.write(address, 0x5A5A5A5A)
    return case


CASES = [dense_workload, latency, shapes, limits, deadline, gates, reset_rst_n, reset_stream, reset_spi, bist,
         background, registers]


def play_variants(case, lanes):
    plays = [(label, timing, start, 0) for label, timing, start in variants(lanes)]
    nominal = plays[0][1]
    # every case must decide the same from any background the SRAM holds at power-up
    plays.append(("background ones", nominal, fm.MASK16, 0))
    if case.any_bist_fill:
        plays.append(("March ones", nominal, 0, fm.MASK16))
    runs = []
    for label, timing, start, fill in plays:
        run = Run(case, timing, start, fill)
        run.label = label
        runs.append(run)
    problems = check_agreement(case, runs)
    for run in runs:
        problems += reset_margins(run)
        problems += latency_problems(run)
        if run.chip.backend.most_pending < case.least_pending:
            problems.append("at most %d scheduler entries pending in %s, the case needs %d"
                            % (run.chip.backend.most_pending, run.label, case.least_pending))
    margins = deadline_margins(runs[0])
    if margins and min(margins) < 200:
        problems.append("a deadline margin of %.0f cycles is below 200" % min(margins))
    return runs, problems


def build(name_filter, lanes, out, check=False):
    failures = 0
    rows = []
    # the scenes alone are built only when named
    for builder in CASES + [scene for scene in SCENES if scene.__name__ in (name_filter or [])]:
        if name_filter and builder.__name__ not in name_filter:
            continue
        probe = Run(builder(None), variants(lanes)[0][1])
        case = builder(probe.chip.objects)
        runs, problems = play_variants(case, lanes)
        base = runs[0]
        lines = sum(1 for record in case.records if record[0] == "line")
        cycles = base.chip.time
        print("%-16s %4d lines %7.0f cycles %4d decisions%s" % (case.name, lines, cycles, len(base.decisions),
                                                                  "" if not problems else "  PROBLEMS"))
        for problem in problems:
            print("    " + problem)
        for fact in facts(base):
            print("    " + fact)
        failures += bool(problems)
        rows.append((case, base))
        if out and not problems:
            folder = os.path.join(out, case.name)
            files = {"stimulus.hex": stimulus_words(case, base.reads), "expected.hex": expected_words(case, runs)}
            if check:
                for name, words in files.items():
                    if read_hex(os.path.join(folder, name)) != words:
                        print("    %s/%s is out of date" % (case.name, name))
                        failures += 1
            else:
                os.makedirs(folder, exist_ok=True)
                for name, words in files.items():
                    write_hex(os.path.join(folder, name), words)
    return failures, rows


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    failures, _ = build(arguments.cases, arguments.lanes, arguments.out, arguments.check)
    if failures:
        print("%d case(s) failed" % failures)
        return 1
    print("all cases %s" % ("match the files" if arguments.check else "written"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
