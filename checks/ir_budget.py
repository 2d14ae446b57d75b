#!/usr/bin/env python3
import argparse
import csv
import pathlib
import re
import sys
import tomllib

from signoff_report import ReportError, check, changed_sources, identity, load, stale_layouts

DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)")
RUN_TEXT = re.compile(r" on the run (\S+), mode (\S+), corner (\S+)")
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")

# figures compared with sign-off's own text, which rounds them
PERCENT_TOLERANCE = 0.002
POWER_TOLERANCE_MW = 0.01


def read_limits(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path} cannot be read: {error}")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise ReportError(f"{path} gives no ir_drop_pct")
    return float(share), limits.get("power", {}).get("macro_mw", {})


def drops(report):
    """Worst drop of each net: percent, millivolts and the instance."""
    found = {}
    for item in check(report, "ir").get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{report['_path']}: the item {name} cannot be read: {item.get('text')!r}")
        found[name[len("drop/"):]] = (float(match[1]), float(match[3]), match[4])
    if not found:
        raise ReportError(f"{report['_path']} gives no drop of any net")
    return found


def peak_run(report, workload):
    """The power run, its window, and whether that window is the bench's peak."""
    power = check(report, "power")
    total = next((item for item in power.get("items", []) if item.get("name") == "total"), None)
    match = RUN_TEXT.search(total.get("text", "")) if total else None
    if not match:
        raise ReportError(f"{report['_path']} names no power run")
    window = next((WINDOW_NOTE.search(note) for note in power.get("notes", []) if WINDOW_NOTE.search(note)), None)
    if not window:
        raise ReportError(f"{report['_path']} gives no activity window")
    figures = report.get("figures", {})
    start, end = figures.get("bench_peak_start_ns"), figures.get("bench_peak_end_ns")
    faults = []
    if match[1] != workload:
        faults.append(f"{report['name']}: the power run is {match[1]}, not {workload}")
    if start is None or end is None:
        faults.append(f"{report['name']}: the bench prints no peak window")
    elif abs(float(window[1]) - start) > 0.01 or abs(float(window[2]) - end) > 0.01:
        faults.append(f"{report['name']}: activity from {window[1]} to {window[2]} ns is not the peak, {start} to {end} ns")
    return (match[1], match[2], match[3], float(window[1]), float(window[2])), faults


def macro_power(folder, estimates):
    """Count of each estimated macro and the Liberty power of them all, from the power run's instances."""
    path = pathlib.Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        raise ReportError(f"no instance power {path}")
    counts = {cell: 0 for cell in estimates}
    liberty_mw = 0.0
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["cell"] in counts:
                counts[row["cell"]] += 1
                liberty_mw += 1e3 * float(row["total_w"])
    return counts, liberty_mw


