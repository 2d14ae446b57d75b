#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off's ir folder, with one NET.voltage.csv a supply")
    parser.add_argument("--supply", type=float, default=0.63, help="volts of the power nets")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--banks", default=r"^u_bank\d+$")
    options = parser.parse_args()

    folder = pathlib.Path(options.folder)
    files = sorted(folder.glob("*.voltage.csv"))
    if not files:
        print(f"bumps ir: FAIL, cannot run: no voltage file in {folder}")
        return 1
    bank_name = re.compile(options.banks)
    worst = {}
    for path in files:
        net = path.name[:-len(".voltage.csv")]
        nominal = 0.0 if net.startswith("VSS") else options.supply
        with open(path) as stream:
            for row in csv.DictReader(stream):
                instance = row["Instance"].replace("\\", "")
                drop = abs(float(row["Voltage"]) - nominal)
                group = instance if bank_name.search(instance) else "top cells"
                key = (net, group)
                if key not in worst or drop > worst[key][0]:
                    worst[key] = (drop, instance, float(row["X location"]), float(row["Y location"]))

    if not worst:
        print(f"bumps ir: FAIL, cannot run: the voltage files in {folder} hold no rows")
        return 1
    print(f"{'net':8} {'where':10} {'drop (mV)':>9} {'drop (%)':>8}  at")
    over = 0
    for (net, group), (drop, instance, x, y) in sorted(worst.items()):
        share = 100 * drop / options.supply
        over += share > options.limit
        print(f"{net:8} {group:10} {1e3 * drop:9.2f} {share:8.3f}  {instance} ({x:g}, {y:g})")
    verdict = "PASS" if not over else "FAIL"
    print(f"bumps ir: {verdict}, {over} of {len(worst)} groups over {options.limit}% of {options.supply} V")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
