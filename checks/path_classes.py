#!/usr/bin/env python3
"""Worst setup slack of each path class in two flat sessions, as a table for the run records."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs=2, help="class tables of the 800 MHz and the 900 MHz session")
parser.add_argument("--absolute", nargs=2, type=float, metavar=("SHIFT_PS", "L2_SHIFT_PS"), default=(55.6, 62.2),
                    help="how much the 800 MHz absolute budgets exceed the grade's shares at the top's ports")
options = parser.parse_args()

sessions = []
for path in options.tables:
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"path-classes: cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"path-classes: {path}: cannot read the line {line!r}")
        mode, corner, name, slack, start, end, count = fields
        found[name] = (float(slack), start, end, int(count), f"{mode} {corner}")
    if not found:
        sys.exit(f"path-classes: {path} holds no class")
    sessions.append(found)

names = sorted(set(sessions[0]) | set(sessions[1]), key=lambda name: sessions[1].get(name, (9.9,))[0])
print(f"{'class':52} {'800 MHz':>9} {'900 MHz':>9} {'paths':>7}  worst path at 900 MHz")
for name in names:
    cells = [f"{sessions[index][name][0] * 1000:+9.1f}" if name in sessions[index] else f"{'-':>9}" for index in (0, 1)]
    slack, start, end, count, _ = sessions[1].get(name, (0, "-", "-", 0, ""))
    print(f"{name:52} {cells[0]} {cells[1]} {count:7d}  {start} -> {end}")

# top port paths against the absolute 800 MHz budgets, at 1.111 ns
shift, l2_shift = options.absolute
for name, extra in (("load-store and retire inputs", shift), ("load-store and retire outputs from top registers", shift),
                    ("L2 link", l2_shift)):
    if name in sessions[1]:
        print(f"{name}, against the 800 MHz absolute budget at 1.111 ns: {sessions[1][name][0] * 1000 - extra:+.1f} ps")
