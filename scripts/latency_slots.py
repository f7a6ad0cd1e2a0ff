#!/usr/bin/env python3
# Latency run gap slots

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import cases  # noqa: E402
import latency_sweep  # noqa: E402

NOMINAL = cases.variants(2)[0][1]
WINDOW_ACTION = 2
ABORT_ACTION = 3
PLAY_TIMEOUT_S = 900
FAILED_DECISION = re.compile(r"BENCH FAIL: decision (\d+)\b")
WALLTIME = re.compile(r"walltime ([0-9.]+) s")


class SlotError(Exception):
    pass


def candidate_slots(candidates, first_pause):
    step = cases.phase_step(cases.GAP_SLOT_LINES, candidates, cases.GAP_LINE_GAP, cases.DECISION_PERIOD_PS)
    return [(first_pause if number == 0 else step, True) for number in range(candidates)]


def marks_before_slots():
    case = cases.latency(None, [])
    return sum(1 for record in case.records if record[:2] == ("mark", "latency"))


def write_case(folder, slots):
    probe = cases.Run(cases.latency(None, slots), NOMINAL)
    case = cases.latency(probe.chip.objects, slots)
    runs, problems = cases.play_variants(case, 2)
    if problems:
        raise SlotError("the model refuses the case: " + "; ".join(problems))
    path = os.path.join(folder, "tests", "cases", "latency")
    os.makedirs(path, exist_ok=True)
    cases.write_hex(os.path.join(path, "stimulus.hex"), cases.stimulus_words(case, runs[0].reads))
    cases.write_hex(os.path.join(path, "expected.hex"), cases.expected_words(case, runs))
    return sum(1 for record in case.records if record[0] == "line")


def play(bench, folder):
    log_path = os.path.join(folder, "bench.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([bench, "+verilator+seed+1", "+test=latency",
                                     "+period_ns=%.2f" % latency_sweep.CORE_PERIOD_NS],
                                    cwd=folder, stdout=log, stderr=subprocess.STDOUT, timeout=PLAY_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise SlotError("the bench ran over %d s in %s" % (PLAY_TIMEOUT_S, folder))
    except OSError as error:
        raise SlotError("cannot run the bench %s: %s" % (bench, error))
    with open(log_path) as log:
        lines = log.read().splitlines()

    # Pair each mark with the decision printed just ahead of it
    marks = []
    actions = {}
    decision = None
    for line in lines:
        found = latency_sweep.DECISION_PATTERN.match(line)
        if found:
            decision = found
            actions[int(found.group(1))] = int(found.group(3))
        elif line.startswith("latency of mark"):
            found = latency_sweep.MARK_PATTERN.match(line)
            if not found or decision is None:
                raise SlotError("cannot read %s: %s" % (log_path, line))
            marks.append({"cycles": int(found.group(2)), "edge_ns": found.group(3), "phase_ns": found.group(4),
                          "decision": int(decision.group(1)), "action": int(decision.group(3))})
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if len(verdicts) != 1:
        raise SlotError("%d BENCH verdict lines in %s (exit %d)" % (len(verdicts), log_path, result.returncode))
    if result.returncode != 0:
        raise SlotError("the bench exited %d in %s" % (result.returncode, log_path))
    walltime = [float(found.group(1)) for found in map(WALLTIME.search, lines) if found]
    return {"verdict": verdicts[0], "marks": marks, "actions": actions, "walltime": walltime[0] if walltime else None, "log": log_path}


def lost_slot(outcome, before, painted):
    """The painted slot whose object the bench aborted, when that abort is what failed the run."""
    failed = FAILED_DECISION.match(outcome["verdict"])
    marks = outcome["marks"]
    if not failed or outcome["actions"].get(int(failed.group(1))) != ABORT_ACTION:
        return None

    # An abort that leaves ahead of its own mark belongs to the next slot
    index = len(marks) - before - 1
    if not marks or marks[-1]["decision"] != int(failed.group(1)):
        index += 1
    return painted[index] if 0 <= index < len(painted) else None


