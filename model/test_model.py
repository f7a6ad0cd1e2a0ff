# Funchal-SDE reference model tests

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import funchal_model as fm


BACKGROUND = (0x40, 0x50, 0x48, 0x44)


def object_record(pixels, ox, oy):
    """Words 0 to 6 summed pixel by pixel, relative to the origin."""
    words = [0] * 7
    for (line, column), value in pixels.items():
        x = column - ox
        y = line - oy
        for w, term in enumerate((1, value, x * value, y * value, x * x * value, y * y * value, x * y * value)):
            words[w] += term
    return [word & fm.MASK32 for word in words]


def record_by_runs(pixels, ox, oy):
    record = [0] * 8
    written = False
    for line in sorted({line for line, _ in pixels}):
        columns = sorted(column for row, column in pixels if row == line)
        runs = [[columns[0]]]
        for column in columns[1:]:
            if column == runs[-1][-1] + 1:
                runs[-1].append(column)
            else:
                runs.append([column])
        for run in runs:
            values = np.array([pixels[(line, column)] for column in run], dtype=np.int64)
            record = fm.add_run(record, written, fm.run_sums(values, run[0]), ox, oy, line - oy)
            written = True
    return record


def play(paint, lines, chip=None, learn=0x8410):
    """Run a scene through a chip; paint(line) returns {column: code} for the trigger and other channels."""
    chip = chip or fm.Chip()
    chip.spi_write(fm.BACKGROUND, learn)
    chip.spi_write(fm.THRESHOLD, 0x8028)
    chip.spi_write(fm.CONTROL, 0xD0)
    for line in range(lines):
        codes = np.tile(np.array(BACKGROUND, dtype=np.int64), (fm.COLUMNS, 1))
        for column, code in paint(line).items():
            codes[column, :] = code
        chip.line(codes)
    chip.drain()
    return chip


def shape(rows, first_line, first_column, code=0xD0):
    """Scene from strings, '#' marking object pixels."""
    def paint(line):
        row = line - first_line
        if 0 <= row < len(rows):
            return {first_column + x: code for x, mark in enumerate(rows[row]) if mark == "#"}
        return {}
    return paint


# Pixel expansion

def test_expand_segments():
    assert [fm.expand(code) for code in (0x00, 0x1F, 0x20, 0x3F, 0x40, 0x7F, 0xFF)] == [0, 31, 32, 63, 64, 252, 4032]
    values = [fm.expand(code) for code in range(256)]
    assert values == sorted(values)


# Background and mask

def test_shift_rounds_towards_minus_infinity():
    value = np.array([0], dtype=np.int64)
    mean = np.array([100], dtype=np.int64)
    dev = np.array([60000], dtype=np.int64)
    raw, mean_next, dev_next = fm.threshold_line(value, mean, dev, 12, 64, False, 4, 8)
    assert not raw[0]
    assert mean_next[0] == 93
    assert dev_next[0] == 60000 + ((100 - 60000) >> 4)


def test_learning_uses_shift_two():
    value = np.array([64], dtype=np.int64)
    _, mean_next, dev_next = fm.threshold_line(value, np.array([0]), np.array([0]), 12, 64, True, 4, 8)
    assert mean_next[0] == 1024 >> 2
    assert dev_next[0] == 1024 >> 2


def test_mask_needs_difference_above_limit():
    mean = np.array([1024, 1024], dtype=np.int64)
    dev = np.array([100, 100], dtype=np.int64)
    limit = ((100 * 8) >> 2) + (40 << 4)
    value = np.array([(1024 + limit) >> 4, (1024 + limit + 16) >> 4], dtype=np.int64)
    raw, _, _ = fm.threshold_line(value, mean, dev, 8, 40, False, 4, 8)
    assert list(raw) == [False, True]


# Records

def test_runs_add_up_to_the_record():
    rng = np.random.default_rng(3)
    pixels = {(10 + y, 200 + x): int(fm.EXPAND[rng.integers(0x80, 0x100)])
              for y in range(12) for x in range(30) if (x + 2 * y) % 5}
    ox = min(column for line, column in pixels if line == 10)
    assert record_by_runs(pixels, ox, 10)[:7] == object_record(pixels, ox, 10)
    assert record_by_runs(pixels, ox, 10)[7] == (10 << 8) | ox