def voltages(folder, net, supply, ground, banks):
    """Worst drop in percent at each bank and over the other instances, from sign-off's voltage file."""
    path = pathlib.Path(folder) / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise ReportError(f"no voltage file {path}")
    nominal = 0.0 if net == ground else supply
    worst = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                instance = row["Instance"].replace("\\", "")
                group = instance if instance in banks else "other"
                drop = 100 * abs(float(row["Voltage"]) - nominal) / supply
                worst[group] = max(worst.get(group, 0.0), drop)
    except (KeyError, ValueError) as error:
        raise ReportError(f"{path} cannot be read: {error}")
    if not worst:
        raise ReportError(f"{path} holds no rows")
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="the bank's sign-off run")
    parser.add_argument("--top", required=True, help="the top's sign-off run")
    parser.add_argument("--bank-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--bank-layouts", nargs="*", default=[], help="files that the bank's run must have read")
    parser.add_argument("--top-layouts", nargs="*", default=[], help="files that the top's run must have read")
    parser.add_argument("--banks", nargs="+", required=True)
    parser.add_argument("--always-on", default="VDD")
    parser.add_argument("--switched", default="VDD_SC")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, required=True, help="volts of the power nets at the analysed corner")
    parser.add_argument("--load-factor", type=float, required=True, help="load of the limit over the peak load")
    parser.add_argument("--limit", type=float, required=True, help="drop of a rail in percent at that load")
    parser.add_argument("--workload", required=True, help="the bench run that gives the peak")
    parser.add_argument("--row", help="file for the summary row")
    options = parser.parse_args()

    def cannot_run(reason):
        print(f"exit-ir: FAIL, cannot run: {reason}")
        if options.row:
            pathlib.Path(options.row).write_text(f"static IR drop\tnone\t{options.limit:g} %\tFAIL (cannot run)\n")
        return 1

    try:
        bank, top = load(options.bank), load(options.top)
        bank_share, bank_estimates = read_limits(options.bank_limits)
        top_share, top_estimates = read_limits(options.top_limits)
        bank_drops, top_drops = drops(bank), drops(top)
        bank_run, faults = peak_run(bank, options.workload)
        top_run, top_faults = peak_run(top, options.workload)
        faults += top_faults
        faults += [f"{file} is not the file that the bank's run read" for file in stale_layouts(bank, options.bank_layouts)]
        faults += [f"{file} is not the file that the top's run read" for file in stale_layouts(top, options.top_layouts)]
        bank_macros = macro_power(options.bank, bank_estimates)
        top_macros = macro_power(options.top, top_estimates)
        top_banks = {net: voltages(options.top, net, options.supply, options.ground, options.banks)
                     for net in top_drops}
        bank_worst = {net: voltages(options.bank, net, options.supply, options.ground, [])["other"]
                      for net in bank_drops}
    except ReportError as error:
        return cannot_run(error)

    for net in (options.always_on, options.switched, options.ground):
        if net not in top_drops:
            return cannot_run(f"the top's run gives no drop of {net}")
    for net in (options.switched, options.ground):
        if net not in bank_drops:
            return cannot_run(f"the bank's run gives no drop of {net}")

    # figures read twice must agree, or the folders are not one run
    for level, level_drops, worst in (("bank", bank_drops, bank_worst),
                                      ("top", top_drops, {net: max(groups.values()) for net, groups in top_banks.items()})):
        for net, (percent, millivolts, _) in level_drops.items():
            if abs(worst[net] - percent) > PERCENT_TOLERANCE:
                faults.append(f"{level} {net}: the voltage file's worst drop {worst[net]:.4f} % is not the report's {percent} %")
            implied = millivolts / (10 * percent) if percent else options.supply
            if abs(implied - options.supply) > 0.01 * options.supply:
                faults.append(f"{level} {net}: {millivolts} mV is {percent} % of {implied:.3f} V, not of {options.supply} V")
    for note in check(top, "power").get("notes", []):
        match = BLOCK_NOTE.search(note)
        if match and abs(float(match[2]) - bank.get("figures", {}).get("power_mw", -1)) > POWER_TOLERANCE_MW:
            faults.append(f"the top counts each {match[1]} at {match[2]} mW, the bank's run gives "
                          f"{bank['figures'].get('power_mw')} mW")

    run, mode, corner, start, end = top_run
    print(f"bank run: {identity(bank)}")
    print(f"top run: {identity(top)}")
    for level, report in (("bank", bank), ("top", top)):
        changed = changed_sources(report)
        if changed:
            print(f"note: the {level}'s run read other versions of {', '.join(changed)} than the work tree holds")
    print(f"peak load: the bench run {run} from {start:g} to {end:g} ns (bench_peak_start_ns to bench_peak_end_ns), "
          f"mode {mode}, corner {corner}, {bank['figures'].get('power_mw', 0):.2f} mW a bank and "
          f"{top['figures'].get('power_mw', 0):.2f} mW at the top with the four banks")
    for level, estimates, (counts, liberty_mw) in (("bank", bank_estimates, bank_macros), ("top", top_estimates, top_macros)):
        parts = ", ".join(f"{counts[cell]} {cell} at {estimates[cell]:g} mW" for cell in sorted(estimates))
        estimate_mw = sum(counts[cell] * estimates[cell] for cell in estimates)
        print(f"sram power, {level}: an estimate, the requirements' {estimate_mw:.2f} mW ({parts}), "
              f"which sign-off adds to the kit Liberty's own {liberty_mw:.2f} mW")
    print(f"scaling: sign-off gives the drop at the peak load, and static drop is linear in the load, "
          f"so every figure below is multiplied by {options.load_factor:g}")

    factor = options.load_factor
    table = []
    worst_sum = (-1.0, "", "")
    for net in (options.always_on, options.switched, options.ground):
        top_percent, _, top_where = top_drops[net]
        if net in bank_drops:
            bank_percent, _, bank_where = bank_drops[net]
            table.append((net, "bank", bank_where, bank_percent, bank_share))
        table.append((net, "top", top_where, top_percent, top_share))
        if net in bank_drops:
            by_bank = {name: top_banks[net].get(name) for name in options.banks}
            missing = [name for name, value in by_bank.items() if value is None]
            if missing:
                return cannot_run(f"the top's {net} voltage file has no row of {', '.join(missing)}")
            sums = {name: value + bank_percent for name, value in by_bank.items()}
            if "other" in top_banks[net]:
                sums["top cells"] = top_banks[net]["other"]
            where = max(sums, key=sums.get)
            total = sums[where]
            print(f"{net} by bank at {factor:g} times the peak: "
                  + ", ".join(f"{name} {factor * value:.3f} %" for name, value in sums.items()))
        else:
            where, total = top_where, top_percent
        table.append((net, "sum", where, total, None))
        if total > worst_sum[0]:
            worst_sum = (total, net, where)

    print(f"{'rail':7} {'level':5} {'worst at':36} {'peak %':>7} {f'{factor:g} x %':>8} {'limit %':>8}")
    for net, level, where, percent, share in table:
        limit = options.limit if share is None else factor * share
        mark = "" if factor * percent <= limit else "  over"
        print(f"{net:7} {level:5} {where:36} {percent:7.3f} {factor * percent:8.3f} {limit:8.3f}{mark}")
        if mark:
            faults.append(f"{net} {level}: {factor * percent:.3f} % over {limit:.3f} %")

    for fault in faults:
        print(f"fault: {fault}")
    total, net, where = worst_sum
    figure = f"{factor * total:.3f} % ({net}, {where})"
    verdict = "PASS" if not faults else "FAIL"
    print(f"exit-ir: {verdict}, worst rail {net} at {factor * total:.3f} % of the supply at {factor:g} times the peak "
          f"load (limit {options.limit:g} %), {len(faults)} faults")
    if options.row:
        pathlib.Path(options.row).write_text(
            f"static IR drop at {factor:g} x peak, worst rail\t{figure}\t{options.limit:g} % a rail\t{verdict}\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
