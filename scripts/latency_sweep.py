#!/usr/bin/env python3
# Closing-line latency sweep

import argparse
import concurrent.futures
import csv
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cases  # noqa: E402
import funchal_model as model  # noqa: E402

CORE_PERIOD_NS = 8.51
NOMINAL = cases.variants(2)[0][1]
OBJECT_LINE = 30
WINDOW_ACTION = 2
ABORT_ACTION = 3

# Arm lines by column, closing columns
SHAPES = [
    ("1", {241: 8, 243: 1, 245: 6, 247: 1, 249: 4, 255: 7}, list(range(241, 256))),
    ("2", {234: 9, 236: 6, 238: 4, 240: 2, 242: 4, 249: 4, 251: 9},
     [column for column in range(234, 256) if column not in (238, 251)]),
    ("3", dict(zip((233, 235, 237, 239, 241, 243, 249), range(1, 8))), list(range(233, 256))),
]

# Heights of SWEEP_LINES' armed shape
EXTRA_HEIGHTS = {"3": [("all 7", [7] * 7)]}

MARK_PATTERN = re.compile(r"latency of mark (\d+): (\d+) core cycles \(([0-9.]+) ns to the launching edge, "
                          r"pixel edge ([0-9.]+) ns after a core edge\)$")
DECISION_PATTERN = re.compile(r"decision (\d+): ([0-9a-f]{2}) \(action (\d), tag (\d+)\) at ([0-9.]+) ns$")


def pixels(arms, closing):
    top = max(arms.values())
    drawn = [(line, column) for column, lines in arms.items() for line in range(top - lines, top)]
    return drawn + [(top, column) for column in closing]


def height_variants(name, arms):
    columns = sorted(arms)
    heights = [arms[column] for column in columns]
    found = [("as drawn", heights), ("all +1", [height + 1 for height in heights]),
             ("all -1", [max(height - 1, 1) for height in heights])]
    for index, column in enumerate(columns):
        for step in (1, -1):
            changed = list(heights)
            changed[index] += step
            if changed[index] >= 1:
                found.append(("%d %+d" % (column, step), changed))
    found.append(("reversed", heights[::-1]))
    found.append(("rotated", heights[1:] + heights[:1]))
    found.append(("shuffled", random.Random(sum(columns)).sample(heights, len(heights))))
    found += EXTRA_HEIGHTS.get(name, [])

    # Drop repeated heights
    unique = []
    seen = set()
    for label, changed in found:
        if tuple(changed) not in seen:
            seen.add(tuple(changed))
            unique.append((label, dict(zip(columns, changed))))
    return unique


def sweep_case(shape_pixels, gap, pause, probe):
    case = cases.Case("latency")
    case.setup(control_value=cases.control(1, ABORT_ACTION))
    scene = cases.Scene()
    scene.paint("warm", 18, 40, cases.rectangle(6, 5), (0xD0, 0x90, 0x90, 0x90))
    scene.paint("closing", OBJECT_LINE, 0, shape_pixels,
                lambda dy, dx: (0xEB, 0xB0, 0x98 + dy, 0x90 + dx % 4))
    target = scene.objects[-1]

    # Window gate on the object
    if probe is not None:
        found = cases.find(probe, lambda obj: obj["ymin"] == target["first"] + model.HISTORY)
        features = found[0]["features"]
        case.window(0, 0, features[0], 5, features[5], WINDOW_ACTION)
        case.write(model.GATE_ENABLE, 0x1)

    # Shift pix_clk once after learning, and mark the camera line during which the closing line is labelled,
    # 16 lines after its own.
    inserts = {target["last"] + model.HISTORY: [lambda: case.mark("latency")]}
    if pause:
        inserts[16] = [lambda: case.pause(pause)]
    case.blank(16, gap=gap)
    case.lines(scene, 16, target["last"] + 18 - 16, inserts=inserts, gap=gap)
    return case


def write_case(folder, case, run):
    path = os.path.join(folder, "tests", "cases", "latency")
    os.makedirs(path, exist_ok=True)
    cases.write_hex(os.path.join(path, "stimulus.hex"), cases.stimulus_words(case, run.reads))
    cases.write_hex(os.path.join(path, "expected.hex"), cases.expected_words(case, [run]))


def expect_lost(run):
    last = run.decisions[-1]
    last["byte"] = (ABORT_ACTION << 6) | last["tag"]
    run.final[model.LOST_OBJECTS] += 1