def launch_phase(mark):
    """Nanoseconds from the launching edge ahead of the pixel edge, taken as every other clk edge."""
    edge_ps = round(float(mark["edge_ns"]) * 1000)
    return (-edge_ps) % cases.DECISION_PERIOD_PS / 1000.0


def fold(slots):
    """Drop the blank slots, holding pix_clk low instead for their time modulo two core periods."""
    slot_ps = cases.GAP_SLOT_LINES * cases.line_ps(cases.GAP_LINE_GAP)
    kept = []
    carried = 0
    for number, (pause, painted) in enumerate(slots):
        carried += pause
        if painted:
            kept.append((number, carried % cases.DECISION_PERIOD_PS))
            carried = 0
        else:
            carried += slot_ps
    return kept


def calibrate(arguments):
    bench = os.path.abspath(arguments.bench)
    before = marks_before_slots()
    plays = 0

    def play_slots(name, slots):
        nonlocal plays
        plays += 1
        folder = os.path.join(arguments.out, "%02d-%s" % (plays, name))
        lines = write_case(folder, slots)
        started = time.time()
        outcome = play(bench, folder)
        print("  play %d (%s): %d lines, %d marks, %s, %.1f s" % (plays, name, lines, len(outcome["marks"]),
                                                                  outcome["verdict"], time.time() - started),
              flush=True)
        return outcome

    # Align the first candidate with the requested pixel edge
    print("latency_slots: %d candidate slots, %d marks ahead of them, bench %s"
          % (arguments.candidates, before, bench), flush=True)
    slots = candidate_slots(arguments.candidates, 0)
    outcome = play_slots("align", slots)
    if len(outcome["marks"]) <= before:
        raise SlotError("the run failed ahead of the slots: %s" % outcome["verdict"])
    measured = launch_phase(outcome["marks"][before])
    first_pause = round((arguments.first_phase_ns - measured) * 1000) % cases.DECISION_PERIOD_PS
    print("latency_slots: the first slot's pixel edge is %.3f ns after a launching edge; it is held %d ps to "
          "reach %.3f ns" % (measured, first_pause, arguments.first_phase_ns), flush=True)
    slots = candidate_slots(arguments.candidates, first_pause)

    # Blank each slot that the bench loses until the run passes
    lost = []
    while True:
        painted = [number for number, (_, paint) in enumerate(slots) if paint]
        if not painted:
            raise SlotError("no slot decided; every one of %d was lost" % len(slots))
        outcome = play_slots("%d-painted" % len(painted), slots)
        if outcome["verdict"] == "BENCH PASS":
            break
        number = lost_slot(outcome, before, painted)
        if number is None:
            raise SlotError("the run failed outside a lost slot: %s (%s)" % (outcome["verdict"], outcome["log"]))
        mark = outcome["marks"][-1]
        print("latency_slots: slot %d lost (pixel edge %s ns after a core edge, %.3f ns after a launching edge), "
              "blanked" % (number, mark["phase_ns"], launch_phase(mark)), flush=True)
        lost.append((number, mark["phase_ns"]))
        slots[number] = (slots[number][0], False)

    # Keep the figures of the decided slots
    marks = outcome["marks"]
    if len(marks) != before + len(painted):
        raise SlotError("%d marks measured, %d expected" % (len(marks), before + len(painted)))
    figures = dict(zip(painted, marks[before:]))
    for number, mark in figures.items():
        if mark["action"] != WINDOW_ACTION:
            raise SlotError("slot %d was decided with action %d, not by its gate" % (number, mark["action"]))
        print("latency_slots: slot %d decided, pixel edge %s ns after a core edge and %.3f ns after a launching "
              "edge, %s ns to the launching edge (%.2f cycles), %d at the pins"
              % (number, mark["phase_ns"], launch_phase(mark), mark["edge_ns"],
                 float(mark["edge_ns"]) / latency_sweep.CORE_PERIOD_NS, mark["cycles"]), flush=True)

    # Fold the blank slots into pauses and check that the kept ones measure the same
    kept = fold(slots)
    folded = play_slots("folded", [(pause, True) for _, pause in kept])
    if folded["verdict"] != "BENCH PASS":
        raise SlotError("the folded run failed: %s (%s)" % (folded["verdict"], folded["log"]))
    want = marks[:before] + [figures[number] for number, _ in kept]
    got = folded["marks"]
    keys = ("cycles", "edge_ns", "phase_ns", "action")
    if len(got) != len(want) or any(tuple(a[k] for k in keys) != tuple(b[k] for k in keys)
                                    for a, b in zip(got, want)):
        for index, (a, b) in enumerate(zip(want, got)):
            if tuple(a[k] for k in keys) != tuple(b[k] for k in keys):
                print("  mark %d: %s before folding, %s after" % (index + 1, a, b))
        raise SlotError("the folded run measures %d marks differently from the calibrated one" % len(got))
    print("latency_slots: the folded run gives the same %d marks, walltime %s s (calibrated run %s s)"
          % (len(got), folded["walltime"], outcome["walltime"]), flush=True)
    return {"kept": kept, "lost": lost, "figures": figures, "first_pause": first_pause, "plays": plays,
            "worst": max(got, key=lambda mark: (mark["cycles"], float(mark["edge_ns"])))}


