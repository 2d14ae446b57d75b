#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--component", required=True)
    parser.add_argument("--east", type=float, default=0.0)
    parser.add_argument("--north", type=float, default=0.0)
    options = parser.parse_args()

    units = None
    moved = 0
    placement = re.compile(r"^(\s*- %s \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(options.component))
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            match = placement.match(line.rstrip("\n"))
            if match and units:
                x = int(match.group(2)) + round(options.east * units)
                y = int(match.group(3)) + round(options.north * units)
                line = f"{match.group(1)}{x} {y}{match.group(4)}\n"
                moved += 1
            target.write(line)
    if moved != 1:
        print(f"{options.component} was placed {moved} times in {options.source}, not once")
        return 1
    print(f"moved {options.component} by {options.east:g} um east and {options.north:g} um north")
    return 0


if __name__ == "__main__":
    sys.exit(main())