def test_merge_translates_the_absorbed_record():
    upper = {(5 + y, 20 + x): 300 + 7 * x for y in range(4) for x in range(6)}
    lower = {(7 + y, 12 + x): 900 - 5 * y for y in range(5) for x in range(4)}
    survivor = record_by_runs(upper, 20, 5)
    absorbed = record_by_runs(lower, 12, 7)
    merged = fm.add_merge(survivor, True, absorbed, 12 - 20, 7 - 5, (5 << 8) | 20)
    assert merged[:7] == object_record({**upper, **lower}, 20, 5)


def test_largest_object_word_six():
    def word6(side):
        return 4032 * (side * (side - 1) // 2) ** 2
    assert word6(38) < 2 ** 31 < word6(39)


# Transform

def test_transform_of_a_square():
    pixels = {(y, x): 1024 for y in range(3) for x in range(3)}
    words = object_record(pixels, 0, 0)
    features, my = fm.transform(words, [9216, 0, 0, 0])
    assert features == [9, 72, 0, 0, 0, 52, 52, 32769]
    assert my == 255


def test_transform_of_a_rectangle():
    pixels = {(y, x): 512 for y in range(8) for x in range(10)}
    features, _ = fm.transform(object_record(pixels, 0, 0), [40960, 30720, 0, 0])
    assert features[:3] == [80, 320, 240]
    assert features[5:7] == [184, 146]


def test_transform_of_an_empty_record():
    features, my = fm.transform([0] * 8, [0, 0, 0, 0])
    assert features == [0] * 7 + [32768] and my == 0


def test_tilt_separates_mirror_images():
    band = {(y, x): 1024 for y in range(10) for x in range(10) if abs(x - y) <= 1}
    mirror = {(y, 9 - x): value for (y, x), value in band.items()}
    falling, _ = fm.transform(object_record(band, 0, 0), [0, 0, 0, 0])
    rising, _ = fm.transform(object_record(mirror, 9, 0), [0, 0, 0, 0])
    assert falling[5] == rising[5]
    assert falling[7] > 32768 > rising[7]


def test_deadline_subtracts_the_centroid_depth():
    assert fm.deadline(1000, 9, 4 * 256, 3500, 302) == 1000 + 3500 - ((5 * 256 * 302) >> 8)
    assert fm.deadline(1000, 0, 100, 3500, 302) == 4500


# Gates

def test_polygon_box_is_half_open():
    words = fm.polygon_words([(10, 20), (11, 20), (11, 21), (10, 21)])
    assert fm.polygon_hit(words, 10, 20)
    assert not any(fm.polygon_hit(words, fa, fb) for fa, fb in ((11, 20), (10, 21), (9, 20), (10, 19)))


def test_polygon_with_fewer_vertices():
    words = fm.polygon_words([(0, 0), (100, 0), (0, 100)])
    assert fm.polygon_hit(words, 20, 20)
    assert not fm.polygon_hit(words, 60, 60)


def test_concave_polygon():
    notch = [(0, 0), (100, 0), (100, 100), (50, 40), (0, 100)]
    words = fm.polygon_words(notch)
    assert fm.polygon_hit(words, 10, 50)
    assert not fm.polygon_hit(words, 50, 80)


def test_ellipse_gate_boundary():
    words = fm.ellipse_words(1000, 2000, 256, 0, 256, 256 * 100)
    assert fm.ellipse_hit(words, 1160, 2000)
    assert fm.ellipse_hit(words, 1000, 1840)
    assert not fm.ellipse_hit(words, 1161, 2000)
    assert not fm.ellipse_hit(words, 1000, 2161)


def test_tilted_ellipse_gate():
    words = fm.ellipse_words(1000, 1000, 256, -400, 256, 256 * 100)
    assert fm.ellipse_hit(words, 1100, 1100)
    assert not fm.ellipse_hit(words, 1100, 900)


def test_lowest_enabled_gate_wins():
    everything = fm.polygon_words([(0, 0), (65535, 0), (65535, 65535), (0, 65535)])
    headers = [fm.header(0, 0, 1, 2), fm.header(0, 0, 1, 3)] + [0] * 30
    table = everything + everything + [0] * 120
    features = [5, 5, 0, 0, 0, 0, 0, 0]
    assert fm.decide(features, 0x3, headers, table, 1) == 2
    assert fm.decide(features, 0x2, headers, table, 1) == 3
    assert fm.decide(features, 0x0, headers, table, 1) == 1


# Labeller through the whole chip

def test_object_closes_at_its_last_line():
    chip = play(shape(["####", "####", "##"], 20, 50), 60)
    assert [obj["close"] for obj in chip.objects] == [22 + fm.HISTORY]
    assert [decision["byte"] for decision in chip.decisions] == [0x40]


def test_u_shape_merges_into_one_object():
    rows = ["##...##", "##...##", "##...##", "#######"]
    chip = play(shape(rows, 20, 100), 60)
    assert len(chip.objects) == 1
    assert chip.objects[0]["features"][0] == 19
    assert sum(line["merges"] for line in chip.lines) == 1


def test_run_starting_left_of_its_parent():
    rows = ["....####", "########", "########"]
    chip = play(shape(rows, 20, 100), 60)
    assert len(chip.objects) == 1
    assert chip.objects[0]["features"][0] == 20
    assert sum(line["merges"] for line in chip.lines) == 0


def test_absorbed_slot_free_two_lines_later():
    rows = [
        "#######.......",
        "##....#.......",
        "##.##.#.......",
        "##.####.......",
        "#######.......",
        "..........##..",
        "..........##..",
    ]
    chip = play(shape(rows, 20, 100), 60)
    slots = {obj["xmin"]: obj["slot"] for obj in chip.objects}
    assert len(chip.objects) == 2
    assert slots[110] == 0


def test_absorbed_slot_not_free_on_the_next_line():
    rows = [
        "#######.......",
        "##....#.......",
        "##.##.#.......",
        "##.####.......",
        "#######...##..",
        "..........##..",
    ]
    chip = play(shape(rows, 20, 100), 60)
    slots = {obj["xmin"]: obj["slot"] for obj in chip.objects}
    assert slots[110] == 2


def test_oversize_beyond_38_columns():
    def paint(line):
        if 20 <= line < 22:
            return {**{10 + x: 0xD0 for x in range(38)}, **{100 + x: 0xD0 for x in range(39)}}
        return {}
    chip = play(paint, 60)
    actions = sorted((obj["xmin"], decision["action"]) for decision in chip.decisions for obj in [decision["object"]])
    assert actions == [(10, 1), (100, 3)]
    assert chip.counters[fm.ABORTED_OVERSIZE] == 1


def test_oversize_beyond_38_lines():
    def paint(line):
        bars = {}
        if 20 <= line < 58:
            bars[10] = 0xD0
        if 20 <= line < 59:
            bars[40] = 0xD0
        return bars
    chip = play(paint, 100)
    heights = sorted((obj["height"], obj["abort"]) for obj in chip.objects)
    assert heights == [(38, ""), (39, "oversize")]


def test_slot_overflow_counts_the_dropped_run():
    def paint(line):
        if 20 <= line < 26:
            bars = {8 * k: 0xC0 for k in range(32)}
            if line == 22:
                bars[4] = 0xE0
            return bars
        return {}
    chip = play(paint, 60)
    assert chip.counters[fm.SLOT_OVERFLOW] == 1
    assert len(chip.objects) == 32


def test_tags_wrap_at_64():
    def paint(line):
        if 20 <= line < 55 and line % 2 == 0:
            return {30: 0xD0, 130: 0xD0}
        return {}
    chip = play(paint, 90)
    tags = [obj["tag"] for obj in chip.objects]
    assert len(tags) == 36 and tags[:3] == [0, 1, 2]
    chip2 = play(lambda line: {k * 8: 0xD0 for k in range(4)} if 20 <= line < 60 and line % 2 == 0 else {}, 100)
    assert [obj["tag"] for obj in chip2.objects][62:66] == [62, 63, 0, 1]


def test_no_mask_while_learning():
    chip = play(shape(["####"] * 3, 10, 50), 60)
    assert chip.objects == []


def test_learning_length_below_16_acts_as_16():
    chip = play(shape(["####"] * 3, 16, 50), 60, learn=0x8404)
    assert len(chip.objects) == 1
    chip = play(shape(["####"] * 3, 15, 50), 60, learn=0x8404)
    assert len(chip.objects) == 1 and chip.objects[0]["features"][0] == 8


# Scheduler and deadline

def test_deadline_abort():
    chip = fm.Chip()
    chip.spi_write(fm.FLIGHT, 300)
    play(shape(["####"] * 2, 20, 50), 60, chip=chip)
    assert [decision["path"] for decision in chip.decisions] == ["deadline"]
    assert chip.counters[fm.DEADLINE_ABORTS] == 1


def test_scheduler_holds_sixteen():
    chip = fm.Chip()
    for tag in range(18):
        chip.backend.push(100.0, "arrive", {"tag": tag, "tag_order": tag, "abort": "", "deadline": 10 ** 6,
                                            "features": [0] * 8, "close": 0, "epoch": 1})
    chip.drain()
    paths = sorted(decision["path"] for decision in chip.decisions)
    assert paths.count("scheduler") == 2
    assert chip.counters[fm.SCHED_OVERFLOW] == 2


# Registers

def test_register_reset_values():
    chip = fm.Chip()
    assert chip.spi_read(fm.ID) == 0x46534445
    assert [chip.spi_read(address) for address in (fm.CONTROL, fm.THRESHOLD, fm.BACKGROUND, fm.FLIGHT,
                                                   fm.LINE_TIME)] == [0xC0, 0xC040, 0x8420, 0x4000, 0x12D]
    assert chip.spi_read(fm.STATUS) == 0x10


def test_unused_bits_read_zero():
    chip = fm.Chip()
    chip.spi_write(fm.LINE_TIME, fm.MASK32)
    chip.spi_write(fm.GATE_HEADER + 5, fm.MASK32)
    assert chip.spi_read(fm.LINE_TIME) == 0x3FF
    assert chip.spi_read(fm.GATE_HEADER + 5) == 0x1FF


def test_counter_clears_on_write():
    chip = play(shape(["####"] * 2, 20, 50), 60)
    assert chip.spi_read(fm.DECISIONS) == 1
    chip.spi_write(fm.DECISIONS, 0x1234)
    assert chip.spi_read(fm.DECISIONS) == 0


def test_gate_write_refused_while_enabled():
    chip = fm.Chip()
    chip.spi_write(fm.GATE_HEADER + 2, 0x81)
    chip.spi_write(fm.GATE_ENABLE, 0x4)
    chip.spi_write(fm.GATE_HEADER + 2, 0x03)
    chip.spi_write(fm.GATE_ADDR, 9)
    chip.spi_write(fm.GATE_DATA_LO, 0x55)
    assert chip.spi_read(fm.GATE_HEADER + 2) == 0x81
    assert chip.spi_read(fm.GATE_ADDR) == 10
    assert chip.spi_read(fm.STATUS) & 0x4
    chip.spi_write(fm.STATUS, 0x4)
    assert not chip.spi_read(fm.STATUS) & 0x4


def test_gate_table_read_loads_high_word():
    chip = fm.Chip()
    chip.spi_write(fm.GATE_ADDR, 0x11)
    chip.spi_write(fm.GATE_DATA_HI, 0xCAFE0001)
    chip.spi_write(fm.GATE_DATA_LO, 0x12345678)
    chip.spi_write(fm.GATE_DATA_HI, 0)
    chip.spi_write(fm.GATE_ADDR, 0x11)
    assert chip.spi_read(fm.GATE_DATA_LO) == 0x12345678
    assert chip.spi_read(fm.GATE_DATA_HI) == 0xCAFE0001
    assert chip.spi_read(fm.GATE_ADDR) == 0x12


def test_stream_reset_drops_open_objects():
    chip = fm.Chip()
    paint = shape(["####"] * 30, 20, 50)
    chip.spi_write(fm.BACKGROUND, 0x8410)
    for line in range(45):
        codes = np.tile(np.array(BACKGROUND, dtype=np.int64), (fm.COLUMNS, 1))
        for column, code in paint(line).items():
            codes[column, :] = code
        chip.line(codes)
    chip.spi_write(fm.CONTROL, 0xC2)
    assert chip.spi_read(fm.STATUS) & 0x8
    chip.spi_write(fm.CONTROL, 0xC0)
    play(lambda line: {}, 40, chip=chip)
    assert chip.decisions == []
    assert chip.objects == []


# Overflow rules

def bars_with(extra):
    """32 bars that hold every slot from line 20 to 29, and extra pixels {(line, column)}."""
    def paint(line):
        row = {8 * k: 0xC0 for k in range(32)} if 20 <= line < 30 else {}
        row.update({column: 0xE0 for at, column in extra if at == line})
        return row
    return paint


def lost_columns(chip):
    return sorted(obj["xmin"] for obj in chip.objects if obj["abort"] == "lost")


def test_dropped_run_marks_the_bar_that_touches_it():
    chip = play(bars_with({(22, 4), (23, 1), (23, 2), (23, 3)}), 60)
    assert chip.counters[fm.SLOT_OVERFLOW] == 1
    assert lost_columns(chip) == [0]
    assert chip.counters[fm.LOST_OBJECTS] == 1


def test_dropped_run_not_touched_marks_nothing():
    chip = play(bars_with({(22, 4), (23, 2)}), 60)
    assert chip.counters[fm.SLOT_OVERFLOW] == 2
    assert lost_columns(chip) == []


def test_overflow_passes_down_a_chain_of_dropped_runs():
    chip = play(bars_with({(22, 21), (23, 22), (24, 23)}), 60)
    assert chip.counters[fm.SLOT_OVERFLOW] == 2
    assert lost_columns(chip) == [23]


def test_slotless_run_that_joins_marks_the_object():
    chip = play(bars_with({(22, x) for x in range(42, 48)}), 60)
    assert chip.counters[fm.SLOT_OVERFLOW] == 0
    assert lost_columns(chip) == [42]


def test_new_object_under_a_dropped_run_is_lost():
    def paint(line):
        row = {8 * k: 0xC0 for k in range(31) if 20 <= line < 30}
        if 20 <= line < 22:
            row[248] = 0xC0
        if line == 22:
            row[252] = 0xE0
        if 23 <= line < 25:
            row.update({253: 0xE0, 254: 0xE0})
        return row
    chip = play(paint, 60)
    heir = [obj for obj in chip.objects if obj["xmin"] == 253]
    assert [(obj["slot"], obj["abort"]) for obj in heir] == [(31, "lost")]
    assert chip.counters[fm.SLOT_OVERFLOW] == 1


def test_overflow_column_is_forgotten_after_one_line():
    chip = play(bars_with({(22, 4), (24, 1), (24, 2), (24, 3)}), 60)
    assert lost_columns(chip) == []


def test_dropped_merge_marks_later_owners_of_the_absorbed_slot(monkeypatch):
    monkeypatch.setattr(fm, "COMMAND_QUEUE", 1)
    rows = {20: {100 + 8 * k: 0xD0 for k in range(6)}, 21: {x: 0xD0 for x in range(100, 141)},
            24: {10 + 10 * k: 0xD0 for k in range(5)}, 30: {10 + 10 * k: 0xD0 for k in range(5)}}
    chip = play(lambda line: rows.get(line, {}), 70)
    first = [obj for obj in chip.objects if obj["close"] == 24 + fm.HISTORY]
    stale = [obj["slot"] for obj in first if obj["abort"] == "lost"]
    assert stale and all(1 <= slot <= 5 for slot in stale)
    assert chip.counters[fm.LOST_OBJECTS] == len(stale)

    # the readouts cleared the stale words, so the same slots are whole six lines later
    again = [obj for obj in chip.objects if obj["close"] == 30 + fm.HISTORY]
    assert sorted(obj["slot"] for obj in again) == sorted(obj["slot"] for obj in first)
    assert all(obj["abort"] == "" for obj in again)
    assert chip.stale == [False] * fm.SLOTS


def test_queued_merge_leaves_no_stale_slot():
    rows = {20: {100 + 8 * k: 0xD0 for k in range(4)}, 21: {x: 0xD0 for x in range(100, 125)},
            24: {10 + 10 * k: 0xD0 for k in range(3)}}
    chip = play(lambda line: rows.get(line, {}), 60)
    assert all(obj["abort"] in ("", "oversize") for obj in chip.objects)
    assert chip.counters[fm.LOST_OBJECTS] == 0




def test_latency_mark_needs_its_object_alone():
    import cases

    # two objects close on the marked line, so the first decision after the mark is not one object's alone
    case = cases.Case("latency")
    case.setup()
    scene = cases.Scene()
    scene.paint("first", 18, 40, cases.rectangle(4, 4), (0xD0, 0x90, 0x90, 0x90))
    scene.paint("second", 18, 120, cases.rectangle(4, 4), (0xD8, 0x90, 0x90, 0x90))
    case.blank(16)
    case.lines(scene, 16, 21 - 16 + fm.HISTORY)
    case.mark("latency")
    case.lines(scene, 21 + fm.HISTORY, 18)
    run = cases.Run(case, cases.variants(2)[0][1])
    assert cases.latency_problems(run) == ["the first decision after the latency mark on line %d is not its closing "
                                           "object" % (21 + fm.HISTORY)]


# Pixel FIFO and damaged lines

def blank_codes(background=BACKGROUND):
    return np.tile(np.array(background, dtype=np.int64), (fm.COLUMNS, 1))


def test_short_line_counts_once():
    chip = fm.Chip()
    chip.spi_write(fm.BACKGROUND, 0x8410)
    chip.line(blank_codes(), pixels=250)
    for _ in range(3):
        chip.line(blank_codes())
    assert chip.counters[fm.PIXEL_ERRORS] == 1
    assert "line damaged" not in chip.notes


def test_core_lag_after_a_short_line_damages_the_next_lines():
    chip = fm.Chip()
    chip.spi_write(fm.BACKGROUND, 0x8410)
    chip.line(blank_codes(), pixels=81)
    for _ in range(8):
        chip.line(blank_codes())
    assert chip.notes.count("line damaged") == 4
    assert chip.counters[fm.PIXEL_ERRORS] == 5
    assert chip.line_index == 9


def test_line_finding_an_end_word_waiting_is_dropped_whole():
    chip = fm.Chip()
    for _ in range(4):
        chip.line(blank_codes(), pixels=10)
    assert chip.notes.count("line dropped whole") == 1
    assert chip.counters[fm.PIXEL_ERRORS] == 4
    assert chip.line_index == 3


def test_object_beside_a_damaged_line_is_lost():
    zero = (0, 0, 0, 0)
    chip = fm.Chip()
    chip.spi_write(fm.BACKGROUND, 0x8410)
    chip.spi_write(fm.THRESHOLD, 0x8028)
    chip.spi_write(fm.CONTROL, 0xD0)
    for _ in range(20):
        chip.line(blank_codes(zero))
    chip.line(blank_codes(zero), pixels=81)
    chip.line(blank_codes(zero))
    for line in range(9):
        codes = blank_codes(zero)
        codes[112:118, :] = 0xE8
        chip.line(codes)
    for line in range(40):
        codes = blank_codes(zero)
        if 10 <= line < 19:
            codes[180:186, :] = 0xE8
        chip.line(codes)
    chip.drain()
    assert [(obj["xmin"], obj["abort"]) for obj in chip.objects] == [(112, "lost"), (180, "")]
    assert chip.counters[fm.LOST_OBJECTS] == 1


def test_stream_reset_with_pix_clk_stopped():
    chip = fm.Chip()
    chip.spi_write(fm.BACKGROUND, 0x8414)
    for _ in range(20):
        chip.line(blank_codes())
    chip.line(blank_codes(), event="stop", pixels=5)
    chip.spi_write(fm.CONTROL, 0xC2)
    chip.wait(300)
    chip.spi_write(fm.CONTROL, 0xC0)
    assert chip.spi_read(fm.STATUS) == 0x18
    chip.pixel_restart()
    chip.wait(100)
    for _ in range(19):
        chip.line(blank_codes())
    assert chip.spi_read(fm.STATUS) == 0x10
    chip.line(blank_codes())
    assert chip.spi_read(fm.STATUS) == 0x00
    assert chip.counters[fm.PIXEL_ERRORS] == 0


def test_cut_line_without_a_reset_counts_as_short():
    chip = fm.Chip()
    chip.line(blank_codes(), event="stop", pixels=5)
    chip.pixel_restart()
    assert chip.counters[fm.PIXEL_ERRORS] == 1
    assert chip.line_index == 1


def test_phase_steps_spread_over_one_core_period():
    import cases

    step = cases.phase_step(9, 12)
    phases = [(k * (9 * cases.line_ps(1) + step)) % cases.CORE_PERIOD_PS for k in range(12)]
    assert sorted(phases) == [k * (cases.CORE_PERIOD_PS // 12) for k in range(12)]


def test_gap_slots_spread_over_one_core_period():
    import cases

    lines = cases.GAP_SLOT_LINES
    period = cases.DECISION_PERIOD_PS
    step = cases.phase_step(lines, cases.GAP_PHASES, cases.GAP_LINE_GAP, period)
    slot_ps = lines * cases.line_ps(cases.GAP_LINE_GAP) + step
    phases = [(k * slot_ps) % period for k in range(cases.GAP_PHASES)]
    assert sorted(phases) == [k * (period // cases.GAP_PHASES) for k in range(cases.GAP_PHASES)]


def test_pause_out_of_range_is_refused():
    import cases

    case = cases.Case("latency")
    with pytest.raises(ValueError):
        case.pause(1 << 24)
    with pytest.raises(ValueError):
        case.event("stop", 0)


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-v"]))
