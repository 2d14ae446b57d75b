#!/usr/bin/env python3
import argparse
import json
import os
import sys

import view_ports
from session_table import CheckError, Session

BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
NAME = "check-bank-views"
CHECKS = ("setup", "hold")


def view_session(path):
    """A table of checks/view_timing.tcl: the top timed with the banks' views."""
    found = {"worst": {}, "cross": {}, "unviewed": [], "session": None}
    complete = False
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for row in rows:
        if row[0] == "session":
            found["session"] = (row[1], row[2])
        elif row[0] == "worst":
            found["worst"][row[1]] = None if row[2] == "none" else (float(row[2]), row[3], row[4])
        elif row[0] == "cross":
            paths = found["cross"].setdefault((row[1], row[2], row[3]), [])
            if row[4] != "none":
                paths.append((float(row[4]), row[5], row[6], row[7]))
        elif row[0] == "unviewed":
            found["unviewed"].append(row[1])
        elif row[0] == "end":
            complete = True
    if not complete or found["session"] is None:
        raise CheckError(f"{path} is incomplete; the timing session stopped early")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the bank's routed DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="CORNER=Liberty")
    parser.add_argument("--kit", nargs="+", required=True, help="CORNER=a kit Liberty of that corner")
    parser.add_argument("--clock-sdc", required=True, help="the bank's constraints, for its clocks")
    parser.add_argument("--flat", nargs="+", required=True, help="tables of the flat sessions")
    parser.add_argument("--read", nargs="+", required=True, help="tables of the sessions with the views")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the top")
    parser.add_argument("--banks", nargs="+", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="ps that the views may read better than flat")
    parser.add_argument("--pessimism", type=float, required=True, help="ps that the views may read worse than flat")
    options = parser.parse_args()

    views = dict(pair.split("=", 1) for pair in options.views)
    kit = dict(pair.split("=", 1) for pair in options.kit)

    # ports, directions, layers and the clock
    faults, summary, count, clocks = view_ports.check(options.layout, options.lef, options.macro, views, kit,
                                                      [options.clock_sdc])
    view_ports.print_summary(summary, count, clocks)

    flat = {}
    for path in options.flat:
        session = Session(path)
        flat[session.mode, session.corner] = session
    read = {}
    for path in options.read:
        session = view_session(path)
        read[session["session"]] = session
        for pin in session["unviewed"]:
            faults.append(f"{pin} has no timing in the view of {' '.join(session['session'])}")
    if set(flat) != set(read):
        raise CheckError(f"flat sessions {sorted(flat)} and sessions with the views {sorted(read)} differ")
    try:
        figures = json.load(open(os.path.join(options.signoff, "report.json")))["figures"]
    except (OSError, ValueError, KeyError):
        raise CheckError(f"cannot read the figures of sign-off's top run in {options.signoff}")

    # whole design
    print()
    print(f"{'session':10} {'check':5} {'flat':>9} {'views':>9} {'sign-off':>9} {'diff':>7}  (ps; diff is views - flat)")
    for key in sorted(read):
        for check in CHECKS:
            worst = read[key]["worst"].get(check)
            reference = flat[key].worst.get(check)
            signoff = figures.get(f"{check}_slack_{key[0]}_{key[1]}_ns")
            if worst is None or reference is None or signoff is None:
                faults.append(f"no {check} figure in {' '.join(key)}")
                continue
            # A flat worst path that starts and ends inside one bank has no arc in the
            # bank's views, which leave it to the bank's own sign-off, so the views
            # are then held to the top's sign-off, which reads the same views.
            inside = [bank for bank in BANKS if reference[1].startswith(bank + "/") and reference[2].startswith(bank + "/")]
            against = signoff if inside else reference[0]
            difference = (worst[0] - against) * 1000
            mark = ""
            if not -options.pessimism <= difference <= options.optimism:
                mark = "  over"
                faults.append(f"{' '.join(key)} {check}: {worst[0] * 1000:.1f} ps with the views, "
                              f"{against * 1000:.1f} ps {'in sign-off' if inside else 'flat'}")
            print(f"{' '.join(key):10} {check:5} {reference[0] * 1000:9.1f} {worst[0] * 1000:9.1f} "
                  f"{signoff * 1000:9.1f} {difference:+7.1f}{mark}")
            if inside:
                print(f"{'':10} note: the flat worst path lies inside {inside[0]} ({reference[1]} to {reference[2]}), "
                      f"so the views are held to sign-off")

    # worst path across each bank edge
    print()
    print(f"{'bank':8} {'path':5} {'check':5} {'session':9} {'flat':>8} {'views':>8} {'diff':>7}  "
          f"{'flat port':14} views port")
    for bank in options.banks:
        for direction in ("into", "out"):
            for check in CHECKS:
                rows = []
                for key in sorted(read):
                    views_paths = read[key]["cross"].get((bank, direction, check))
                    flat_paths = flat[key].cross.get((bank, direction, check))
                    if views_paths is None or flat_paths is None:
                        raise CheckError(f"no {direction} {check} paths of {bank} in {' '.join(key)}")
                    if not views_paths or not flat_paths:
                        faults.append(f"no {check} path crosses {bank} ({direction}) in {' '.join(key)}")
                        continue
                    rows.append((min(flat_paths), min(views_paths), key))
                if not rows:
                    continue
                reference, worst, key = min(rows)
                difference = (worst[0] - reference[0]) * 1000
                mark = ""
                if not -options.pessimism <= difference <= options.optimism:
                    mark = "  over"
                    faults.append(f"{bank} {direction} {check} in {' '.join(key)}: {worst[0] * 1000:.1f} ps with "
                                  f"the views, {reference[0] * 1000:.1f} ps flat")
                print(f"{bank:8} {direction:5} {check:5} {' '.join(key):9} {reference[0] * 1000:8.1f} "
                      f"{worst[0] * 1000:8.1f} {difference:+7.1f}  {reference[3]:14} {worst[3]}{mark}")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"{NAME}: FAIL, {len(faults)} faults in the views of {options.macro}")
        return 1
    print(f"{NAME}: PASS, {count} ports and clock {', '.join(clocks)} as laid out, the top timed with the views "
          f"from {options.optimism:g} ps better to {options.pessimism:g} ps worse than flat in {len(read)} sessions")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{NAME}: FAIL, cannot run: {error}")
        sys.exit(1)
