#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import pathlib
import sys


class ReportError(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load(folder):
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        raise ReportError(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} cannot be read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise ReportError(f"{path} holds no checks")
    report["_path"] = path
    return report


def check(report, name):
    entry = report["checks"].get(name)
    if not isinstance(entry, dict) or "status" not in entry:
        raise ReportError(f"{report['_path']} has no result of the check {name}")
    return entry


def identity(report):
    """Name, verdict, version, time of writing and a short digest of the report."""
    path = report["_path"]
    written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return (f"{report.get('name', '?')} {report.get('verdict', '?')} (signoff {report.get('version', '?')}, "
            f"written {written:%Y-%m-%d %H:%M} UTC, report {file_hash(path)[:10]})")


def stale_layouts(report, files):
    """Files that the run did not read, judged by content, so that the paths may differ."""
    read = set(report.get("inputs", {}).values())
    missing = [str(file) for file in files if not pathlib.Path(file).is_file()]
    if missing:
        raise ReportError(f"no file {', '.join(missing)}")
    return [str(file) for file in files if file_hash(file) not in read]


def changed_sources(report, root="."):
    """Inputs of the run outside the build folder that differ in the work tree."""
    changed = []
    for name, digest in sorted(report.get("inputs", {}).items()):
        if name.startswith("build/") or pathlib.PurePath(name).is_absolute():
            continue
        path = pathlib.Path(root) / name
        if not path.is_file() or file_hash(path) != digest:
            changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a sign-off run's folder, with its report.json")
    parser.add_argument("--check", help="print this check's status and notes")
    parser.add_argument("--layouts", nargs="*", default=[], help="files that the run must have read")
    options = parser.parse_args()

    try:
        report = load(options.folder)
        stale = stale_layouts(report, options.layouts)
        entry = check(report, options.check) if options.check else {"status": report.get("verdict", "?")}
    except ReportError as error:
        print(f"signoff report: FAIL, cannot run: {error}")
        return 1
    judged = f"sign-off {options.check}" if options.check else "sign-off"
    print(f"{judged} of {report.get('name', '?')}: {entry['status']}, run {identity(report)}")
    for file in stale:
        print(f"fault: {file} is not the file that the run read")
    for note in entry.get("notes", []):
        print(f"  note: {note}")
    return 0 if entry["status"].lower() == "pass" and not stale else 1


if __name__ == "__main__":
    sys.exit(main())
