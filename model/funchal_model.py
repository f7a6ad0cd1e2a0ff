# Funchal-SDE reference model

import collections
import heapq
import math

import numpy as np


COLUMNS = 256
CHANNELS = 4
SLOTS = 32
MAX_SIZE = 38
HISTORY = 16
GATES = 32
SCHEDULER_ENTRIES = 16
RUN_QUEUE = 4
COMMAND_QUEUE = 16
PIXEL_FIFO = 16
MIN_LEARN = 16
INVALID = -1
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# register map
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
THRESHOLD = 0x03
BACKGROUND = 0x04
FLIGHT = 0x05
LINE_TIME = 0x06
GATE_ENABLE = 0x07
GATE_ADDR = 0x08
GATE_DATA_HI = 0x09
GATE_DATA_LO = 0x0A
OBJECTS_CLOSED = 0x10
DECISIONS = 0x11
ABORTED_OVERSIZE = 0x12
LOST_OBJECTS = 0x13
SLOT_OVERFLOW = 0x14
SCHED_OVERFLOW = 0x15
DEADLINE_ABORTS = 0x16
PIXEL_ERRORS = 0x17
BIST_FAIL = 0x18
GATE_HEADER = 0x20

ID_VALUE = 0x46534445
COUNTERS = tuple(range(OBJECTS_CLOSED, PIXEL_ERRORS + 1))
RESET_VALUES = {
    CONTROL: 0x000000C0,
    THRESHOLD: 0x0000C040,
    BACKGROUND: 0x00008420,
    FLIGHT: 0x00004000,
    LINE_TIME: 0x0000012D,
    GATE_ENABLE: 0,
    GATE_ADDR: 0,
    GATE_DATA_HI: 0,
}
FIELD_MASKS = {
    CONTROL: 0xFF,
    THRESHOLD: 0xFFFF,
    BACKGROUND: 0xFFFF,
    FLIGHT: 0xFFFFFF,
    LINE_TIME: 0x3FF,
    GATE_ENABLE: MASK32,
    GATE_ADDR: 0x7F,
    GATE_DATA_HI: MASK32,
}
HEADER_MASK = 0x1FF


# Arithmetic helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def expand(code):
    segment = code >> 5
    mantissa = code & 0x1F
    if segment == 0:
        return mantissa
    return (32 + mantissa) << (segment - 1)


EXPAND = np.array([expand(code) for code in range(256)], dtype=np.int64)


# Background and mask

def threshold_line(value, mean, dev, k, offset, learning, clear_shift, mask_shift):
    v16 = value << 4
    diff = np.abs(v16 - mean)
    limit = ((dev * k) >> 2) + (offset << 4)
    raw = diff > limit
    if learning:
        shift = np.full(value.shape, 2, dtype=np.int64)
    else:
        shift = np.where(raw, mask_shift, clear_shift).astype(np.int64)
    mean_next = mean + ((v16 - mean) >> shift)
    dev_next = dev + ((diff - dev) >> shift)
    return raw, mean_next, dev_next


# Records

def run_sums(values, first):
    columns = np.arange(first, first + len(values), dtype=np.int64)
    s0 = int(values.sum())
    s1 = int((columns * values).sum())
    s2 = int((columns * columns * values).sum())
    return len(values), s0, s1 & MASK32, s2 & MASK32


def add_run(record, written, entry, ox, oy, y):
    n, s0, s1, s2 = entry
    base = list(record) if written else [0] * 8
    centred = s1 - ox * s0
    delta = [n, s0, centred, y * s0, s2 - 2 * ox * s1 + ox * ox * s0, y * y * s0, y * centred]
    words = [(base[w] + delta[w]) & MASK32 for w in range(7)]
    words.append((oy << 8) | ox)
    return words


def add_merge(survivor, written, absorbed, dx, dy, origin):
    n, s, sx, sy, sxx, syy, sxy = absorbed[:7]
    delta = [
        n,
        s,
        sx + dx * s,
        sy + dy * s,
        sxx + 2 * dx * sx + dx * dx * s,
        syy + 2 * dy * sy + dy * dy * s,
        sxy + dx * sy + dy * sx + dx * dy * s,
    ]
    base = list(survivor) if written else [0] * 8
    words = [(base[w] + delta[w]) & MASK32 for w in range(7)]
    words.append(origin)
    return words


# Transform

