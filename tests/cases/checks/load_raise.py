#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a load table of the grid analysis, with its summary beside it")
    parser.add_argument("target", help="the copy with every instance's power raised")
    parser.add_argument("--factor", type=float, required=True)
    options = parser.parse_args()

    source, target = pathlib.Path(options.source), pathlib.Path(options.target)
    lines = source.read_text().splitlines()
    if len(lines) < 2 or lines[0] != "instance\twatts":
        print(f"load_raise: {source} is no load table")
        return 1
    with open(target, "w") as stream:
        stream.write(lines[0] + "\n")
        for line in lines[1:]:
            name, watts = line.split("\t")
            stream.write(f"{name}\t{float(watts) * options.factor!r}\n")

    summary = json.loads(source.with_suffix(".json").read_text())
    for key in ("power_mw", "liberty_mw", "estimate_mw"):
        summary[key] *= options.factor
    summary["blocks_mw"] = {name: value * options.factor for name, value in summary["blocks_mw"].items()}
    target.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"load_raise: {len(lines) - 1} instances of {source} raised {options.factor:g} times into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
