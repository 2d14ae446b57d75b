#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a sign-off run's folder")
    parser.add_argument("target", help="the copy with every static drop raised")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--ground", default="VSS")
    options = parser.parse_args()

    source, target = pathlib.Path(options.source), pathlib.Path(options.target)
    shutil.rmtree(target, ignore_errors=True)
    (target / "ir").mkdir(parents=True)
    (target / "power").mkdir()
    shutil.copy(source / "power" / "instances.tsv", target / "power" / "instances.tsv")

    # voltages move away from their nominal level by the factor
    files = sorted((source / "ir").glob("*.voltage.csv"))
    if not files:
        print(f"ir_raise: no voltage file in {source / 'ir'}")
        return 1
    for path in files:
        net = path.name[:-len(".voltage.csv")]
        nominal = 0.0 if net == options.ground else options.supply
        with open(path) as stream, open(target / "ir" / path.name, "w") as copy:
            copy.write(next(stream))
            for line in stream:
                fields = line.rstrip("\n").split(",")
                fields[-1] = f"{nominal + (float(fields[-1]) - nominal) * options.factor:.6f}"
                copy.write(",".join(fields) + "\n")

    report = json.loads((source / "report.json").read_text())
    scale = lambda match: f"{float(match[1]) * options.factor:.5g} % {match[2]}{float(match[3]) * options.factor:.3g} mV"
    for item in report["checks"]["ir"]["items"]:
        item["text"] = re.sub(r"^([\d.]+) % (\(at most [\d.]+\), )([\d.]+) mV", scale, item["text"])
    (target / "report.json").write_text(json.dumps(report, indent=1))
    print(f"ir_raise: {len(files)} nets of {source} raised {options.factor:g} times into {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