def transform(channel0, sums):
    n = channel0[0]
    s = channel0[1]
    sx = signed(channel0[2], 32)
    sy = signed(channel0[3], 32)
    sxx = channel0[4]
    syy = channel0[5]
    sxy = signed(channel0[6], 32)
    reciprocal = MASK32 // s if s else 0
    mx = (sx * reciprocal) >> 24
    my = (sy * reciprocal) >> 24
    mxx = (sxx * reciprocal) >> 24
    myy = (syy * reciprocal) >> 24
    mxy = (sxy * reciprocal) >> 24
    vxx = max(mxx - ((mx * mx) >> 8), 0)
    vyy = max(myy - ((my * my) >> 8), 0)
    vxy = mxy - ((mx * my) >> 8)
    t = (vxx + vyy) >> 1
    d = (vxx - vyy) >> 1
    q = math.isqrt(d * d + vxy * vxy)
    l1 = t + q
    l2 = max(t - q, 0)
    features = [n] + [total >> 7 for total in sums] + [math.isqrt(l1 << 4), math.isqrt(l2 << 4), vxy + 32768]
    return [min(max(feature, 0), MASK16) for feature in features], my


def deadline(t_close, last_y, my, flight, line_time):
    depth = max((last_y << 8) - my, 0)
    return t_close + flight - ((depth * line_time) >> 8)


# Gates

def polygon_hit(words, fa, fb):
    vertices = []
    for word in words:
        vertices.append((word & MASK16, (word >> 16) & MASK16))
        vertices.append(((word >> 32) & MASK16, (word >> 48) & MASK16))
    inside = False
    for i in range(8):
        xi, yi = vertices[i]
        xj, yj = vertices[(i + 1) % 8]
        if (yi > fb) == (yj > fb):
            continue
        left = (fa - xi) * (yj - yi)
        right = (fb - yi) * (xj - xi)
        if (left < right) if yj > yi else (left > right):
            inside = not inside
    return inside


def ellipse_hit(words, fa, fb):
    cx = words[0] & MASK16
    cy = (words[0] >> 16) & MASK16
    a = signed(words[1], 16)
    b = signed(words[1] >> 16, 16)
    c = signed(words[1] >> 32, 16)
    r = signed(words[2], 48)
    dx = fa - cx
    dy = fb - cy
    return a * ((dx * dx) >> 8) + b * ((dx * dy) >> 8) + c * ((dy * dy) >> 8) <= r


def gate_hit(header, words, features):
    fa = features[(header >> 1) & 7]
    fb = features[(header >> 4) & 7]
    if header & 1:
        return ellipse_hit(words, fa, fb)
    return polygon_hit(words, fa, fb)


def decide(features, enables, headers, table, default_action):
    return decide_gate(features, enables, headers, table, default_action)[0]


def decide_gate(features, enables, headers, table, default_action):
    for gate in range(GATES):
        if (enables >> gate) & 1 and gate_hit(headers[gate], table[4 * gate:4 * gate + 4], features):
            return (headers[gate] >> 7) & 3, gate
    return default_action, None


def polygon_words(vertices):
    points = list(vertices) + [vertices[-1]] * (8 - len(vertices))
    words = []
    for k in range(4):
        x0, y0 = points[2 * k]
        x1, y1 = points[2 * k + 1]
        words.append((y1 << 48) | (x1 << 32) | (y0 << 16) | x0)
    return words


def ellipse_words(cx, cy, a, b, c, r):
    word0 = (cy << 16) | cx
    word1 = ((c & MASK16) << 32) | ((b & MASK16) << 16) | (a & MASK16)
    word2 = r & ((1 << 48) - 1)
    return [word0, word1, word2, 0]


def header(kind, feature_a, feature_b, action):
    return (action << 7) | (feature_b << 4) | (feature_a << 1) | kind


# Timing estimates

class Timing:
    """Core-cycle estimates of the parts of the pipeline the model does not hold cycle by cycle."""

    def __init__(self, **changes):
        self.pixel = 10.0 / 8.51
        self.front = 6.0
        self.fifo_room = 3.0
        self.restart = 12.0
        self.spi_frame = 5100.0 / 8.51
        self.spi_effect = 4750.0 / 8.51 + 6.0
        self.spi_capture = 750.0 / 8.51 + 4.0
        self.reset_to_frame = 1000.0 / 8.51
        self.entry = 4.0
        self.update = 8.0
        self.merge = 16.0
        self.readout = 8.0
        self.transform = 56.0
        self.insert = 2.0
        self.gate = 134.0
        self.result = 140.0
        self.eval_cycles = 144.0
        self.abort = 4.0
        self.output = 6.0
        self.rst_pulse = 24.0
        self.restore_wait = 620.0
        self.bist = 6800.0
        for name, value in changes.items():
            if not hasattr(self, name):
                raise AttributeError(name)
            setattr(self, name, value)


