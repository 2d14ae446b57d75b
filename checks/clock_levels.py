#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left

from session_table import CheckError, Session


def clock_targets(path):
    """Rows of the specification's table under the heading Clock trees: level, skew target, insertion delay."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == "Clock trees" and set(lines[index + 1].strip()) <= set("~-=^") and lines[index + 1].strip())
    except StopIteration:
        raise CheckError(f"{path} has no section Clock trees")
    rows = []
    for line in lines[start + 2:]:
        if line.strip() and set(line.strip()) <= set("~-=^") and rows:
            break
        if re.match(r"^\s*\* - ", line):
            rows.append([line.split("* - ", 1)[1].strip()])
        elif re.match(r"^\s+- ", line) and rows:
            rows[-1].append(line.split("- ", 1)[1].strip())
    if len(rows) < 2 or rows[0][:1] != ["level"]:
        raise CheckError(f"the table under Clock trees in {path} has no header row starting with 'level'")
    targets = {}
    for row in rows[1:]:
        if len(row) != 3:
            raise CheckError(f"the row {row} under Clock trees in {path} does not have three cells")
        level, skew, insertion = row
        skew_ps = re.search(r"(\d+(?:\.\d+)?) ps", skew)
        if not skew_ps:
            raise CheckError(f"the skew target of {level} under Clock trees names no figure in ps: {skew!r}")
        insertion_ps = re.search(r"(\d+(?:\.\d+)?) ps", insertion)
        targets[level] = (float(skew_ps.group(1)), float(insertion_ps.group(1)) if insertion_ps else None, skew, insertion)
    for level in ("bank", "top"):
        if level not in targets:
            raise CheckError(f"the table under Clock trees in {path} has no row for {level}")
    return targets


def tree_paths(path, pin="clk"):
    """Earliest and latest clock tree path of the bank's timing view, in ns, as tables over input slew."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the bank's timing view {path}: {error.strerror}")
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        raise CheckError(f"{path} gives no time unit of 1ps or 1ns")
    scale = 0.001 if unit.group(1) == "ps" else 1.0
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        if "input_net_transition" in body and index:
            templates[name] = [float(value) * scale for value in index.group(1).split(",")]
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)' % pin, text)
    if not start:
        raise CheckError(f"{path} has no pin {pin}")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.compile(r"timing_type\s*:\s*%s\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"" % kind,
                           re.S).search(text, start.end())
        if not match or match.group(1) not in templates:
            raise CheckError(f"{path} has no {kind} table of input slew at {pin}")
        values = [float(value) * scale for value in match.group(2).split(",")]
        found[kind] = (templates[match.group(1)], values)
    return found


