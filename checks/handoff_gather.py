#!/usr/bin/env python3
import argparse
import filecmp
import glob
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")


class HandoffError(Exception):
    pass


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def needed(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise HandoffError(f"{path} is missing or empty")
    return path


def git(*arguments, binary=False):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


class Run:
    """One whole sign-off run of a level, as its report and log give it."""

    def __init__(self, folder):
        self.folder = folder
        report = needed(os.path.join(folder, "report.json"))
        try:
            self.report = json.load(open(report))
        except ValueError:
            raise HandoffError(f"cannot read {report}")
        self.digest = digest(report)
        self.name = self.report.get("name", os.path.basename(folder))
        log = needed(folder.rstrip("/") + ".log")
        verdicts = [line.strip() for line in open(log) if line.startswith("SIGNOFF ")]
        if not verdicts:
            raise HandoffError(f"{log} holds no verdict")
        self.verdict = verdicts[-1]
        if self.report.get("verdict") != "PASS" or not self.verdict.startswith("SIGNOFF PASS"):
            raise HandoffError(f"the sign-off run in {folder} did not pass: {self.verdict}")
        if self.report.get("not_run"):
            raise HandoffError(f"the sign-off run in {folder} left checks out: {self.report['not_run']}")
        self.inputs = self.report.get("inputs", {})

    def label(self):
        return f"sign-off {self.name} ({self.report.get('version', '?')}, report.json {self.digest[:12]})"


class Level:
    def __init__(self, out, name, step):
        self.out = out
        self.name = name
        self.step = step
        self.lines = []
        os.makedirs(os.path.join(out, name), exist_ok=True)

    def put(self, source, target, origin):
        needed(source)
        destination = os.path.join(self.out, target)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copyfile(source, destination)
        self.lines.append((target, origin))

    def write(self):
        # appended, since a level's views come from more than one step
        with open(os.path.join(self.out, f".{self.name}.{self.step}.sources"), "a") as out:
            for target, origin in self.lines:
                out.write(f"{target}\t{origin}\n")


def read_bytes(path, runs, key):
    """The bytes of a project file as the given runs read it, from the tree or from the file's history."""
    needed(path)
    wanted = {run.inputs[key] for run in runs if key in run.inputs}
    if not wanted:
        raise HandoffError(f"no sign-off run read {key}")
    if len(wanted) > 1:
        raise HandoffError(f"the sign-off runs read different versions of {key}")
    wanted = wanted.pop()
    if digest(path) == wanted:
        return open(path, "rb").read(), "as sign-off read it"
    for commit in git("log", "--format=%H", "--", key).split():
        content = git("show", f"{commit}:{key}", binary=True)
        if hashlib.sha256(content).hexdigest() == wanted:
            return content, f"commit {commit[:7]}, as sign-off read it; the tree's copy differs"
    raise HandoffError(f"{key} differs from what sign-off read, and no commit holds that version")


def signed(path, runs):
    """A built file that the runs judged, unchanged since."""
    found = digest(needed(path))
    names = [run.name for run in runs if found in run.inputs.values()]
    if not names:
        raise HandoffError(f"{path} is not the file that sign-off judged; run sign-off again on it")
    return f"judged by sign-off {', '.join(names)}"


def level(options):
    run = Run(options.signoff)
    others = [Run(folder) for folder in options.also]
    runs = [run] + others
    out = Level(options.out, options.name, "level")
    name = options.name

    # layout and abstract
    signed(options.layout, [run])
    out.put(options.gds, f"{name}/{name}.gds", signed(options.gds, runs))
    if options.lef:
        out.put(options.lef, f"{name}/{name}.lef", signed(options.lef, runs))
    for pair in options.liberty:
        corner, _, path = pair.partition("=")
        out.put(path, f"{name}/{name}_{corner}.lib", signed(path, runs))

    # netlists of the judged layout, with and without supply pins
    out.put(os.path.join(run.folder, "layout", "final.v"), f"{name}/{name}.v", f"{run.label()}, layout/final.v")
    out.put(os.path.join(run.folder, "layout", "final.pg.v"), f"{name}/{name}.pg.v",
            f"{run.label()}, layout/final.pg.v")

    # parasitics: one file for each extraction that sign-off made
    spefs = {corner: needed(os.path.join(run.folder, "parasitics", f"{corner}.spef")) for corner in CORNERS}
    groups = []
    for corner, path in spefs.items():
        for group in groups:
            if filecmp.cmp(spefs[group[0]], path, shallow=False):
                group.append(corner)
                break
        else:
            groups.append([corner])
    for group in groups:
        target = f"{name}/{name}.spef" if len(groups) == 1 else f"{name}/{name}_{group[0]}.spef"
        out.put(spefs[group[0]], target, f"{run.label()}, parasitics/{group[0]}.spef, timed at {' '.join(group)}")

    # constraints as sign-off reads them, and as its timer held them at each corner
    for pair in options.sdc:
        mode, _, path = pair.partition("=")
        content, origin = read_bytes(path, [run], os.path.relpath(os.path.realpath(path), options.root))
        target = os.path.join(options.out, name, f"{name}_{mode}.sdc")
        with open(target, "wb") as stream:
            stream.write(content)
        out.lines.append((f"{name}/{name}_{mode}.sdc", f"{path}, {origin}"))
        for corner in CORNERS:
            out.put(os.path.join(run.folder, "timing", mode, corner, "effective.sdc"),
                    f"{name}/sdc/{name}_{mode}_{corner}.sdc", f"{run.label()}, timing/{mode}/{corner}/effective.sdc")

    # project files that sign-off does not read
    for path in [options.upf] + ([options.bumps] if options.bumps else []):
        changed = git("status", "--porcelain", "--", path).strip()
        out.put(path, f"{name}/{os.path.basename(path)}", f"{path}, {'not as committed' if changed else 'as committed'}")

    # sign-off's reports
    reports = f"reports/{name}"
    out.put(os.path.join(run.folder, "report.json"), f"{reports}/report.json", run.label())
    for mode_folder in sorted(glob.glob(os.path.join(run.folder, "timing", "*", "*"))):
        for report in ("setup.rpt", "hold.rpt"):
            relative = os.path.relpath(os.path.join(mode_folder, report), run.folder)
            out.put(os.path.join(run.folder, relative), f"{reports}/{relative}", run.label())
    ir_logs = sorted(glob.glob(os.path.join(run.folder, "ir", "*.log")))
    if not ir_logs:
        raise HandoffError(f"{run.folder}/ir holds no report")
    for path in ir_logs:
        out.put(path, f"{reports}/ir/{os.path.basename(path)}", run.label())
    out.put(os.path.join(run.folder, "power", "instances.tsv"), f"{reports}/power/instances.tsv", run.label())
    summary = os.path.join(options.out, reports, "signoff.txt")
    with open(summary, "w") as stream:
        stream.write(summary_text(run))
    out.lines.append((f"{reports}/signoff.txt", f"{run.label()}, its verdict and the items of its timing, ir and power checks"))
    out.write()


def summary_text(run):
    lines = [run.verdict, ""]
    checks = run.report.get("checks", {})
    for check in ("slack", "clocks", "ir", "power"):
        if check not in checks:
            raise HandoffError(f"{run.folder}/report.json has no {check} check")
        lines.append(f"{check}: {checks[check]['status']}")
        for item in checks[check].get("items", []):
            lines.append(f"  {item['name']}: {item['status']}, {item['text']}")
        for note in checks[check].get("notes", []):
            lines.append(f"  note: {note}")
        lines.append("")
    figures = run.report.get("figures", {})
    for key in sorted(figures):
        if any(word in key for word in ("slack", "latency", "skew", "power", "ir_drop")):
            lines.append(f"{key} = {figures[key]}")
    return "\n".join(lines) + "\n"


def clock_periods(path):
    """Clock name to period in ps, from an SDC that sign-off wrote in ns."""
    found = {}
    for line in open(needed(path)):
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2)) * 1000
    return found