# Pixel FIFO

class PixelPort:
    """The pixel FIFO as the camera fills it and the core empties it, line by line."""

    def __init__(self, timing):
        self.timing = timing
        self.reads = collections.deque()
        self.core_free = -math.inf
        self.end_written = -math.inf
        self.damage_next = False
        self.lags = []

    def _room(self, time):
        # the writer sees a read a few pixel clock edges after it, through the pointer synchronizer
        while self.reads and self.reads[0] + self.timing.fifo_room <= time:
            self.reads.popleft()
        return len(self.reads) < PIXEL_FIFO

    def _next_room(self, start, time):
        if self._room(time):
            return time
        free = self.reads[0] + self.timing.fifo_room
        return start + math.ceil((free - start) / self.timing.pixel) * self.timing.pixel

    def take(self, start, pixels):
        """Write one camera line; return None when it is dropped whole, else (first column time, columns, damaged)."""
        timing = self.timing
        if not self._room(start) or self.end_written > start:
            self.damage_next = True
            return None
        damaged = self.damage_next
        self.damage_next = False
        read = self.core_free - 1.0
        first = None
        stored = min(pixels, COLUMNS)
        ended = start + pixels * timing.pixel
        for column in range(stored):
            time = start + column * timing.pixel
            if not self._room(time):
                stored = column
                damaged = True
                ended = self._next_room(start, time)
                break
            read = max(read + 1.0, time + timing.front)
            if first is None:
                first = read
            self.reads.append(read)

        # the line-end word, read in the line-end cycle or at the first column it leaves empty
        ended = self._next_room(start, ended)
        self.end_written = ended
        read = max(read + 1.0, ended + timing.front)
        self.reads.append(read)
        self.core_free = read + (COLUMNS - stored) + 1.0
        self.lags.append(first - start - timing.front)
        return first, stored, damaged


# Labeller state

class Slot:
    def __init__(self):
        self.state = "free"
        self.ox = 0
        self.oy = 0
        self.xmin = 0
        self.xmax = 0
        self.ymin = 0
        self.seen = False
        self.cont = False
        self.oversize = False
        self.lost = False
        self.free_line = 0
        self.release = 0.0


class RecordPipe:
    """Command queue, run data queue, record port A and the transform input buffer."""

    def __init__(self, timing):
        self.timing = timing
        self.port_free = 0.0
        self.buffer_free = 0.0
        self.transform_free = 0.0
        self.queued = []
        self.most_runs_waiting = 0

    def _waiting(self, time):
        self.queued = [item for item in self.queued if item[0] > time]
        return len(self.queued), sum(1 for item in self.queued if item[1])

    def _start(self, time, busy, run):
        start = max(time, self.port_free)
        self.port_free = start + busy
        self.queued.append((start, run))
        return start

    def push_run(self, time):
        commands, runs = self._waiting(time)
        if runs >= RUN_QUEUE or commands >= COMMAND_QUEUE:
            return False
        start = self._start(time, self.timing.update, True)
        self.most_runs_waiting = max(self.most_runs_waiting, runs + (start > time))
        return True

    def push_merge(self, time):
        commands, _ = self._waiting(time)
        if commands >= COMMAND_QUEUE:
            return False
        self._start(time, self.timing.merge, False)
        return True

    def line_end(self, time, count):
        cursor = self._start(time, 1.0, False)
        finished = []
        for _ in range(count):
            read = max(cursor, self.buffer_free)
            done = read + self.timing.readout
            taken = max(done, self.transform_free)
            self.buffer_free = taken
            self.transform_free = taken + self.timing.transform
            finished.append((done, self.transform_free + self.timing.insert))
            cursor = done
        self.port_free = max(self.port_free, cursor)
        return finished


# Scheduler, gate engine and decision port

