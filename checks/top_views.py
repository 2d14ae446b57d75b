#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

import view_ports
from session_table import CheckError

NAME = "check-top-views"
CHECKS = ("setup", "hold")
SIDES = {"setup": "max", "hold": "min"}


def pairs(values, what):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if not path:
            raise CheckError(f"{what} {value!r} is not CORNER=PATH")
        found[corner] = path
    return found


def asynchronous_ports(path):
    """Ports under a bound that ignores clock latency, which a model of the block cannot honour."""
    text = view_ports.read_text(path).replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
    return ports


def signoff_worst(path, excluded):
    """Sign-off's worst slack, in ps, of paths that start at an input or end at an output port."""
    worst = {}
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read sign-off's timing {path}: {error.strerror}")
    for row in rows:
        if row[0] != "slack":
            continue
        side, at_port, slack, endpoint, startpoint = row[1], row[3] == "1", float(row[4]) * 1000, row[5], row[6]
        if at_port:
            direction, port = "output", endpoint
        elif "/" not in startpoint:
            direction, port = "input", startpoint
        else:
            continue
        if port in excluded:
            continue
        key = (direction, "setup" if side == "max" else "hold")
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port)
    if len(worst) != 4:
        raise CheckError(f"{path} lacks port paths of some kind: {sorted(worst)}")
    return worst


def core_table(path):
    worst, clocks, unviewed, complete = {}, {}, [], False
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    ports = []
    for row in rows:
        if row[0] == "port":
            ports.append((row[1], row[2], row[3], float(row[4])))
        elif row[0] == "clock_pin":
            clocks[row[1]] = (float(row[2]), float(row[3]), float(row[4]))
        elif row[0] == "unviewed":
            unviewed.append(row[1])
        elif row[0] == "end":
            complete = True
    if not complete:
        raise CheckError(f"{path} is incomplete; the core's timing session stopped early")
    return ports, clocks, unviewed


def view_session(path):
    found = {}
    try:
        for line in open(path):
            row = line.rstrip("\n").split("\t")
            if row[0] == "port":
                found[row[1], row[2]] = float(row[3])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="routed DEF that the views stand for")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="CORNER=Liberty")
    parser.add_argument("--kit", nargs="+", required=True, help="CORNER=a kit Liberty of that corner")
    parser.add_argument("--core", nargs="+", required=True, help="CORNER=table of the core's session")
    parser.add_argument("--budgets", nargs="+", required=True, help="CORNER=table of the view's own session")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the block")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    options = parser.parse_args()

    views = pairs(options.views, "view")
    kit = pairs(options.kit, "kit Liberty")
    cores = pairs(options.core, "core table")
    budgets = pairs(options.budgets, "view session")
    if set(views) != set(kit) or set(views) != set(cores) or set(views) != set(budgets):
        raise CheckError("views, kit, core tables and view sessions name different corners")
    constraints = {corner: os.path.join(options.signoff, "timing", options.mode, corner, "effective.sdc")
                   for corner in views}

    # ports, directions, layers and clocks
    faults, summary, count, clocks = view_ports.check(options.layout, options.lef, options.macro, views, kit,
                                                      [constraints[next(iter(views))]])
    view_ports.print_summary(summary, count, clocks)

    # arcs against sign-off
    print()
    print(f"{'corner':6} {'ports':6} {'check':5} {'sign-off':>9} {'session':>9} {'read-back':>9} {'diff':>7}  "
          f"{'sign-off port':16} read-back port")
    insertions = []
    for corner in views:
        excluded = asynchronous_ports(constraints[corner]) | set(clocks)
        signoff = signoff_worst(os.path.join(options.signoff, "timing", options.mode, corner, "sta.tsv"), excluded)
        ports, clock_pins, unviewed = core_table(cores[corner])
        session = view_session(budgets[corner])
        for pin in unviewed:
            faults.append(f"{pin} has no timing in the {corner} view")
        for direction in ("input", "output"):
            for check in CHECKS:
                timed = [(slack, port) for kind, side, port, slack in ports
                         if kind == direction and side == check and port not in excluded]
                if not timed:
                    faults.append(f"no {direction} {check} path is timed through the {corner} view")
                    continue
                slack, port = min(timed)
                reference, reference_port = signoff[direction, check]
                difference = slack - reference
                own = session.get((direction, check))
                own_text = f"{own:9.2f}" if own is not None else f"{'-':>9}"
                mark = ""
                if abs(difference) > options.tolerance:
                    mark = "  over"
                    faults.append(f"{corner} {direction} {check}: read-back {slack:.2f} ps, sign-off "
                                  f"{reference:.2f} ps, {difference:+.2f} ps apart (at most {options.tolerance:g})")
                print(f"{corner:6} {direction:6} {check:5} {reference:9.2f} {own_text} {slack:9.2f} "
                      f"{difference:+7.2f}  {reference_port:16} {port}{mark}")
        nominal, cell = view_ports.liberty_cell(views[corner], options.macro)
        for clock, (slew, early, late) in sorted(clock_pins.items()):
            tree = cell.get(clock, {}).get("tree", {})
            if set(tree) == {"min", "max"}:
                insertions.append((corner, clock, slew, view_ports.insertion(tree["min"], slew),
                                   view_ports.insertion(tree["max"], slew)))
    print("(ps; session: the view's own session in the layout tool, which takes the reference register's early "
          "arrival for output setup where sign-off takes the late one; left out: clocks and "
          f"{' '.join(sorted(asynchronous_ports(next(iter(constraints.values())))))}, "
          "whose bounds ignore clock latency)")

    print()
    print(f"{'corner':6} {'clock':6} {'pin slew':>8} {'early':>8} {'late':>8}   insertion delay of the view (ps)")
    for corner, clock, slew, early, late in insertions:
        print(f"{corner:6} {clock:6} {slew:8.2f} {early:8.2f} {late:8.2f}")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"{NAME}: FAIL, {len(faults)} faults in the views of {options.macro}")
        return 1
    print(f"{NAME}: PASS, {count} ports and clocks {', '.join(clocks)} as laid out, port paths within "
          f"{options.tolerance:g} ps of sign-off at {', '.join(views)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{NAME}: FAIL, cannot run: {error}")
        sys.exit(1)
