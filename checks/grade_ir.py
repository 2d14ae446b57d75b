#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys
import tomllib

DROP_TEXT = re.compile(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+)")
ANNOTATION = re.compile(r"^(vcd|unannotated)\s+(\d+)")
POWER_LINE = re.compile(r"^grade-power: (\S+) ([\d.]+) mW over (\S+)")
PERIOD_WARNING = re.compile(r"clock (\S+) vcd period (\S+) differs from SDC clock period (\S+)")


class GradeError(Exception):
    pass


def estimates(pairs):
    """CELL=MW pairs of the SRAM estimates, in watts."""
    table = {}
    for pair in pairs:
        cell, _, milliwatts = pair.partition("=")
        try:
            table[cell] = 1e-3 * float(milliwatts)
        except ValueError:
            raise GradeError(f"the estimate {pair!r} is not CELL=MW")
    return table


def power_table(path, sram_watts):
    """Each instance's watts, with the SRAM estimate added to Liberty's own, and the parts of the total."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise GradeError(f"no power table {path}")
    watts = {}
    parts = {"liberty": 0.0, "estimate": 0.0, "counts": {cell: 0 for cell in sram_watts}}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                own = float(row["total_w"])
            except (KeyError, TypeError, ValueError):
                raise GradeError(f"{path} cannot be read at {row}")
            extra = sram_watts.get(row["cell"], 0.0)
            if row["cell"] in sram_watts:
                parts["counts"][row["cell"]] += 1
            watts[row["instance"]] = own + extra
            parts["liberty"] += own
            parts["estimate"] += extra
    if not watts:
        raise GradeError(f"{path} holds no instance")
    return watts, parts


def annotation(log, scope):
    """Pins annotated from the window and pins left out, for one scope of a power log."""
    counts = {}
    with open(log) as stream:
        for line in stream:
            match = PERIOD_WARNING.search(line)
            if match:
                raise GradeError(f"{log}: the window runs {match[1]} at another period than the power run, {line.strip()}")
            match = ANNOTATION.match(line)
            if match:
                counts[match[1]] = int(match[2])
            match = POWER_LINE.match(line)
            if match and match[1] == scope:
                if "vcd" not in counts:
                    raise GradeError(f"{log} gives no annotation for {scope}")
                return counts["vcd"], counts.get("unannotated", 0)
    raise GradeError(f"{log} gives no power of {scope}")


def command_load(options):
    sram_watts = estimates(options.estimate)
    watts, parts = power_table(options.power, sram_watts)
    annotated, left = annotation(options.log, options.scope)
    if annotated == 0 or left > 0.05 * (annotated + left):
        raise GradeError(f"{options.scope}: {left} of {annotated + left} pins have no activity from the window")
    for pair in options.block:
        instance, _, table = pair.partition("=")
        if instance not in watts:
            raise GradeError(f"{options.power} has no instance {instance}")
        block_watts, block_parts = power_table(table, sram_watts)
        watts[instance] = sum(block_watts.values())
        parts["estimate"] += block_parts["estimate"]
        parts["liberty"] += block_parts["liberty"]
        parts.setdefault("blocks", {})[instance] = watts[instance]
    with open(options.out, "w") as stream:
        stream.write("instance\twatts\n")
        for name, value in watts.items():
            stream.write(f"{name}\t{value!r}\n")
    summary = {
        "scope": options.scope,
        "power_mw": 1e3 * sum(watts.values()),
        "liberty_mw": 1e3 * parts["liberty"],
        "estimate_mw": 1e3 * parts["estimate"],
        "sram_counts": parts["counts"],
        "blocks_mw": {name: 1e3 * value for name, value in parts.get("blocks", {}).items()},
        "annotated_pins": annotated,
        "pins_without_activity": left,
    }
    pathlib.Path(options.out).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    srams = ", ".join(f"{count} {cell}" for cell, count in parts["counts"].items() if count)
    blocks = f", {len(summary['blocks_mw'])} blocks with their own runs" if summary["blocks_mw"] else ""
    print(f"grade-load: {options.scope} {summary['power_mw']:.3f} mW ({summary['liberty_mw']:.3f} mW from Liberty, "
          f"{summary['estimate_mw']:.3f} mW of SRAM estimates, {srams} here{blocks}), {annotated} pins annotated, "
          f"{left} without activity")
    return 0


def command_sources(options):
    with open(options.sources, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    bumps = []
    with open(options.bumps) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows):
        bumps.append((row["net"], float(row["x"]), float(row["y"]), float(row["pad"])))
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []
    for net in options.nets:
        points = sources.get(net, [])
        if not points:
            faults.append(f"{options.sources} gives no source of {net}")
            continue
        fed = set()
        for layer, x, y in points:
            under = [index for index, (bump_net, bump_x, bump_y, pad) in enumerate(bumps)
                     if bump_net == net and abs(x - bump_x) <= pad / 2 and abs(y - bump_y) <= pad / 2]
            if layer != options.layer:
                faults.append(f"{net} source at ({x}, {y}) is on {layer}, not {options.layer}")
            if not under:
                faults.append(f"{net} source at ({x}, {y}) lies under no {net} bump")
            fed.update(under)
        unfed = [index for index, bump in enumerate(bumps) if bump[0] == net and index not in fed]
        if unfed:
            faults.append(f"{len(unfed)} {net} bumps have no source under them")
        volts = 0.0 if net == options.ground else options.supply
        with open(out / f"{net}.vsrc", "w") as stream:
            for _, x, y in points:
                stream.write(f"{x:.3f}, {y:.3f}, {options.size:g}, {volts:g}\n")
        print(f"grade-sources: {net} at {len(points)} points under {len(fed)} bumps")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        raise GradeError(f"{len(faults)} faults in the bump sources")
    return 0


def voltages(path, nominal, supply):
    """Worst drop in percent of the supply over each instance, from a grid analysis's voltage file."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise GradeError(f"no voltage file {path}")
    worst = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                instance = row["Instance"].replace("\\", "")
                drop = 100 * abs(float(row["Voltage"]) - nominal) / supply
            except (KeyError, TypeError, ValueError):
                raise GradeError(f"{path} cannot be read at {row}")
            if drop > worst.get(instance, -1.0):
                worst[instance] = drop
    if not worst:
        raise GradeError(f"{path} holds no rows")
    return worst


