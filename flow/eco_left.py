#!/usr/bin/env python3
"""Funchal-SDE clean-up: what a round left"""
import argparse
import os
import sys

MODES = ("func", "shift", "bist")
# the corners that the clean-up stage times, as the flow settings read them
CORNERS = tuple(os.environ.get("FLOW_CORNERS", "slow fast").split())
CHECKS = ("setup", "recovery", "hold", "removal", "slew", "capacitance")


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


def antenna_count(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("antenna nets "):
                return int(line.split()[2])
    raise ValueError(f"{path} gives no antenna count")


def main():
    parser = argparse.ArgumentParser(
        description="List what a clean-up round left: negative slack, pins over a slew or capacitance limit, "
                    "antenna nets. Exit 0 when nothing is left, 1 when something is, 2 when a report can't be read.")
    parser.add_argument("reports", help="folder of the timing reports")
    parser.add_argument("stage", help="the round's checked database, as in 8_eco3_candidate")
    parser.add_argument("round_report", help="the round's report, with its antenna count")
    args = parser.parse_args()

    # Collect every item left in every mode and corner
    left = []
    try:
        for mode in MODES:
            for corner in CORNERS:
                figures = read_summary(f"{args.reports}/{args.stage}_{mode}_{corner}.tsv")
                for check in CHECKS:
                    wns, tns, count = figures[check]
                    if check in ("slew", "capacitance"):
                        if count > 0:
                            left.append(f"{mode} {corner} {check}: {count} pins over")
                    elif wns < 0:
                        left.append(f"{mode} {corner} {check}: worst {wns:.3f} ns, total {tns:.3f} ns")
        antenna_nets = antenna_count(args.round_report)
    except (OSError, ValueError) as error:
        print(f"eco left: FAIL, {error}")
        return 2
    if antenna_nets > 0:
        left.append(f"{antenna_nets} antenna nets")

    for item in left:
        print(f"eco left: {item}")
    if left:
        print(f"eco left: {len(left)} items left after {args.stage}")
        return 1
    print(f"eco left: nothing left after {args.stage}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