class Backend:
    def __init__(self, chip):
        self.chip = chip
        self.timing = chip.timing
        self.now = 0.0
        self.events = []
        self.sequence = 0
        self.scheduler = []
        self.engine_free = 0.0
        self.engine_until = 0.0
        self.engine_enables = 0
        self.fifo_last = -1e9
        self.most_pending = 0

    def push(self, time, kind, payload):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, kind, payload))

    def gates_in_use(self, time):
        return self.engine_enables if time < self.engine_until else 0

    def reset(self, time):
        self.advance(time)
        self.events = []
        self.scheduler = []
        self.engine_free = time
        self.engine_until = time
        self.engine_enables = 0
        self.fifo_last = time

    def advance(self, target):
        while True:
            event_time = self.events[0][0] if self.events else math.inf
            issue_time = math.inf
            if self.scheduler:
                issue_time = max(self.engine_free, min(entry["inserted"] for entry in self.scheduler) + 1.0)
            time = min(event_time, issue_time)
            if time > target:
                break
            self.now = time
            if issue_time < event_time:
                self._issue(time)
            else:
                _, _, kind, payload = heapq.heappop(self.events)
                getattr(self, "_on_" + kind)(time, payload)
        self.now = max(self.now, target)

    def _decide(self, time, obj, action, path):
        out = max(time + self.timing.output, self.fifo_last + 2.0)
        self.fifo_last = out
        self.push(out, "out", (obj, action, path))

    def _on_readout(self, time, obj):
        self.chip.count(OBJECTS_CLOSED)

    def _on_arrive(self, time, obj):
        if obj["abort"]:
            self.chip.count(ABORTED_OVERSIZE if obj["abort"] == "oversize" else LOST_OBJECTS)
            self._decide(time + self.timing.abort, obj, self.chip.abort_action(), obj["abort"])
        elif len(self.scheduler) >= SCHEDULER_ENTRIES:
            self.chip.count(SCHED_OVERFLOW)
            self._decide(time + self.timing.abort, obj, self.chip.abort_action(), "scheduler")
        else:
            obj["inserted"] = time
            self.scheduler.append(obj)
            self.most_pending = max(self.most_pending, len(self.scheduler))

    def _issue(self, time):
        head = min(self.scheduler, key=lambda entry: (entry["deadline"], entry["inserted"], entry["tag_order"]))
        ties = [entry for entry in self.scheduler if entry["deadline"] == head["deadline"]]
        if len(ties) > 1:
            self.chip.notes.append("equal deadlines pending")
        self.scheduler.remove(head)
        margin = head["deadline"] - time - self.timing.eval_cycles
        head["margin"] = margin
        if margin < 0:
            self.chip.count(DEADLINE_ABORTS)
            self._decide(time + self.timing.abort, head, self.chip.abort_action(), "deadline")
            self.engine_free = time + 1.0
            return
        chip = self.chip
        action, gate = decide_gate(head["features"], chip.gate_enable, chip.headers, chip.gate_table,
                                   chip.default_action())
        head["gate"] = gate
        self.engine_enables = chip.gate_enable
        self.engine_until = time + self.timing.gate
        self.engine_free = time + self.timing.gate
        self._decide(time + self.timing.result - self.timing.output, head, action, "gates")

    def _on_out(self, time, payload):
        obj, action, path = payload
        self.chip.count(DECISIONS)
        self.chip.decisions.append({
            "time": time,
            "byte": (action << 6) | obj["tag"],
            "tag": obj["tag"],
            "action": action,
            "path": path,
            "close": obj["close"],
            "epoch": obj["epoch"],
            "object": obj,
        })


# Chip