def write_module(path, kept, command):
    with open(path, "w") as handle:
        handle.write("# Generated by %s; do not edit\n" % command)
        handle.write("# Latency run gap slots, each as its candidate number and the pause ahead of it in ps\n\n")
        handle.write("SLOTS = [\n")
        for number, pause in kept:
            handle.write("    (%d, %d),\n" % (number, pause))
        handle.write("]\n")


def main():
    parser = argparse.ArgumentParser(description="Find the pixel-clock phases at which the bench decides the "
                                                 "latency run's gap slots, and write them for model/cases.py.")
    parser.add_argument("--bench", default=os.path.join(ROOT, "build", "signoff-bench", "bench", "obj", "bench"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "latency-slots"))
    parser.add_argument("--module", default=os.path.join(ROOT, "model", "latency_gap_slots.py"))
    parser.add_argument("--candidates", type=int, default=cases.GAP_PHASES)
    parser.add_argument("--first-phase-ns", type=float, default=1.638,
                        help="pixel edge of the first candidate after a launching edge of dec_clk")
    arguments = parser.parse_args()
    if arguments.candidates < 1 or not 0.0 <= arguments.first_phase_ns < 2 * latency_sweep.CORE_PERIOD_NS:
        print("latency_slots: FAILED, --candidates must be positive and --first-phase-ns within two core periods")
        return 1
    if not os.access(arguments.bench, os.X_OK):
        print("latency_slots: FAILED, no bench binary at %s (signoff run signoff/funchal.toml --only bench "
              "builds it)" % arguments.bench)
        return 1
    started = time.time()
    try:
        result = calibrate(arguments)
    except SlotError as error:
        print("latency_slots: FAILED, %s" % error)
        return 1

    # Report and write the module
    worst = result["worst"]
    print("latency_slots: %d of %d slots kept %s, lost %s"
          % (len(result["kept"]), arguments.candidates, [number for number, _ in result["kept"]],
             [number for number, _ in result["lost"]]))
    print("latency_slots: worst mark %d at the pins, %s ns to the launching edge (%.2f cycles), pixel edge %s ns "
          "after a core edge and %.3f ns after a launching edge"
          % (worst["cycles"], worst["edge_ns"], float(worst["edge_ns"]) / latency_sweep.CORE_PERIOD_NS,
             worst["phase_ns"], launch_phase(worst)))
    command = " ".join(["python3", "scripts/latency_slots.py"] + sys.argv[1:])
    write_module(arguments.module, result["kept"], command)
    print("latency_slots: %d plays in %.0f s; wrote %s" % (result["plays"], time.time() - started, arguments.module))
    return 0


if __name__ == "__main__":
    sys.exit(main())