def lookup(table, slew):
    index, values = table
    at = min(max(bisect_left(index, slew), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (slew - low) / (high - low)


def spread(latencies):
    return max(latencies) - min(latencies)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="one table of each flat session of the functional mode")
    parser.add_argument("--specification", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="CORNER=LIBERTY, the bank's timing view at each corner")
    parser.add_argument("--clock", default="clk")
    options = parser.parse_args()

    targets = clock_targets(options.specification)
    for level, (skew, insertion, skew_text, insertion_text) in targets.items():
        print(f"target, {level}: skew {skew:g} ps ({skew_text}); insertion {insertion_text}")
    views = {}
    for item in options.views:
        corner, _, path = item.partition("=")
        views[corner] = tree_paths(path)

    faults = []
    measured = []
    for session in (Session(path) for path in options.tables):
        if session.corner not in views:
            raise CheckError(f"no bank timing view is given for the corner {session.corner}")
        sinks = [sink for sink in session.sinks if sink[1] == options.clock]
        unclocked = [sink[2] for sink in session.sinks if sink[1] == "-"]
        if unclocked:
            faults.append(f"{len(unclocked)} clock pins get no clock in {session.name}, first {unclocked[0]}")
        banks = sorted(session.entries)
        if not banks or not sinks:
            raise CheckError(f"{session.path} holds no bank entries or no {options.clock} sinks")
        middle = {sink[2]: (sink[5] + sink[6]) / 2 for sink in sinks}

        def row(label, pins, target=None):
            values = [middle[pin] for pin in pins]
            if not values:
                raise CheckError(f"no {options.clock} sinks in the group {label} of {session.name}")
            skew_ps = spread(values) * 1000
            verdict = "-" if target is None else ("ok" if skew_ps <= target else "over")
            print(f"{session.corner:6} {label:34} {len(values):6} {min(values):8.4f} {max(values):8.4f} "
                  f"{sum(values) / len(values):8.4f} {skew_ps:7.1f} {'-' if target is None else f'{target:g}':>7} {verdict}")
            if verdict == "over":
                faults.append(f"{label} at {session.corner}: skew {skew_ps:.1f} ps against {target:g} ps")
            measured.append((label, session.corner, skew_ps, target))
            return values

        print()
        print(f"{'corner':6} {'group':34} {'sinks':>6} {'min ns':>8} {'max ns':>8} {'mean ns':>8} {'skew ps':>7} {'target':>7}")
        top_registers = [sink[2] for sink in sinks if sink[0] == "top" and not sink[3]]
        port_registers = [sink[2] for sink in sinks if sink[0] != "top" and sink[4]]
        row("top registers, bank port registers", top_registers + port_registers, targets["top"][0])
        row("top registers", top_registers)
        row("top SRAM clock pins", [sink[2] for sink in sinks if sink[0] == "top" and sink[3]])
        for bank in banks:
            row(f"{bank}: registers and SRAMs", [sink[2] for sink in sinks if sink[0] == bank], targets["bank"][0])
        row("every register and SRAM", [sink[2] for sink in sinks])

        # insertion inside each bank against the bank's timing view at the slew of its entry
        print(f"{'corner':6} {'bank':8} {'entry ns':>8} {'slew ps':>7} {'flat min':>8} {'view min':>8} {'flat max':>8} {'view max':>8}")
        for bank in banks:
            if len(session.entries[bank]) != 1:
                faults.append(f"{bank}/{options.clock} reaches {len(session.entries[bank])} cells, where the view assumes one tree")
                continue
            pin, entry_early, entry_late, slew = session.entries[bank][0]
            entry = (entry_early + entry_late) / 2
            inside = [middle[sink[2]] for sink in sinks if sink[0] == bank]
            earliest = min(inside) - entry
            latest = max(inside) - entry
            view_min = lookup(views[session.corner]["min_clock_tree_path"], slew)
            view_max = lookup(views[session.corner]["max_clock_tree_path"], slew)
            print(f"{session.corner:6} {bank:8} {entry:8.4f} {slew * 1000:7.1f} "
                  f"{earliest:8.4f} {view_min:8.4f} {latest:8.4f} {view_max:8.4f}")
            for level, (skew, insertion, _, _) in targets.items():
                if insertion is not None and level == "bank" and latest * 1000 > insertion:
                    faults.append(f"{bank} insertion {latest * 1000:.1f} ps at {session.corner} against {insertion:g} ps")
        if targets["top"][1] is not None:
            latest = max(middle.values()) * 1000
            if latest > targets["top"][1]:
                faults.append(f"insertion {latest:.1f} ps at {session.corner} against {targets['top'][1]:g} ps")

    print()
    for fault in faults:
        print(f"fault: {fault}")
    judged = [item for item in measured if item[3] is not None]
    worst = max(judged, key=lambda item: item[2] - item[3])
    summary = f"{len(judged)} skews judged, worst {worst[0]} at {worst[1]}: {worst[2]:.1f} ps against {worst[3]:g} ps"
    if faults:
        print(f"check-clock-levels: FAIL, {len(faults)} faults, {summary}")
        return 1
    print(f"check-clock-levels: PASS, {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check-clock-levels: FAIL, cannot run: {error}")
        sys.exit(1)
