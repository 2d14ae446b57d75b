#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
import tomllib

COLUMNS = ("bump", "net", "x", "y", "pad")
GRID_TOLERANCE = 0.001


class ViewError(Exception):
    pass


def block_size(lef_path, block):
    with open(lef_path) as stream:
        text = stream.read()
    match = re.search(rf"^\s*MACRO\s+{re.escape(block)}\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
    if not match:
        raise ViewError(f"{lef_path} gives no size of {block}")
    return float(match[1]), float(match[2])


def partition_row(def_path, block, size):
    """Die and the box around every instance of the block, in um."""
    units, die, boxes = None, None, []
    with open(def_path) as stream:
        in_components = False
        statement = []
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement.append(line)
                if ";" not in line:
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[2] != block:
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not placed:
                    raise ViewError(f"{words[1]} is not placed in {def_path}")
                width, height = size if placed[3] in ("N", "S", "FN", "FS") else size[::-1]
                x, y = float(placed[1]), float(placed[2])
                boxes.append((words[1], x, y, x + width * units, y + height * units))
    if units is None or die is None:
        raise ViewError(f"{def_path} gives no units or die area")
    if not boxes:
        raise ViewError(f"{def_path} places no {block}")
    row = tuple(function(box[index] for box in boxes) / units
                for function, index in ((min, 1), (min, 2), (max, 3), (max, 4)))
    return tuple(value / units for value in die), row, [box[0] for box in boxes]


def read_view(path):
    with open(path, newline="") as stream:
        lines = [line for line in stream if line.strip() and not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
        raise ViewError(f"{path} has no header with {', '.join(COLUMNS)}")
    return list(reader)


def read_sources(path):
    try:
        with open(path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ViewError(f"{path} cannot be read: {error}")
    if not sources:
        raise ViewError(f"{path} gives no power.sources")
    return sources


def on_grid(value, first, pitch):
    steps = (value - first) / pitch
    return steps > -GRID_TOLERANCE and abs(steps - round(steps)) * pitch <= GRID_TOLERANCE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="bump view: bump, net, x, y and pad in um")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's layout, for the die and the partition row")
    parser.add_argument("--lef", required=True, help="the block's LEF, for its size")
    parser.add_argument("--block", required=True)
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--first-column", type=float, required=True)
    parser.add_argument("--rows", type=float, nargs="+", required=True)
    parser.add_argument("--switched", required=True)
    parser.add_argument("--always-on", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("--sources", help="sign-off's IR sources, each of which must lie under a bump of its net")
    options = parser.parse_args()

    try:
        bumps = read_view(options.view)
        size = block_size(options.lef, options.block)
        die, row, instances = partition_row(options.def_path, options.block, size)
        sources = read_sources(options.sources) if options.sources else None
    except (OSError, ViewError) as error:
        print(f"check-bump-view: FAIL, cannot run: {error}")
        return 1
    if not bumps:
        print(f"check-bump-view: FAIL, cannot run: {options.view} lists no bump")
        return 1

    west, south, east, north = row
    print(f"partition row: x {west:g} to {east:g}, y {south:g} to {north:g} ({', '.join(instances)}); "
          f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")
    faults = []
    names = collections.Counter(bump["bump"] for bump in bumps)
    faults += [f"the name {name} is given to {count} bumps" for name, count in names.items() if count > 1]

    # fields and places
    sites = collections.defaultdict(list)
    placed = []
    for number, bump in enumerate(bumps, start=1):
        name = (bump["bump"] or "").strip() or f"row {number}"
        net = (bump["net"] or "").strip()
        try:
            x, y, pad = float(bump["x"]), float(bump["y"]), float(bump["pad"])
        except (TypeError, ValueError):
            faults.append(f"{name} has no position or pad ({bump['x']}, {bump['y']}, pad {bump['pad']})")
            continue
        if not all(math.isfinite(value) for value in (x, y, pad)) or pad <= 0:
            faults.append(f"{name} has no usable position or pad ({x}, {y}, pad {pad})")
            continue
        if not net:
            faults.append(f"{name} at ({x:g}, {y:g}) has no net")
        if not on_grid(x, options.first_column, options.pitch):
            faults.append(f"{name} at x {x:g} is off the {options.pitch:g} um columns from x {options.first_column:g}")
        if not any(abs(y - line) <= GRID_TOLERANCE for line in options.rows):
            faults.append(f"{name} at y {y:g} is in none of the rows at y {', '.join(f'{line:g}' for line in options.rows)}")
        if x - pad / 2 < die[0] or x + pad / 2 > die[2] or y - pad / 2 < die[1] or y + pad / 2 > die[3]:
            faults.append(f"{name}'s pad at ({x:g}, {y:g}) leaves the die")
        sites[(round(x, 3), round(y, 3))].append(name)

        over_row = west <= x <= east and south <= y <= north
        allowed = (options.switched, options.ground) if over_row else (options.always_on, options.ground)
        if net and net not in allowed:
            where = "over the partition row" if over_row else "off the partition row"
            faults.append(f"{name} at ({x:g}, {y:g}) is {net} {where}, where only {' and '.join(allowed)} may be")
        placed.append((name, net, x, y, pad))

    faults += [f"{' and '.join(names)} share the site ({x:g}, {y:g})" for (x, y), names in sites.items() if len(names) > 1]

    # every site of the grid whose pad fits the die holds a bump
    pad = max((bump[4] for bump in placed), default=0)
    columns = 0
    x = options.first_column
    while x + pad / 2 <= die[2] + GRID_TOLERANCE:
        columns += 1
        for line in options.rows:
            if line + pad / 2 <= die[3] + GRID_TOLERANCE and not sites.get((round(x, 3), round(line, 3))):
                faults.append(f"the site ({x:g}, {line:g}) holds no bump")
        x += options.pitch

    # sign-off's IR sources under the bumps of their nets
    if sources is not None:
        fed = collections.Counter()
        for net, points in sources.items():
            orphans = []
            for layer, x, y in points:
                under = [bump for bump in placed if bump[1] == net
                         and abs(x - bump[2]) <= bump[4] / 2 and abs(y - bump[3]) <= bump[4] / 2]
                if not under:
                    orphans.append(f"{layer} ({x:g}, {y:g})")
                for bump in under:
                    fed[bump[0]] += 1
            if orphans:
                faults.append(f"{len(orphans)} of the {len(points)} {net} sources lie under no {net} bump, "
                              f"the first on {orphans[0]}")
        faults += [f"{name} ({net}) has no IR source under it" for name, net, *_ in placed if not fed[name]]

    counts = collections.Counter(bump[1] for bump in placed)
    for net in (options.always_on, options.switched, options.ground):
        if not counts[net]:
            faults.append(f"no bump carries {net}")
    for fault in faults:
        print(f"fault: {fault}")
    summary = ", ".join(f"{counts[net]} {net}" for net in sorted(counts))
    print(f"bumps: {len(bumps)} on {columns} columns and {len(options.rows)} rows, {summary}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"check-bump-view: {verdict}, {len(bumps)} bumps ({summary}), {len(faults)} faults")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