class Chip:
    """Funchal-SDE at line granularity, with the back end timed by estimates."""

    def __init__(self, timing=None, background_start=0, bist_fill=0):
        self.timing = timing or Timing()
        self.bist_fill = bist_fill
        self.time = 0.0
        self.epoch = 0
        self.notes = []
        self.decisions = []
        self.objects = []
        self.lines = []
        self.resets = []

        # memories keep their contents through rst_n
        self.mean = np.full(COLUMNS, background_start, dtype=np.int64)
        self.dev = np.full(COLUMNS, background_start, dtype=np.int64)
        self.history = np.zeros(COLUMNS, dtype=np.int64)
        self.label = np.full(COLUMNS, INVALID, dtype=np.int64)
        self.overflow = np.zeros(COLUMNS, dtype=bool)
        self.parity = np.zeros(COLUMNS, dtype=np.int64)
        self.delay = np.zeros((HISTORY, COLUMNS, CHANNELS), dtype=np.int64)
        self.records = [[[0] * 8 for _ in range(CHANNELS)] for _ in range(SLOTS)]
        self.gate_table = [0] * (4 * GATES)

        self.counters = {address: 0 for address in COUNTERS}
        self._reset_registers()
        self.backend = Backend(self)
        self._reset_stream()
        self.control_hold = False
        self.bist_hold = False
        self.rst_rise = 0.0
        self.pixel_stopped = False
        self.cut = None

    # registers

    def _reset_registers(self):
        self.registers = dict(RESET_VALUES)
        self.headers = [0] * GATES
        self.refused = False
        self.bist_done = False
        self.bist_fail = False
        for address in COUNTERS:
            self.counters[address] = 0

    @property
    def gate_enable(self):
        return self.registers[GATE_ENABLE]

    def default_action(self):
        return (self.registers[CONTROL] >> 4) & 3

    def abort_action(self):
        return (self.registers[CONTROL] >> 6) & 3

    def learn_lines(self):
        return max(self.registers[BACKGROUND] & 0xFF, MIN_LEARN)

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, MASK32)

    def held(self, time=None):
        time = self.time if time is None else time
        return self.control_hold or self.bist_hold or self.acknowledge_pending or time < self.pixel_release

    def status(self, time=None):
        learning = self.lines_since_reset < self.learn_lines()
        return (int(self.bist_done) | (int(self.bist_fail) << 1) | (int(self.refused) << 2)
                | (int(self.held(time)) << 3) | (int(learning) << 4))

    def _gate_locked(self, gate, time):
        busy = self.gate_enable | self.backend.gates_in_use(time)
        return bool((busy >> gate) & 1)

    def _write(self, address, data, time):
        self.backend.advance(time)
        data &= MASK32
        if address in FIELD_MASKS:
            self.registers[address] = data & FIELD_MASKS[address]
            if address == CONTROL:
                self._control_changed(time)
        elif address == STATUS:
            if data & 4:
                self.refused = False
        elif address == GATE_DATA_LO:
            where = self.registers[GATE_ADDR]
            if self._gate_locked(where >> 2, time):
                self.refused = True
            else:
                self.gate_table[where] = (self.registers[GATE_DATA_HI] << 32) | data
            self.registers[GATE_ADDR] = (where + 1) & 0x7F
        elif GATE_HEADER <= address < GATE_HEADER + GATES:
            gate = address - GATE_HEADER
            if self._gate_locked(gate, time):
                self.refused = True
            else:
                self.headers[gate] = data & HEADER_MASK
        elif address in self.counters:
            self.counters[address] = 0

    def _read(self, address, time):
        self.backend.advance(time)
        if address == ID:
            return ID_VALUE
        if address in FIELD_MASKS:
            return self.registers[address]
        if address == STATUS:
            return self.status(time)
        if address == GATE_DATA_LO:
            where = self.registers[GATE_ADDR]
            word = self.gate_table[where]
            self.registers[GATE_DATA_HI] = word >> 32
            self.registers[GATE_ADDR] = (where + 1) & 0x7F
            return word & MASK32
        if address in self.counters:
            return self.counters[address]
        if address == BIST_FAIL:
            return 0
        if GATE_HEADER <= address < GATE_HEADER + GATES:
            return self.headers[address - GATE_HEADER]
        return 0

    def _control_changed(self, time):
        hold = bool(self.registers[CONTROL] & 3)
        if hold and not self.control_hold:
            self.stream_reset(time)
        self.control_hold = hold

    # host accesses, timed as the testbench drives them

    def spi_write(self, address, data):
        start = self.time
        self._write(address, data, start + self.timing.spi_effect)
        self.time = start + self.timing.spi_frame

    def spi_read(self, address):
        start = self.time
        value = self._read(address, start + self.timing.spi_capture)
        self.time = start + self.timing.spi_frame
        return value

    def wait(self, cycles):
        self.time += cycles
        self.backend.advance(self.time)

    def drain(self):
        self.backend.advance(self.time)
        while self.backend.events or self.backend.scheduler:
            self.backend.advance(self.backend.now + 500.0)
        self.time = max(self.time, self.backend.now)

    # resets

    def _reset_stream(self):
        self.line_count = 0
        self.lines_since_reset = 0
        self.line_index = 0
        self.line_start = 0.0
        self.slots = [Slot() for _ in range(SLOTS)]
        self.alias = list(range(SLOTS))
        self.written = [False] * SLOTS
        self.stale = [False] * SLOTS
        self.pending = None
        self.sequence = 0
        self.pipe = RecordPipe(self.timing)
        self.port = PixelPort(self.timing)
        self.damage = []
        self.acknowledge_pending = False
        self.pixel_release = -math.inf
        self.epoch += 1

    def stream_reset(self, time):
        self.resets.append(time)
        self.backend.reset(time)
        self._reset_stream()

        # the pixel domain acknowledges only on pix_clk edges, and drops the line it was cut in
        if self.pixel_stopped:
            self.acknowledge_pending = True
            self.cut = None

    def rst_n(self, time):
        self.resets.append(time)
        self.rst_rise = time + self.timing.rst_pulse
        self.backend.reset(time)
        self._reset_stream()
        self._reset_registers()
        self.control_hold = False
        self.bist_hold = False

    def bist(self, time, fill=0):
        self.stream_reset(time)
        self.registers[GATE_ENABLE] = 0
        self.bist_hold = True
        self.mean[:] = fill
        self.dev[:] = fill
        self.history[:] = 0
        self.label[:] = INVALID
        self.overflow[:] = False
        self.delay[:] = 0
        self.records = [[[0] * 8 for _ in range(CHANNELS)] for _ in range(SLOTS)]
        self.gate_table = [0] * (4 * GATES)
        self.bist_done = True

    # pixel clock

    def pixel_pause(self, picoseconds):
        self.time += picoseconds / 1000.0 / 8.51

    def pixel_restart(self):
        self.pixel_stopped = False
        if self.acknowledge_pending:
            self.acknowledge_pending = False
            self.pixel_release = self.time + self.timing.restart
        cut = self.cut
        self.cut = None
        if cut is not None:
            codes, pixels = cut
            self.line(codes, 1, pixels)

    # pixel stream

    def line(self, codes, gap=1, pixels=256, event=None, column=0):
        """Play one camera line; event is None, 'rst_n', 'pixel_reset', 'pipeline_reset', 'bist', 'spi_abort' or
        'stop', which stops pix_clk after the line's pixels with pix_lval high."""
        timing = self.timing
        if event == "stop":
            self.cut = (codes, pixels)
            self.pixel_stopped = True
            self.time += pixels * timing.pixel
            return self.time
        if event in ("pixel_reset", "pipeline_reset"):
            self.time = max(self.time, self.time + timing.spi_effect - 6.0 - (column + 1) * timing.pixel)
        start = self.time
        self.time = start + (pixels + gap) * timing.pixel
        codes = np.array(codes, dtype=np.int64).reshape(COLUMNS, CHANNELS)
        if pixels < COLUMNS:
            codes[pixels:, :] = 0

        if event in ("rst_n", "pixel_reset", "pipeline_reset", "bist"):
            hit = start + column * timing.pixel + timing.front
            if not self.held(start):
                self._front_end(codes, start, columns=column)
            if event == "rst_n":
                self.rst_n(hit)
                self.time = max(self.time, hit + timing.rst_pulse)
            elif event == "bist":
                self.bist(hit, self.bist_fill)
                done = hit + timing.bist
                self.backend.advance(done)
                self.rst_n(done)
                self.time = max(self.time, done + timing.rst_pulse)
            else:
                self._write(CONTROL, 1 if event == "pixel_reset" else 2, hit)
                self.spi_write(CONTROL, RESET_VALUES[CONTROL])
                self.wait(timing.restore_wait)
            return start
        if self.held(start):
            return start

        # a line that loses pixels counts once, and its columns from the first lost one are zero
        taken = self.port.take(start, pixels)
        if taken is None or taken[2] or pixels != COLUMNS:
            self.count(PIXEL_ERRORS)
        if taken is None:
            self.notes.append("line dropped whole")
            return start
        first, stored, damaged = taken
        codes[stored:, :] = 0
        if damaged:
            self.notes.append("line damaged")
        self._front_end(codes, first - timing.front, damaged=damaged)
        return start

    def _front_end(self, codes, start, columns=COLUMNS, damaged=False):
        part = slice(0, columns)
        line = self.line_count
        lss = self.lines_since_reset
        background = self.registers[BACKGROUND]
        threshold = self.registers[THRESHOLD]
        trigger = (self.registers[CONTROL] >> 2) & 3
        learning = lss < self.learn_lines()

        value = EXPAND[codes[:, trigger]]
        raw, mean, dev = threshold_line(value, self.mean, self.dev, (threshold >> 12) & 0xF, threshold & 0xFFF,
                                        learning, (background >> 8) & 0xF, (background >> 12) & 0xF)
        mask = raw & (not learning)
        word = self.history.copy()
        delayed = ((word >> 15) & 1).astype(bool)
        below = ((word >> 14) & 1).astype(bool)
        if lss < HISTORY:
            delayed[:] = False
        self.mean[part] = mean[part]
        self.dev[part] = dev[part]
        self.history[part] = ((word[part] << 1) & MASK16) | mask[part]
        delayed_codes = self.delay[line % HISTORY].copy()
        self.delay[line % HISTORY, part] = codes[part]
        if columns < COLUMNS:
            return

        # damaged flags travel with the delayed mask
        self.damage.append(damaged)
        labelled = self.line_index - HISTORY
        beside = any(self.damage[index] for index in (labelled - 1, labelled, labelled + 1) if index >= 0)

        self.line_start = start + self.timing.front
        self._label(delayed, below, EXPAND[delayed_codes], line, lss, beside)
        self.line_count = (line + 1) & 0xFF
        self.lines_since_reset = min(lss + 1, 255)
        self.line_index += 1

    # labeller

    def _column_time(self, column):
        return self.line_start + column * self.timing.pixel

    def _free(self, slot):
        state = self.slots[slot]
        if state.state == "free":
            return True
        if state.state in ("closed", "aliased"):
            return self.line_index >= state.free_line and self.line_start >= state.release
        return False

    def _allocate(self, column, line):
        for number in range(SLOTS):
            if self._free(number):
                slot = self.slots[number]
                slot.state = "live"
                slot.ox = column
                slot.oy = line
                slot.xmin = column
                slot.xmax = column
                slot.ymin = self.line_index
                slot.seen = False
                slot.cont = False
                slot.oversize = False
                slot.lost = self.stale[number]
                self.alias[number] = number
                return number
        return INVALID

    def _check_size(self, slot):
        if slot.xmax - slot.xmin + 1 > MAX_SIZE or self.line_index - slot.ymin + 1 > MAX_SIZE:
            slot.oversize = True

    def _flush(self, time, line):
        if self.pending is None:
            return
        number, sums = self.pending
        self.pending = None
        self.stats["entries"] += 1
        slot = self.slots[number]
        if not self.pipe.push_run(time + self.timing.entry):
            slot.lost = True
            self.notes.append("run entry dropped")
            return
        y = (line - slot.oy) & 0xFF
        for channel in range(CHANNELS):
            self.records[number][channel] = add_run(self.records[number][channel], self.written[number],
                                                    sums[channel], slot.ox, slot.oy, y)
        self.written[number] = True

    def _retire(self, number, state):
        slot = self.slots[number]
        slot.state = state
        slot.free_line = self.line_index + 2
        slot.release = -math.inf

    def _absorb(self, survivor, absorbed, time, line):
        # the line entry stays pending, and moves to the survivor with the absorbed object
        if self.pending is not None and self.pending[0] == absorbed:
            self.pending = (survivor, self.pending[1])
        keep = self.slots[survivor]
        gone = self.slots[absorbed]
        self.stats["merges"] += 1
        if self.pipe.push_merge(time + self.timing.entry):
            dx = gone.ox - keep.ox
            dy = signed(gone.oy - keep.oy, 8)
            origin = (keep.oy << 8) | keep.ox
            for channel in range(CHANNELS):
                self.records[survivor][channel] = add_merge(self.records[survivor][channel], self.written[survivor],
                                                            self.records[absorbed][channel], dx, dy, origin)
            self.written[survivor] = True
            self.written[absorbed] = False
            self.stale[absorbed] = False
        else:
            # the absorbed words stay written, so every later owner is lost until they are cleared
            keep.lost = True
            self.stale[absorbed] = True
            self.notes.append("object merge dropped")
        self.alias[absorbed] = survivor
        for number in range(SLOTS):
            if self.alias[number] == absorbed:
                self.alias[number] = survivor
        keep.xmin = min(keep.xmin, gone.xmin)
        keep.xmax = max(keep.xmax, gone.xmax)
        keep.ymin = min(keep.ymin, gone.ymin)
        keep.seen |= gone.seen
        keep.cont |= gone.cont
        keep.oversize |= gone.oversize
        keep.lost |= gone.lost
        self._check_size(keep)
        self._retire(absorbed, "aliased")

    def _label(self, mask, below, values, line, lss, beside=False):
        current = (self.parity == ((line - 1) & 1)) & (lss >= 1)
        previous = np.where(current & (self.label >= 0), self.label, INVALID)
        overflow_above = current & self.overflow
        written = np.full(COLUMNS, INVALID, dtype=np.int64)
        overflow = np.zeros(COLUMNS, dtype=bool)
        self.stats = {"entries": 0, "closes": 0, "merges": 0, "runs": 0}
        self.pending = None

        edges = np.flatnonzero(np.diff(np.concatenate(([0], mask.astype(np.int8), [0]))))
        for first, stop in zip(edges[0::2], edges[1::2]):
            last = stop - 1
            self.stats["runs"] += 1
            run = None
            provisional = False
            tainted = False
            for column in range(first, last + 1):
                for neighbour in (column - 1, column, column + 1):
                    if neighbour < 0 or neighbour >= COLUMNS:
                        continue
                    tainted |= bool(overflow_above[neighbour])
                    if previous[neighbour] < 0:
                        continue
                    other = self.alias[previous[neighbour]]
                    if run is None:
                        run = other
                    elif other == run:
                        continue
                    elif run == INVALID:
                        run = other
                    elif provisional:
                        self.alias[run] = other
                        self._retire(run, "aliased")
                        run = other
                        provisional = False
                    else:
                        self._absorb(run, other, self._column_time(column), line)
                if run is None:
                    run = self._allocate(column, line)
                    provisional = run != INVALID
                written[column] = run
                if run == INVALID:
                    overflow[column] = True
                    tainted = True

            end_time = self._column_time(last)
            if run == INVALID:
                self.count(SLOT_OVERFLOW)
                continue
            slot = self.slots[run]
            if tainted:
                slot.lost = True
                self.notes.append("overflow column joined")
            if beside:
                slot.lost = True
                self.notes.append("run beside a damaged line")
            slot.seen = True
            if below[max(first - 1, 0):last + 2].any():
                slot.cont = True
            slot.xmin = min(slot.xmin, int(first))
            slot.xmax = max(slot.xmax, int(last))
            self._check_size(slot)
            if slot.oversize:
                continue
            sums = [run_sums(values[first:last + 1, channel], int(first)) for channel in range(CHANNELS)]
            if self.pending is not None and self.pending[0] == run:
                merged = []
                for old, new in zip(self.pending[1], sums):
                    merged.append((old[0] + new[0], old[1] + new[1], (old[2] + new[2]) & MASK32,
                                   (old[3] + new[3]) & MASK32))
                self.pending = (run, merged)
            else:
                self._flush(end_time, line)
                self.pending = (run, sums)

        end_time = self._column_time(COLUMNS)
        self._flush(end_time, line)
        self.label = written
        self.overflow = overflow
        self.parity[:] = line & 1
        self._line_end(end_time, line)

    def _line_end(self, time, line):
        closing = []
        for number, slot in enumerate(self.slots):
            if slot.state != "live":
                continue
            if not (slot.seen and slot.cont):
                closing.append(number)
            slot.seen = False
            slot.cont = False
        self.stats["closes"] = len(closing)
        stats = dict(self.stats)
        stats["index"] = self.line_index
        stats["budget"] = 8 * stats["entries"] + 8 * stats["closes"] + 16 * stats["merges"]
        stats["open"] = sum(1 for slot in self.slots if slot.state == "live") - len(closing)
        stats["busy_slots"] = sum(1 for number in range(SLOTS) if not self._free(number))
        self.lines.append(stats)

        t_close = int(time)
        finished = self.pipe.line_end(time, len(closing))
        for number, (read, ready) in zip(closing, finished):
            slot = self.slots[number]
            slot.state = "closed"
            slot.free_line = self.line_index + 2
            slot.release = read
            words = [list(channel) for channel in self.records[number]]
            self.written[number] = False
            self.stale[number] = False
            features, my = transform(words[0], [words[channel][1] for channel in range(CHANNELS)])
            last_y = (line - slot.oy) & 0xFF
            abort = "oversize" if slot.oversize else ("lost" if slot.lost else "")
            obj = {
                "tag": self.sequence,
                "tag_order": len(self.objects),
                "slot": number,
                "close": self.line_index,
                "epoch": self.epoch,
                "xmin": slot.xmin,
                "xmax": slot.xmax,
                "ymin": slot.ymin,
                "height": self.line_index - slot.ymin + 1,
                "features": features,
                "t_close": t_close,
                "deadline": deadline(t_close, last_y, my, self.registers[FLIGHT], self.registers[LINE_TIME]),
                "abort": abort,
            }
            self.sequence = (self.sequence + 1) & 63
            self.objects.append(obj)
            self.backend.push(read, "readout", obj)
            self.backend.push(ready, "arrive", obj)
