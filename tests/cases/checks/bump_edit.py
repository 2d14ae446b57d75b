#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move", nargs=2, action="append", default=[], metavar=("BUMP", "DX"),
                        help="shift a bump east by DX um")
    parser.add_argument("--net", nargs=2, action="append", default=[], metavar=("BUMP", "NET"),
                        help="give a bump another net")
    options = parser.parse_args()

    moves = {name: float(step) for name, step in options.move}
    nets = dict(options.net)
    edited = set()
    lines = []
    with open(options.source) as stream:
        for line in stream:
            fields = line.rstrip("\n").split(",")
            name = fields[0]
            if line.startswith("#") or len(fields) != 5 or name not in moves.keys() | nets.keys():
                lines.append(line)
                continue
            if name in moves:
                fields[2] = f"{float(fields[2]) + moves[name]:.3f}"
            if name in nets:
                fields[1] = nets[name]
            edited.add(name)
            lines.append(",".join(fields) + "\n")
    missing = (moves.keys() | nets.keys()) - edited
    if missing:
        print(f"bump_edit: no bump {', '.join(sorted(missing))} in {options.source}")
        return 1
    with open(options.target, "w") as stream:
        stream.writelines(lines)
    print(f"bump_edit: {len(edited)} bumps edited into {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