def play(bench, folder, name="bench.log"):
    with open(os.path.join(folder, name), "w") as log:
        result = subprocess.run([bench, "+verilator+seed+1", "+test=latency", "+period_ns=%.2f" % CORE_PERIOD_NS],
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, name)) as log:
        lines = log.read().splitlines()
    problems = []
    marks = []
    decision = None

    # Parse marks and their decisions
    for line in lines:
        if DECISION_PATTERN.match(line):
            decision = DECISION_PATTERN.match(line)
        elif line.startswith("latency of mark"):
            found = MARK_PATTERN.match(line)
            if not found:
                problems.append("cannot parse: " + line)
                continue
            marks.append({"cycles": int(found.group(2)), "edge_ns": float(found.group(3)),
                          "phase_ns": float(found.group(4)),
                          "action": int(decision.group(3)) if decision else None})
    verdict = next((line for line in lines if line.startswith("BENCH ")), "no BENCH line")
    if result.returncode != 0 or verdict != "BENCH PASS":
        problems.append("run failed: %s (exit %d)" % (verdict, result.returncode))
    if not marks:
        problems.append("no mark measured")
    elif len(marks) > 1:
        problems.append("%d marks measured, one expected" % len(marks))
    return marks, problems


def sweep_one(job):
    bench, folder, shape, label, arms, closing, gap, phase, phases = job
    pause = phase * int(CORE_PERIOD_NS * 1000) // phases
    shape_pixels = pixels(arms, closing)
    started = time.time()

    # Write the case
    probe = cases.Run(sweep_case(shape_pixels, gap, pause, None), NOMINAL)
    case = sweep_case(shape_pixels, gap, pause, probe.chip.objects)
    run = cases.Run(case, NOMINAL)
    write_case(folder, case, run)
    path = run.decisions[-1]["path"]
    marks, problems = play(bench, folder)
    if path not in ("gates", "lost"):
        problems.append("the model decides the object by %s" % path)

    # Replay an object that the model decides and the bench loses, with its abort expected. The bench's
    # LOST_OBJECTS check then confirms the loss.
    if path == "gates" and len(marks) == 1 and marks[0]["action"] == ABORT_ACTION:
        expect_lost(run)
        write_case(folder, case, run)
        marks, problems = play(bench, folder, "lost.log")
    lost = len(marks) == 1 and marks[0]["action"] == ABORT_ACTION and not problems
    mark = marks[0] if len(marks) == 1 else {}
    return {"shape": shape, "heights": label, "gap": gap, "phase": phase, "pause_ps": pause,
            "phase_ns": mark.get("phase_ns"), "edge_ns": mark.get("edge_ns"), "pins": mark.get("cycles"),
            "action": mark.get("action"), "lost": lost, "problems": problems, "folder": folder,
            "seconds": time.time() - started}


def describe(result):
    if result["problems"]:
        return "FAILED, " + "; ".join(result["problems"])
    if result["lost"]:
        return "lost"
    return "%.1f to the edge, %d at the pins" % (result["edge_ns"] / CORE_PERIOD_NS, result["pins"])