def summary(path):
    path = pathlib.Path(path).with_suffix(".json")
    if not path.is_file():
        raise GradeError(f"no load summary {path}")
    return json.loads(path.read_text())


def level_drops(options):
    """Worst drop of each net of each bank and of the top, at the analysed load, in percent."""
    if len(options.bank_ir) != len(options.banks):
        raise GradeError(f"{len(options.bank_ir)} bank analyses for {len(options.banks)} banks")
    nominal = {net: 0.0 if net == options.ground else options.supply
               for net in (options.always_on, options.switched, options.ground)}
    bank = {}
    for name, folder in zip(options.banks, options.bank_ir):
        for net in (options.switched, options.ground):
            worst = voltages(pathlib.Path(folder) / f"{net}.voltage.csv", nominal[net], options.supply)
            where = max(worst, key=worst.get)
            bank[name, net] = (worst[where], where)
    top = {}
    for net in (options.always_on, options.switched, options.ground):
        top[net] = voltages(pathlib.Path(options.top_ir) / f"{net}.voltage.csv", nominal[net], options.supply)
        for name in options.banks if net != options.always_on else []:
            if name not in top[net]:
                raise GradeError(f"the top's {net} voltage file has no row of {name}")
    return bank, top


def runs(options):
    """The inputs with their digests, and the activity window."""
    lines = [f"input: {path} sha256 {digest(path)[:16]}" for path in options.inputs]
    window = {}
    with open(options.bench_log) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] in ("peak_start_ns", "peak_end_ns"):
                window[fields[1]] = fields[2]
    if len(window) != 2:
        raise GradeError(f"{options.bench_log} gives no peak window")
    lines.append(f"activity: the bench's peak window from {window['peak_start_ns']} to {window['peak_end_ns']} ns "
                 f"({options.bench_log})")
    return lines


