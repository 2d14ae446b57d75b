#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

from session_table import CheckError, Session

SIDES = {"setup": "max", "hold": "min"}


def abstract_slacks(folder, mode, corner):
    """Slack of each endpoint and startpoint in sign-off's top run, which times the banks by their views."""
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    found = {"max": {}, "min": {}}
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read the top's abstract timing {path}: {error.strerror}")
    for row in rows:
        if row[0] != "slack":
            continue
        try:
            side, slack, endpoint, startpoint = row[1], float(row[4]), row[5], row[6]
        except (IndexError, ValueError):
            raise CheckError(f"{path}: cannot read the line {chr(9).join(row)!r}")
        ends = (endpoint, startpoint)
        found[side][ends] = min(slack, found[side].get(ends, slack))
    if not found["max"] or not found["min"]:
        raise CheckError(f"{path} holds no setup or no hold slack")
    return found


def abstract_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        return json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError):
        raise CheckError(f"cannot read the figures of sign-off's top run in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one table of each flat session")
    parser.add_argument("--abstract", required=True, help="sign-off's output folder of the top")
    parser.add_argument("--banks", nargs="+", required=True)
    options = parser.parse_args()

    sessions = [Session(path) for path in options.tables]
    figures = abstract_figures(options.abstract)
    faults = []

    # whole design against the top's abstract figures
    print(f"{'session':12} {'setup wns':>10} {'setup tns':>10} {'hold wns':>10} {'hold tns':>10}   abstract top: setup, hold (ns)")
    for session in sessions:
        cells = []
        for check in ("setup", "hold"):
            worst = session.worst.get(check)
            if check not in session.worst or (worst is not None and check not in session.tns):
                raise CheckError(f"{session.path} holds no {check} summary")
            if worst is None:
                faults.append(f"no {check} path is timed in {session.name}")
                cells += ["none", "none"]
                continue
            cells += [f"{worst[0]:.4f}", f"{session.tns[check]:.4f}"]
            if worst[0] < 0:
                faults.append(f"{check} slack {worst[0]:.4f} ns in {session.name}, {worst[1]} to {worst[2]}")
        abstract = [figures.get(f"{check}_slack_{session.mode}_{session.corner}_ns") for check in ("setup", "hold")]
        if None in abstract:
            raise CheckError(f"sign-off's top run has no slack figures for {session.name}")
        print(f"{session.name:12} {cells[0]:>10} {cells[1]:>10} {cells[2]:>10} {cells[3]:>10}   {abstract[0]:.4f}, {abstract[1]:.4f}")
        for pin in session.unannotated:
            faults.append(f"no parasitics on the loaded net of {pin} in {session.name}")

    # worst crossing of each bank edge, beside the abstract's slack of the same path where it lists one
    print()
    print(f"{'bank':8} {'path':5} {'check':6} {'session':9} {'flat':>8} {'abstract':>9} {'flat-abs':>9}  {'port':14} endpoint")
    for bank in options.banks:
        for direction in ("into", "out"):
            for check in ("setup", "hold"):
                candidates = []
                for session in sessions:
                    key = (bank, direction, check)
                    if key not in session.cross:
                        raise CheckError(f"{session.path} holds no {direction} {check} paths of {bank}")
                    candidates += [(path, session) for path in session.cross[key]]
                if not candidates:
                    faults.append(f"no {check} path crosses {bank} ({direction})")
                    continue
                (slack, startpoint, endpoint, port), session = min(candidates, key=lambda item: item[0][0])
                slacks = abstract_slacks(options.abstract, session.mode, session.corner)[SIDES[check]]
                mark = ""
                if direction == "into":
                    found = [value for (end, _), value in slacks.items() if end == f"{bank}/{port}"]
                else:
                    found = [value for (end, start), value in slacks.items() if end == endpoint and start == f"{bank}/{port}"]
                    if not found:
                        found = [value for (end, _), value in slacks.items() if end == endpoint]
                        mark = "*"
                if found:
                    abstract = min(found)
                    abstract_text = f"{f'{abstract:.4f}{mark}':>9} {slack - abstract:+9.4f}"
                else:
                    abstract_text = f"{'-':>9} {'-':>9}"
                print(f"{bank:8} {direction:5} {check:6} {session.name:9} {slack:8.4f} {abstract_text}  {port:14} {endpoint}")
    print("(* the abstract lists only the worst path of each endpoint, which here starts elsewhere; - no such endpoint)")

    worst = {}
    for check in ("setup", "hold"):
        timed = [(session.worst[check][0], session.name) for session in sessions if session.worst[check]]
        worst[check] = min(timed) if timed else (float("nan"), "none")
    summary = (f"worst setup {worst['setup'][0]:.4f} ns ({worst['setup'][1]}), "
               f"worst hold {worst['hold'][0]:.4f} ns ({worst['hold'][1]}) over {len(sessions)} flat sessions")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"check-flat-timing: FAIL, {len(faults)} faults, {summary}")
        return 1
    print(f"check-flat-timing: PASS, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check-flat-timing: FAIL, cannot run: {error}")
        sys.exit(1)