def same_extraction(first, second):
    """Two SPEF files that differ at most in their *DATE line, which every extraction stamps."""
    with open(first, "rb") as one, open(second, "rb") as other:
        for left, right in itertools.zip_longest(one, other):
            if left != right and not (left and right and left.startswith(b"*DATE") and right.startswith(b"*DATE")):
                return False
    return True


def grade(options):
    run = Run(options.signoff)
    level_run = Run(options.level)
    out = Level(options.out, options.name, "grade")
    name, mode = options.name, options.mode

    # the layout and the views that the grade's run judged
    signed(options.layout, [run])
    for path in options.judged:
        signed(path, [run])

    # constraints, which must be the level's own, read at the grade's period
    key = os.path.relpath(os.path.realpath(options.sdc), options.root)
    read_bytes(options.sdc, [run, level_run], key)
    clock, _, period = options.clock.partition("=")
    for corner in CORNERS:
        effective = os.path.join(run.folder, "timing", mode, corner, "effective.sdc")
        found = clock_periods(effective)
        if clock not in found:
            raise HandoffError(f"{effective} creates no clock {clock}")
        if abs(found[clock] - float(period)) > 0.01:
            raise HandoffError(f"{effective} times {clock} at {found[clock]:g} ps, not at the grade's {period} ps")
        out.put(effective, f"{name}/sdc/{name}_{mode}_{corner}.sdc",
                f"{run.label()}, timing/{mode}/{corner}/effective.sdc ({key} with {clock} at {period} ps)")

    # The views of the grade are written from its run's parasitics. The level
    # ships the level run's, which must be the same extraction.
    for corner in CORNERS:
        grade_spef = needed(os.path.join(run.folder, "parasitics", f"{corner}.spef"))
        if not same_extraction(grade_spef, needed(os.path.join(level_run.folder, "parasitics", f"{corner}.spef"))):
            raise HandoffError(f"{grade_spef} differs from the parasitics of {level_run.folder}")

    # the grade's reports
    reports = f"reports/{run.name}"
    out.put(os.path.join(run.folder, "report.json"), f"{reports}/report.json", run.label())
    for corner in CORNERS:
        for report in ("setup.rpt", "hold.rpt"):
            relative = os.path.join("timing", mode, corner, report)
            out.put(os.path.join(run.folder, relative), f"{reports}/{relative}", run.label())
    summary = os.path.join(options.out, reports, "signoff.txt")
    with open(summary, "w") as stream:
        stream.write(summary_text(run))
    out.lines.append((f"{reports}/signoff.txt", f"{run.label()}, its verdict and the items of its timing, ir and power checks"))
    out.write()