def command_judge(options):
    name = options.name
    try:
        bank, top = level_drops(options)
        bank_loads = [summary(path) for path in options.bank_load]
        top_load = summary(options.top_load)
        inputs = runs(options)
    except (OSError, GradeError, json.JSONDecodeError) as error:
        print(f"{name}: FAIL, cannot run: {error}")
        if options.row:
            pathlib.Path(options.row).write_text(f"{options.criterion}\tnone\t{options.limit:g} %\tFAIL (cannot run)\n")
        return 1

    factor = options.load_factor
    print("\n".join(inputs))
    for name_, load in zip(options.banks, bank_loads):
        print(f"power {name_}: {load['power_mw']:.3f} mW ({load['liberty_mw']:.3f} from Liberty, "
              f"{load['estimate_mw']:.3f} of SRAM estimates)")
    print(f"power ssc_top: {top_load['power_mw']:.3f} mW, of which the four banks "
          f"{sum(top_load['blocks_mw'].values()):.3f} mW")
    print(f"scaling: the grid analyses ran at the peak load, and static drop is linear in the load, "
          f"so every drop below is multiplied by {factor:g}")

    faults = []
    rows = []
    totals = {}
    for net in (options.always_on, options.switched, options.ground):
        top_worst = top[net]
        where = max(top_worst, key=top_worst.get)
        rows.append((net, "top", where, top_worst[where], options.top_share))
        if net == options.always_on:
            totals[net] = (top_worst[where], where)
            continue
        worst_bank = max(options.banks, key=lambda name_: bank[name_, net][0])
        rows.append((net, "bank", f"{worst_bank} {bank[worst_bank, net][1]}", bank[worst_bank, net][0],
                     options.bank_share))
        sums = {name_: top_worst[name_] + bank[name_, net][0] for name_ in options.banks}
        others = {instance: drop for instance, drop in top_worst.items() if instance not in options.banks}
        if others:
            other = max(others, key=others.get)
            sums[f"top cell {other}"] = others[other]
        print(f"{net} by bank at {factor:g} times the peak (top to the pins, bank from them): " + ", ".join(
            f"{name_} {factor * top_worst[name_]:.3f} + {factor * bank[name_, net][0]:.3f} = {factor * sums[name_]:.3f} %"
            for name_ in options.banks))
        where = max(sums, key=sums.get)
        totals[net] = (sums[where], where)

    print(f"{'rail':7} {'level':5} {'worst at':44} {'peak %':>7} {f'{factor:g} x %':>8} {'share %':>8}")
    for net, level, where, percent, share in rows:
        mark = "" if factor * percent <= share else "  over"
        print(f"{net:7} {level:5} {where[:44]:44} {percent:7.3f} {factor * percent:8.3f} {share:8.3f}{mark}")
        if mark:
            faults.append(f"{net} {level}: {factor * percent:.3f} % over its share {share:.3f} %")
    for net, (percent, where) in totals.items():
        mark = "" if factor * percent <= options.limit else "  over"
        print(f"{net:7} {'sum':5} {where[:44]:44} {percent:7.3f} {factor * percent:8.3f} {options.limit:8.3f}{mark}")
        if mark:
            faults.append(f"{net}: {factor * percent:.3f} % over {options.limit:g} %")

    for fault in faults:
        print(f"fault: {fault}")
    net = max(totals, key=lambda key: totals[key][0])
    percent, where = totals[net]
    verdict = "PASS" if not faults else "FAIL"
    print(f"{name}: {verdict}, worst rail {net} at {factor * percent:.3f} % of the supply at {factor:g} times the "
          f"peak load ({where}, limit {options.limit:g} %), {len(faults)} faults")
    if options.row:
        pathlib.Path(options.row).write_text(
            f"{options.criterion}\t{factor * percent:.3f} % ({net}, {where})\t{options.limit:g} % a rail\t{verdict}\n")
    return 0 if verdict == "PASS" else 1


