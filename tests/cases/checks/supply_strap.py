#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks"))
from layer_map import read_layer_map  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--technology", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer", required=True, help="metal of the top's supply pins, such as M9")
    parser.add_argument("--nets", nargs=2, required=True)
    parser.add_argument("--overlap", type=float, default=0.5, help="um of strap inside each pin")
    options = parser.parse_args()

    layers = read_layer_map(options.technology)
    layout = db.Layout()
    layout.read(options.source)
    top = layout.cell(options.top)
    if top is None:
        print(f"{options.source} has no cell {options.top}")
        return 1
    pins = layout.find_layer(*layers[f"{options.layer}.PIN"])
    drawn = layout.find_layer(*layers[options.layer])
    boxes = {net: [] for net in options.nets}
    every = []
    for shape in top.shapes(pins).each():
        every.append(shape.dbbox())
        if shape.property(1) in boxes:
            boxes[shape.property(1)].append(shape.dbbox())

    # nearest pair that faces across a gap, with no other pin between them
    best = None
    for first in boxes[options.nets[0]]:
        for second in boxes[options.nets[1]]:
            for lower, upper, along in ((first, second, False), (second, first, False), (first, second, True), (second, first, True)):
                if along:
                    gap = upper.bottom - lower.top
                    start, end = max(lower.left, upper.left), min(lower.right, upper.right)
                    strap = db.DBox(start, lower.top - options.overlap, end, upper.bottom + options.overlap)
                else:
                    gap = upper.left - lower.right
                    start, end = max(lower.bottom, upper.bottom), min(lower.top, upper.top)
                    strap = db.DBox(lower.right - options.overlap, start, upper.left + options.overlap, end)
                if gap <= 0 or end <= start:
                    continue
                if any(other.overlaps(strap) for other in every if other != lower and other != upper):
                    continue
                if best is None or gap < best[0]:
                    best = (gap, strap)
    if best is None:
        print(f"no {options.nets[0]} and {options.nets[1]} pins on {options.layer} face each other across a free gap")
        return 1
    top.shapes(drawn).insert(best[1])
    layout.write(options.target)
    print(f"strap: {options.layer} {best[1]} joins {options.nets[0]} and {options.nets[1]} across {best[0]:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