def views(options):
    out = Level(options.out, options.name, "views")
    name = options.name
    signed(options.layout, [Run(options.signoff)])
    origin = f"view session of the judged layout, with the parasitics {options.parasitics}"
    if options.lef:
        out.put(options.lef, f"{name}/{name}.lef", origin)
    for kind, pairs in (("lib", options.liberty), ("budgets.tsv", options.budgets)):
        for pair in pairs:
            corner, _, path = pair.partition("=")
            out.put(path, f"{name}/{name}_{corner}.{kind}", origin)
    out.write()


def view_lines(files, runs, options):
    """The timing views of each level by mode and corner, and the runs that judged the grade's mode."""
    modes = {}
    for file in files:
        level, _, base = file.partition("/")
        if "/" in base or not base.startswith(f"{level}_") or not base.endswith(".lib"):
            continue
        mode, _, corner = base[len(level) + 1:-len(".lib")].rpartition("_")
        modes.setdefault(level, {}).setdefault(mode or "func", []).append(corner)
    lines = []
    for level, found in sorted(modes.items(), reverse=True):
        text = ", ".join(f"{mode} at {' '.join(sorted(corners, key=CORNERS.index))}" for mode, corners in found.items())
        lines.append(f"timing views of {level}: {text}")
    if options.grade_mode:
        clock, _, period = options.grade_clock.partition("=")
        judged = [run.name for run in runs if f"setup_slack_{options.grade_mode}_SS_ns" in run.report.get("figures", {})]
        if not judged:
            raise HandoffError(f"no sign-off run judged mode {options.grade_mode}")
        missing = [level for level, found in modes.items() if options.grade_mode not in found]
        if missing:
            raise HandoffError(f"{', '.join(missing)} has no {options.grade_mode} view")
        lines.append(f"{options.grade_mode} is the {1e6 / float(period):.0f} MHz grade, {clock} at {period} ps, "
                     f"judged by sign-off {' and '.join(judged)}")
    return lines


