#!/usr/bin/env python3
"""Funchal-SDE clean-up guard"""
import argparse
import os
import sys

MODES = ("func", "shift", "bist")
# the corners that the clean-up stage times, as the flow settings read them
CORNERS = tuple(os.environ.get("FLOW_CORNERS", "slow fast").split())
CHECKS = ("setup", "recovery", "hold", "removal")
ELECTRICAL = ("slew", "capacitance")


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "summary":
                continue
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
            figures[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
    missing = [check for check in CHECKS if check not in figures]
    if missing:
        raise ValueError(f"{path}: no figure for {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder of the timing reports")
    parser.add_argument("before", help="database before the clean-up, as in 8_droute")
    parser.add_argument("after", help="database after it, as in 8_eco_candidate")
    parser.add_argument("--last", metavar="REPORT",
                        help="the last round's report: no pin may be over a slew or capacitance limit, and no net over the antenna ratio")
    args = parser.parse_args()

    # Compare every mode and corner: setup TNS and recovery must not get worse
    failures = []
    leftovers = []
    print(f"{'mode':6} {'corner':6} {'check':9} {'wns before':>11} {'after':>8} {'tns before':>11} {'after':>9}")
    for mode in MODES:
        for corner in CORNERS:
            try:
                before = read_summary(f"{args.reports}/{args.before}_{mode}_{corner}.tsv")
                after = read_summary(f"{args.reports}/{args.after}_{mode}_{corner}.tsv")
            except (OSError, ValueError) as error:
                print(f"eco guard: FAIL, {error}")
                return 1
            for check in CHECKS:
                wns_before, tns_before, _ = before[check]
                wns_after, tns_after, _ = after[check]
                print(f"{mode:6} {corner:6} {check:9} {wns_before:11.3f} {wns_after:8.3f} {tns_before:11.3f} {tns_after:9.3f}")
                if check == "setup" and tns_after < tns_before - 0.001:
                    failures.append(f"{mode} {corner} setup TNS {tns_before:.3f} -> {tns_after:.3f}")
                if check == "recovery" and (tns_after < tns_before - 0.001 or min(wns_after, 0) < min(wns_before, 0) - 0.001):
                    failures.append(f"{mode} {corner} recovery WNS {wns_before:.3f} -> {wns_after:.3f}, TNS {tns_before:.3f} -> {tns_after:.3f}")

            # Show the pins over a limit; the last round must leave none
            for check in ELECTRICAL:
                if check in after:
                    over_before = before[check][2] if check in before else "-"
                    print(f"{mode:6} {corner:6} {check:11} pins over {over_before} -> {after[check][2]}")
                    if args.last and after[check][2] > 0:
                        leftovers.append(f"{mode} {corner} {check}: {after[check][2]} pins over after the last round")
                elif args.last:
                    print(f"eco guard: FAIL, {args.after}_{mode}_{corner}.tsv has no {check} figure")
                    return 1

    # The last round must leave no antenna net
    if args.last:
        antenna_nets = None
        try:
            with open(args.last) as handle:
                for line in handle:
                    if line.startswith("antenna nets "):
                        antenna_nets = int(line.split()[2])
        except (OSError, ValueError) as error:
            print(f"eco guard: FAIL, {error}")
            return 1
        if antenna_nets is None:
            print(f"eco guard: FAIL, {args.last} gives no antenna count")
            return 1
        print(f"antenna nets after the last round: {antenna_nets}")
        if antenna_nets > 0:
            leftovers.append(f"{antenna_nets} antenna nets after the last round")

    if failures or leftovers:
        for failure in failures:
            print(f"eco guard: worse, {failure}")
        for leftover in leftovers:
            print(f"eco guard: left, {leftover}")
        print(f"eco guard: FAIL ({len(failures)} figures worse, {len(leftovers)} left over)")
        return 1
    print("eco guard: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
