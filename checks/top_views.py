#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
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


def in_group(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


def signoff_worst(path, excluded, figures, groups):
    """Sign-off's worst slack, in ps, of paths that start at an input or end at an output port.

    The worst is taken over all ports and over each group of ports (groups:
    name to port patterns). The table's worst slack of the whole level must
    be the one that the run's report gives for the mode and corner (figures:
    check to ns).
    """
    worst = {}
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read sign-off's timing {path}: {error.strerror}")
    whole = {row[1]: float(row[2]) for row in rows if row and row[0] == "worst"}
    for check, figure in figures.items():
        side = SIDES[check]
        if side not in whole:
            raise CheckError(f"{path} has no worst {check} slack")
        if abs(whole[side] - figure) > 1e-5:
            raise CheckError(f"{path} gives a worst {check} slack of {whole[side]} ns, sign-off's report {figure} ns")
    for row in rows:
        if not row or row[0] != "slack":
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
        for group, patterns in groups.items():
            if not in_group(port, patterns):
                continue
            key = (group, direction, "setup" if side == "max" else "hold")
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, port)
    for group in groups:
        kinds = sorted(key[1:] for key in worst if key[0] == group)
        if len(kinds) != 4:
            raise CheckError(f"{path} lacks {group} port paths of some kind: {kinds}")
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
    parser.add_argument("--name", default=NAME, help="the check's name in its verdict")
    parser.add_argument("--group", nargs="*", default=[],
                        help="NAME=PATTERN,...: ports whose worst paths are also held to sign-off's on their own")
    parser.add_argument("--tolerance", type=float, help="ps either way")
    parser.add_argument("--optimism", type=float, help="ps that the read-back may be better than sign-off")
    parser.add_argument("--pessimism", type=float, help="ps that the read-back may be worse than sign-off")
    options = parser.parse_args()
    try:
        return check(options)
    except CheckError as error:
        print(f"{options.name}: FAIL, cannot run: {error}")
        return 1


def check(options):
    optimism = options.optimism if options.optimism is not None else options.tolerance
    pessimism = options.pessimism if options.pessimism is not None else options.tolerance
    if optimism is None or pessimism is None:
        raise CheckError("no tolerance given")
    if optimism == pessimism:
        bounds = f"within {optimism:g} ps of sign-off"
    else:
        bounds = f"from {optimism:g} ps better to {pessimism:g} ps worse than sign-off"

    views = pairs(options.views, "view")
    kit = pairs(options.kit, "kit Liberty")
    cores = pairs(options.core, "core table")
    budgets = pairs(options.budgets, "view session")
    if set(views) != set(kit) or set(views) != set(cores) or set(views) != set(budgets):
        raise CheckError("views, kit, core tables and view sessions name different corners")
    constraints = {corner: os.path.join(options.signoff, "timing", options.mode, corner, "effective.sdc")
                   for corner in views}
    try:
        report = json.load(open(os.path.join(options.signoff, "report.json")))["figures"]
    except (OSError, ValueError, KeyError):
        raise CheckError(f"cannot read the figures of sign-off's report in {options.signoff}")
    levels = []
    groups = {"all": ["*"]}
    for value in options.group:
        name, _, patterns = value.partition("=")
        if not patterns or name in groups:
            raise CheckError(f"group {value!r} is not NAME=PATTERN,... with a new name")
        groups[name] = patterns.split(",")

    # ports, directions, layers and clocks
    faults, summary, count, clocks = view_ports.check(options.layout, options.lef, options.macro, views, kit,
                                                      [constraints[next(iter(views))]])
    view_ports.print_summary(summary, count, clocks)

    # arcs against sign-off
    print()
    print(f"{'corner':6} {'group':7} {'ports':6} {'check':5} {'sign-off':>9} {'session':>9} {'read-back':>9} "
          f"{'diff':>7}  {'sign-off port':16} read-back port")
    insertions = []
    for corner in views:
        excluded = asynchronous_ports(constraints[corner]) | set(clocks)
        figures = {}
        for check in CHECKS:
            key = f"{check}_slack_{options.mode}_{corner}_ns"
            if key not in report:
                raise CheckError(f"sign-off's report in {options.signoff} has no figure {key}")
            figures[check] = report[key]
        signoff = signoff_worst(os.path.join(options.signoff, "timing", options.mode, corner, "sta.tsv"), excluded,
                                figures, groups)
        levels.append((corner, figures))
        ports, clock_pins, unviewed = core_table(cores[corner])
        session = view_session(budgets[corner])
        for pin in unviewed:
            faults.append(f"{pin} has no timing in the {corner} view")
        for group, patterns in groups.items():
            for direction in ("input", "output"):
                for check in CHECKS:
                    timed = [(slack, port) for kind, side, port, slack in ports
                             if kind == direction and side == check and port not in excluded
                             and in_group(port, patterns)]
                    label = direction if group == "all" else f"{group} {direction}"
                    if not timed:
                        faults.append(f"no {label} {check} path is timed through the {corner} view")
                        continue
                    slack, port = min(timed)
                    reference, reference_port = signoff[group, direction, check]
                    difference = slack - reference
                    own = session.get((direction, check)) if group == "all" else None
                    own_text = f"{own:9.2f}" if own is not None else f"{'-':>9}"
                    mark = ""
                    if not -pessimism <= difference <= optimism:
                        mark = "  over"
                        faults.append(f"{corner} {label} {check}: read-back {slack:.2f} ps, sign-off "
                                      f"{reference:.2f} ps, {difference:+.2f} ps apart (allowed: {bounds})")
                    print(f"{corner:6} {group:7} {direction:6} {check:5} {reference:9.2f} {own_text} {slack:9.2f} "
                          f"{difference:+7.2f}  {reference_port:16} {port}{mark}")
        nominal, cell = view_ports.liberty_cell(views[corner], options.macro)
        for clock, (slew, early, late) in sorted(clock_pins.items()):
            tree = cell.get(clock, {}).get("tree", {})
            if set(tree) == {"min", "max"}:
                insertions.append((corner, clock, slew, view_ports.insertion(tree["min"], slew),
                                   view_ports.insertion(tree["max"], slew)))
    unclocked = sorted(asynchronous_ports(next(iter(constraints.values()))))
    print("(ps; session: the view's own session in the layout tool, which takes the reference register's early "
          "arrival for output setup where sign-off takes the late one; left out: clocks"
          + (f" and {' '.join(unclocked)}, whose bounds ignore clock latency)" if unclocked else ")"))

    print()
    print(f"{'corner':6} {'setup':>9} {'hold':>9}   sign-off's worst of the whole {options.macro}, {options.mode} mode (ps)")
    for corner, figures in levels:
        print(f"{corner:6} {figures['setup'] * 1000:9.2f} {figures['hold'] * 1000:9.2f}")

    print()
    print(f"{'corner':6} {'clock':6} {'pin slew':>8} {'early':>8} {'late':>8}   insertion delay of the view (ps)")
    for corner, clock, slew, early, late in insertions:
        print(f"{corner:6} {clock:6} {slew:8.2f} {early:8.2f} {late:8.2f}")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"{options.name}: FAIL, {len(faults)} faults in the {options.mode} views of {options.macro}")
        return 1
    print(f"{options.name}: PASS, {count} ports and clocks {', '.join(clocks)} as laid out, {options.mode} mode "
          f"port paths {bounds} at {', '.join(views)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