def signoff_figures(folder):
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        raise GradeError(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name", "").startswith("drop/"):
            match = DROP_TEXT.match(item.get("text", ""))
            if not match:
                raise GradeError(f"{path}: the item {item['name']} cannot be read")
            drops[item["name"][len("drop/"):]] = float(match[1])
    power = report.get("figures", {}).get("power_mw")
    if power is None or not drops:
        raise GradeError(f"{path} gives no power or no drop")
    return report, float(power), drops


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def command_compare(options):
    name = options.name
    try:
        bank_report, bank_power, bank_signoff = signoff_figures(options.bank_signoff)
        top_report, top_power, top_signoff = signoff_figures(options.top_signoff)
        faults = []
        for level, report, layout in (("bank", bank_report, options.bank_def), ("top", top_report, options.top_def)):
            if digest(layout) not in report.get("inputs", {}).values():
                faults.append(f"the {level}'s sign-off run did not read {layout}")
        bank, top = level_drops(options)
        bank_loads = [summary(path) for path in options.bank_load]
        top_load = summary(options.top_load)
        inputs = runs(options)
    except (OSError, GradeError, json.JSONDecodeError) as error:
        print(f"{name}: FAIL, cannot run: {error}")
        return 1

    own_bank_power = max(load["power_mw"] for load in bank_loads)
    table = [("power", "bank", bank_power, own_bank_power, "mW"),
             ("power", "top", top_power, top_load["power_mw"], "mW")]
    for net in (options.switched, options.ground):
        own = max(bank[name_, net][0] for name_ in options.banks)
        table.append((net, "bank", bank_signoff.get(net), own, "%"))
    for net in (options.always_on, options.switched, options.ground):
        table.append((net, "top", top_signoff.get(net), max(top[net].values()), "%"))

    print("\n".join(inputs))
    print(f"{'figure':7} {'level':5} {'sign-off':>9} {'own':>9} {'unit':4} {'change':>8}")
    for figure, level, theirs, own, unit in table:
        if theirs is None:
            faults.append(f"sign-off gives no {figure} of the {level}")
            continue
        change = 100 * (own - theirs) / theirs
        mark = "" if abs(change) <= options.tolerance else "  apart"
        print(f"{figure:7} {level:5} {theirs:9.4f} {own:9.4f} {unit:4} {change:+7.2f}%{mark}")
        if mark:
            faults.append(f"{level} {figure}: {own:.4f} {unit} is {change:+.2f} % from sign-off's {theirs:.4f}")
    print("note: the bank's own figures are the highest of the four banks, each with its own activity; "
          "sign-off counts every bank with one run")
    for fault in faults:
        print(f"fault: {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"{name}: {verdict}, every figure within {options.tolerance:g} % of sign-off's own on the same layouts"
          if not faults else f"{name}: FAIL, {len(faults)} figures apart from sign-off's or not comparable")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    load = commands.add_parser("load", help="the load of one level for the grid analysis")
    load.add_argument("--power", required=True, help="the level's power table")
    load.add_argument("--log", required=True, help="the power run's log")
    load.add_argument("--scope", required=True, help="the scope of the window that the table was made from")
    load.add_argument("--estimate", nargs="*", default=[], help="CELL=MW added to each SRAM of that cell")
    load.add_argument("--block", nargs="*", default=[], help="INSTANCE=TABLE: a block counted with its own table")
    load.add_argument("--out", required=True)

    sources = commands.add_parser("sources", help="the grid's feed points under the bumps")
    sources.add_argument("--sources", required=True)
    sources.add_argument("--bumps", required=True)
    sources.add_argument("--nets", nargs="+", required=True)
    sources.add_argument("--layer", default="M9")
    sources.add_argument("--size", type=float, required=True, help="side of a feed point in um")
    sources.add_argument("--supply", type=float, required=True)
    sources.add_argument("--ground", default="VSS")
    sources.add_argument("--out", required=True)

    for command, text in (("judge", "the drop of each rail and level against the shares and the limit"),
                          ("compare", "the drops and powers of an own run against sign-off's on the same layouts")):
        judged = commands.add_parser(command, help=text)
        judged.add_argument("--name", required=True, help="the name that the verdict line starts with")
        judged.add_argument("--bench-log", required=True, help="the bench run that gave the activity")
        judged.add_argument("--inputs", nargs="*", default=[], help="layouts and netlists, named in the log with their digests")
        judged.add_argument("--banks", nargs="+", required=True)
        judged.add_argument("--bank-ir", nargs="+", required=True, help="each bank's grid analysis, in the order of --banks")
        judged.add_argument("--bank-load", nargs="+", required=True)
        judged.add_argument("--top-ir", required=True)
        judged.add_argument("--top-load", required=True)
        judged.add_argument("--supply", type=float, required=True)
        judged.add_argument("--always-on", default="VDD")
        judged.add_argument("--switched", default="VDD_SC")
        judged.add_argument("--ground", default="VSS")
    judge = commands.choices["judge"]
    judge.add_argument("--load-factor", type=float, required=True)
    judge.add_argument("--limit", type=float, required=True, help="drop of a rail in percent at that load")
    judge.add_argument("--bank-share", type=float, required=True, help="the bank's part of the limit")
    judge.add_argument("--top-share", type=float, required=True, help="the top's part of the limit")
    judge.add_argument("--criterion", default="static IR drop")
    judge.add_argument("--row", help="file for the summary row")
    compare = commands.choices["compare"]
    compare.add_argument("--bank-signoff", required=True)
    compare.add_argument("--top-signoff", required=True)
    compare.add_argument("--bank-def", required=True)
    compare.add_argument("--top-def", required=True)
    compare.add_argument("--tolerance", type=float, required=True, help="largest change in percent of sign-off's figure")

    options = parser.parse_args()
    try:
        return {"load": command_load, "sources": command_sources, "judge": command_judge,
                "compare": command_compare}[options.command](options)
    except (OSError, GradeError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        print(f"grade-{options.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
