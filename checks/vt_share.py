#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import CheckError, read_verilog

CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Taps, fillers and decaps carry no logic and are left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def def_types(path):
    types = []
    inside = False
    design = "?"
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                return design, types
            elif inside and words[0] == "-":
                types.append(words[2])
    raise ValueError(f"{path} has no complete COMPONENTS section")


def verilog_types(path, top):
    modules = read_verilog([path])
    if top not in modules:
        raise ValueError(f"{path} holds no module {top}")
    return top, [instance.type for instance in modules[top].instances]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or placed design (.def)")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--blocks", default=r"^(fakeram|ssc_bank$)", help="macros and hardened blocks, not counted")
    options = parser.parse_args()

    if options.design.endswith(".def"):
        design, types = def_types(options.design)
    else:
        if not options.top:
            raise ValueError("a netlist needs --top")
        design, types = verilog_types(options.design, options.top)

    blocks = re.compile(options.blocks)
    counts = Counter()
    physical = 0
    unknown = Counter()
    for type_name in types:
        match = CELL.match(type_name)
        if match and PHYSICAL.match(match["base"]):
            physical += 1
        elif match:
            counts[match["vt"]] += 1
        elif not blocks.search(type_name):
            unknown[type_name] += 1

    cells = sum(counts.values())
    for vt in ("R", "L", "SL", "SRAM"):
        if counts[vt]:
            print(f"{NAMES[vt]}: {counts[vt]} cells, {100.0 * counts[vt] / cells:.1f}%")
    print(f"left out: {physical} taps, fillers and decaps, {len(types) - cells - physical - sum(unknown.values())} macros and blocks")
    for type_name, count in unknown.most_common(5):
        print(f"fault: {count} instances of {type_name}, which is neither a kit cell nor a known block")
    if cells == 0:
        print(f"check-vt: FAIL, no kit cells found in {design}")
        return 1
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= options.limit and not unknown else "FAIL"
    print(f"check-vt: {verdict}, {design} SLVT {counts['SL']} of {cells} cells, {share:.1f}% against at most {options.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ValueError, OSError) as error:
        print(f"check-vt: FAIL, cannot run: {error}")
        sys.exit(1)