def manifest(options):
    runs = [Run(folder) for folder in options.signoff]
    commit = git("rev-parse", "HEAD").strip()
    status = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    changed = sum(1 for line in status if not line.startswith("??"))
    untracked = len(status) - changed
    if status:
        tree = f"tree not clean: {changed} changed, {untracked} untracked"
    else:
        tree = "tree clean"
    sources = {}
    for path in sorted(glob.glob(os.path.join(options.out, ".*.sources"))):
        for line in open(path):
            target, origin = line.rstrip("\n").split("\t", 1)
            sources[target] = origin
        os.remove(path)
    files = sorted(os.path.relpath(os.path.join(folder, file), options.out)
                   for folder, _, names in os.walk(options.out) for file in names if file != "MANIFEST")
    unlisted = [file for file in files if file not in sources]
    if unlisted:
        raise HandoffError(f"no source is known for {', '.join(unlisted)}")
    with open(os.path.join(options.out, "MANIFEST"), "w") as out:
        out.write("Kirkenes-SSC hand-off: ssc_top with its four ssc_bank partitions\n")
        out.write(f"commit {commit} ({tree})\n")
        for run in runs:
            out.write(f"{run.label()}: {run.verdict}, in {run.folder}\n")
        for line in view_lines(files, runs, options):
            out.write(f"{line}\n")
        for line in status:
            out.write(f"tree: {line}\n")
        out.write("\nsha256\tfile\tsource\n")
        for file in files:
            out.write(f"{digest(os.path.join(options.out, file))}\t{file}\t{sources[file]}\n")
    print(f"handoff: {len(files)} files in {options.out}, commit {commit[:7]}, {tree}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("level", help="a level's layout, netlists, parasitics, constraints and reports")
    step.add_argument("--out", required=True)
    step.add_argument("--root", default=".")
    step.add_argument("--name", required=True)
    step.add_argument("--signoff", required=True, help="the level's sign-off folder")
    step.add_argument("--also", nargs="*", default=[], help="sign-off folders of runs that read this level's views")
    step.add_argument("--layout", required=True, help="routed DEF that sign-off judged")
    step.add_argument("--gds", required=True)
    step.add_argument("--lef")
    step.add_argument("--liberty", nargs="*", default=[], help="CORNER=file")
    step.add_argument("--sdc", nargs="+", required=True, help="MODE=file")
    step.add_argument("--upf", required=True)
    step.add_argument("--bumps")

    step = steps.add_parser("grade", help="a speed grade's constraints and reports, from its own sign-off run")
    step.add_argument("--out", required=True)
    step.add_argument("--root", default=".")
    step.add_argument("--name", required=True)
    step.add_argument("--signoff", required=True, help="the grade's sign-off folder")
    step.add_argument("--level", required=True, help="the level's sign-off folder, whose constraints the grade shares")
    step.add_argument("--layout", required=True, help="routed DEF that the grade's run judged")
    step.add_argument("--judged", nargs="*", default=[], help="other files that the grade's run must have judged")
    step.add_argument("--mode", required=True)
    step.add_argument("--sdc", required=True, help="the mode's SDC")
    step.add_argument("--clock", required=True, help="CLOCK=PS, the grade's period")

    step = steps.add_parser("views", help="views written for the hand-off")
    step.add_argument("--out", required=True)
    step.add_argument("--name", required=True)
    step.add_argument("--signoff", required=True)
    step.add_argument("--layout", required=True)
    step.add_argument("--parasitics", required=True)
    step.add_argument("--lef")
    step.add_argument("--liberty", nargs="+", required=True, help="CORNER=file, or MODE_CORNER=file for a mode other than func")
    step.add_argument("--budgets", nargs="+", required=True, help="CORNER=file, or MODE_CORNER=file")

    step = steps.add_parser("manifest", help="the checksum list, with the commit and the runs")
    step.add_argument("--out", required=True)
    step.add_argument("--signoff", nargs="+", required=True)
    step.add_argument("--grade-mode", help="the speed grade's mode")
    step.add_argument("--grade-clock", help="CLOCK=PS of the grade")

    options = parser.parse_args()
    {"level": level, "grade": grade, "views": views, "manifest": manifest}[options.step](options)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except HandoffError as error:
        print(f"handoff: {error}")
        sys.exit(1)
