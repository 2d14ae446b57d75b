#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", required=True)
    parser.add_argument("--add", type=float, required=True, help="capacitance in the SPEF's own unit")
    options = parser.parse_args()

    index = None
    inside = False
    added = False
    with open(options.source) as source, open(options.target, "w") as target:
        for line in source:
            words = line.split()
            if index is None and len(words) == 2 and words[1] == options.net and words[0].startswith("*"):
                index = words[0]
            if words[:1] == ["*D_NET"] and index is not None and words[1] in (index, options.net):
                inside = True
                line = f"*D_NET {words[1]} {float(words[2]) + options.add:g}\n"
            elif inside and words[:1] == ["*END"]:
                inside = False
            elif inside and not added and len(words) == 3 and re.fullmatch(r"\d+", words[0]):
                line = f"{words[0]} {words[1]} {float(words[2]) + options.add:g}\n"
                added = True
            target.write(line)
    if not added:
        print(f"{options.source} has no grounded capacitance on {options.net}")
        return 1
    print(f"{options.net}: {options.add:g} more to ground")
    return 0


if __name__ == "__main__":
    sys.exit(main())