def table(results, shapes):
    rows = [("Shape", "played", "lost", "failed", "edge max", "edge min", "pins max")]
    for name in shapes:
        mine = [result for result in results if result["shape"] == name]
        decided = [result for result in mine if not result["problems"] and not result["lost"]]
        edges = [result["edge_ns"] / CORE_PERIOD_NS for result in decided]
        rows.append((name, str(len(mine)), str(sum(result["lost"] for result in mine)),
                     str(sum(bool(result["problems"]) for result in mine)),
                     "%.2f" % max(edges) if edges else "-", "%.2f" % min(edges) if edges else "-",
                     str(max(result["pins"] for result in decided)) if decided else "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))


def sweep(arguments):
    bench = os.path.abspath(arguments.bench)
    if not os.access(bench, os.X_OK):
        print("latency_sweep: no bench binary at %s (signoff run signoff/funchal.toml --only bench builds it)"
              % bench)
        return 1
    jobs = []
    for name, arms, closing in SHAPES:
        if name not in arguments.shapes:
            continue
        for label, heights in height_variants(name, arms):
            for gap in arguments.gaps:
                for phase in range(arguments.phases):
                    folder = os.path.join(arguments.out, "shape%s" % name, label.replace(" ", "_"),
                                          "gap%d" % gap, "phase%02d" % phase)
                    jobs.append((bench, folder, name, label, heights, closing, gap, phase, arguments.phases))
    print("latency_sweep: %d runs of shapes %s, gaps %s, %d phases, %d jobs at once"
          % (len(jobs), ",".join(arguments.shapes), ",".join(map(str, arguments.gaps)), arguments.phases,
             arguments.jobs), flush=True)

    # Play and report
    started = time.time()
    results = []
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        for result in pool.map(sweep_one, jobs):
            results.append(result)
            print("[%4d/%d] shape %s, %s, gap %d, phase %2d (%s ns): %s"
                  % (len(results), len(jobs), result["shape"], result["heights"], result["gap"], result["phase"],
                     "%.3f" % result["phase_ns"] if result["phase_ns"] is not None else "-", describe(result)),
                  flush=True)
    report(results, arguments, time.time() - started)
    return 1 if any(result["problems"] for result in results) else 0


def report(results, arguments, seconds):
    names = sorted({result["shape"] for result in results})
    print("\nlatency_sweep: cycles to the launching edge and at the pins, lost objects left out")
    table(results, names)
    decided = [result for result in results if not result["problems"] and not result["lost"]]
    if decided:
        worst = max(decided, key=lambda result: (result["edge_ns"], result["pins"]))
        print("worst: %.2f cycles to the edge (%.3f ns), %d at the pins, shape %s, %s, gap %d, phase %d "
              "(pause %d ps, pixel edge %.3f ns after a core edge)"
              % (worst["edge_ns"] / CORE_PERIOD_NS, worst["edge_ns"], worst["pins"], worst["shape"],
                 worst["heights"], worst["gap"], worst["phase"], worst["pause_ps"], worst["phase_ns"]))
    else:
        print("worst: no mark measured on a decided object")
    failed = [result for result in results if result["problems"]]
    for result in failed:
        print("failed: %s: %s" % (result["folder"], "; ".join(result["problems"])))
    print("latency_sweep: %d runs, %d lost, %d failed, %.0f s (%.0f s of runs)"
          % (len(results), sum(result["lost"] for result in results), len(failed), seconds,
             sum(result["seconds"] for result in results)))

    # Save every run
    path = os.path.join(arguments.out, "results.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["shape", "heights", "gap", "phase", "pause_ps", "phase_ns", "edge_ns", "edge_cycles",
                         "pins", "action", "lost", "problems"])
        for result in results:
            edge = "%.3f" % (result["edge_ns"] / CORE_PERIOD_NS) if result["edge_ns"] is not None else ""
            writer.writerow([result["shape"], result["heights"], result["gap"], result["phase"], result["pause_ps"],
                             result["phase_ns"], result["edge_ns"], edge, result["pins"], result["action"],
                             int(result["lost"]), "; ".join(result["problems"])])
    print("latency_sweep: every run in %s" % path)


def replay(arguments):
    bench = os.path.abspath(arguments.bench)
    if not os.access(bench, os.X_OK):
        print("latency_sweep: no bench binary at %s" % bench)
        return 1
    status = 0
    for folder in arguments.play:
        print("latency_sweep: playing %s as test=latency" % folder, flush=True)
        marks, problems = play(bench, folder)
        for mark in marks:
            print("  %.2f cycles to the edge, %d at the pins, action %s"
                  % (mark["edge_ns"] / CORE_PERIOD_NS, mark["cycles"], mark["action"]))
        for problem in problems:
            print("  FAILED, " + problem)
        status |= bool(problems)
    return status


def main():
    parser = argparse.ArgumentParser(description="Sweep the closing-line latency of the bench over shapes, "
                                                 "line gaps and pixel-clock phases.")
    parser.add_argument("--bench", default=os.path.join(ROOT, "build", "signoff-bench", "bench", "obj", "bench"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "latency-sweep"))
    parser.add_argument("--shapes", default="123")
    parser.add_argument("--gaps", default="1,2,3", type=lambda text: [int(gap) for gap in text.split(",")])
    parser.add_argument("--phases", default=12, type=int)
    parser.add_argument("-j", "--jobs", default=4, type=int)
    parser.add_argument("--play", nargs="+", help="play case folders already written, each holding "
                                                  "tests/cases/latency")
    arguments = parser.parse_args()
    if arguments.play:
        return replay(arguments)
    return sweep(arguments)


if __name__ == "__main__":
    sys.exit(main())
