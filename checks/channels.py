#!/usr/bin/env python3
import argparse
import re
import sys

# rotations that swap a master's width and height
TURNED = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Sizes of sites and masters in um, and each master's class."""
    sites = {}
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for kind, name, body in re.findall(r"^(SITE|MACRO)\s+(\S+)\s*$(.*?)^END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = (width, height)
            else:
                kind_of = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                masters[name] = (width, height, kind_of.group(1).split() if kind_of else [])
    return sites, masters


def read_def(path):
    """Units, die, rows and components (name, master, x, y, orientation, status) of a DEF."""
    units = None
    die = None
    rows = []
    components = []
    inside = False
    try:
        text = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    pending = []
    for line in text:
        words = line.split()
        if words[:1] == ["END"]:
            pending = []
        else:
            pending += words
            if not words or words[-1] != ";":
                continue
            words, pending = pending, []
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            rows.append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                         float(words[11]), float(words[12])))
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s+(\w+)", " ".join(words))
            if placed:
                components.append((words[1], words[2], float(placed.group(2)), float(placed.group(3)),
                                   placed.group(4), placed.group(1)))
            else:
                components.append((words[1], words[2], None, None, None, "UNPLACED"))
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not components:
        raise CheckError(f"{path} has no placed COMPONENTS")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    rows = [(site, x * scale, y * scale, count_x, count_y, step_x * scale, step_y * scale)
            for site, x, y, count_x, count_y, step_x, step_y in rows]
    components = [(name, master, None if x is None else x * scale, None if y is None else y * scale, orientation, status)
                  for name, master, x, y, orientation, status in components]
    return die, rows, components


def footprint(masters, master, orientation):
    if master not in masters:
        raise CheckError(f"no LEF gives the size of {master}")
    width, height, _ = masters[master]
    return (height, width) if orientation in TURNED else (width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--bank-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cell and macro LEFs, the bank's among them")
    parser.add_argument("--block", required=True)
    parser.add_argument("--instances", nargs="+", required=True, help="west to east")
    parser.add_argument("--channel", type=float, required=True, help="widest channel between partitions, um")
    parser.add_argument("--north-margin", type=float, required=True, help="largest gap from the row to the die's north edge, um")
    parser.add_argument("--utilization", type=float, required=True, help="partition utilization, percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed departure, percentage points")
    options = parser.parse_args()

    sites, masters = read_lefs(options.lefs)
    faults = []

    # partition row of the top
    die, _, components = read_def(options.top_def)
    placed = {name: (master, x, y, orientation, status) for name, master, x, y, orientation, status in components}
    others = sorted(name for name, item in placed.items() if item[0] == options.block and name not in options.instances)
    if others:
        faults.append(f"{options.block} is placed also as {', '.join(others)}")
    boxes = []
    for name in options.instances:
        if name not in placed:
            raise CheckError(f"{options.top_def} has no instance {name}")
        master, x, y, orientation, status = placed[name]
        if master != options.block:
            raise CheckError(f"{name} is an instance of {master}, not {options.block}")
        if status not in ("FIXED", "FIRM") or x is None:
            faults.append(f"{name} is {status}, not fixed in place")
            continue
        width, height = footprint(masters, master, orientation)
        boxes.append((name, x, y, x + width, y + height, orientation))

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"{'instance':9} {'x':>9} {'y':>9} {'east':>9} {'north':>9} {'orient':>6} {'channel':>8}")
    for index, (name, west, south, east, north, orientation) in enumerate(boxes):
        channel = "-"
        if index:
            gap = west - boxes[index - 1][3]
            channel = f"{gap:.3f}"
            if gap <= 0:
                faults.append(f"{name} overlaps {boxes[index - 1][0]} or lies west of it")
            elif gap > options.channel + 1e-6:
                faults.append(f"the channel from {boxes[index - 1][0]} to {name} is {gap:.3f} um, over {options.channel:g} um")
        print(f"{name:9} {west:9.3f} {south:9.3f} {east:9.3f} {north:9.3f} {orientation:>6} {channel:>8}")
        if west < die[0] or east > die[2] or south < die[1] or north > die[3]:
            faults.append(f"{name} reaches outside the die")
        if die[3] - north > options.north_margin + 1e-6:
            faults.append(f"{name} ends {die[3] - north:.3f} um below the die's north edge, more than {options.north_margin:g} um")
    if boxes:
        if len({(box[2], box[5]) for box in boxes}) != 1:
            faults.append("the partitions do not share one y and one orientation, so they form no row")
        print(f"partition row: x {boxes[0][1]:.3f} to {boxes[-1][3]:.3f}, y {boxes[0][2]:.3f} to {boxes[0][4]:.3f} um")

    # utilization of the partition, from its own rows
    die, rows, components = read_def(options.bank_def)
    if not rows:
        raise CheckError(f"{options.bank_def} has no rows")
    edges = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"no LEF gives the size of site {site}")
        width, height = sites[site]
        edges.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(edge[0] for edge in edges), min(edge[1] for edge in edges),
            max(edge[2] for edge in edges), max(edge[3] for edge in edges))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    left_out = 0
    for name, master, x, y, orientation, status in components:
        if master not in masters:
            raise CheckError(f"no LEF gives the size of {master} ({name})")
        width, height, kind = masters[master]
        if "SPACER" in kind:
            left_out += 1
        elif kind[:1] == ["BLOCK"]:
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"bank core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um ({core_area:.1f} um2), "
          f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, {left_out} fillers and decaps left out")
    print(f"bank utilization {utilization:.2f}%, target {options.utilization:g}% within {options.tolerance:g} points")
    if abs(utilization - options.utilization) > options.tolerance:
        faults.append(f"bank utilization {utilization:.2f}% lies outside {options.utilization:g} +- {options.tolerance:g}%")

    for fault in faults:
        print(f"fault: {fault}")
    channels = [boxes[index][1] - boxes[index - 1][3] for index in range(1, len(boxes))]
    summary = (f"channels {', '.join(f'{gap:.2f}' for gap in channels)} um, "
               f"bank utilization {utilization:.2f}%")
    if faults:
        print(f"check-channels: FAIL, {len(faults)} faults, {summary}")
        return 1
    print(f"check-channels: PASS, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check-channels: FAIL, cannot run: {error}")
        sys.exit(1)
