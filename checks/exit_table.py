#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

from signoff_report import ReportError, identity, load


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(result.stderr.strip() or f"git {' '.join(arguments)} failed")
    return result.stdout


def commit():
    try:
        head = git("rev-parse", "--short", "HEAD").strip()
        lines = git("status", "--porcelain").splitlines()
    except (OSError, RuntimeError) as error:
        return f"no commit: {error}"
    changed = [line[3:] for line in lines if not line.startswith("??")]
    untracked = [line[3:] for line in lines if line.startswith("??")]
    if not lines:
        return f"commit {head}, work tree clean"
    parts = []
    if changed:
        parts.append(f"{len(changed)} changed ({', '.join(changed)})")
    if untracked:
        parts.append(f"{len(untracked)} untracked")
    return f"commit {head}, work tree not clean: {'; '.join(parts)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", required=True, help="folder of one row file a criterion")
    parser.add_argument("--criteria", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off run folders that the criteria read")
    options = parser.parse_args()

    print(commit())
    for folder in options.runs:
        try:
            print(f"sign-off run: {identity(load(folder))} in {folder}")
        except ReportError as error:
            print(f"sign-off run: none, {error}")

    rows = []
    for criterion in options.criteria:
        path = pathlib.Path(options.rows) / f"{criterion}.tsv"
        fields = path.read_text().rstrip("\n").split("\t") if path.is_file() else []
        if len(fields) != 4:
            fields = [f"exit-{criterion}", "none", "", "FAIL (no result)"]
        rows.append(fields)

    widths = [max(len(row[column]) for row in rows + [["criterion", "figure", "limit", "verdict"]]) for column in range(4)]
    for row in [["criterion", "figure", "limit", "verdict"]] + rows:
        print("  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    passed = sum(row[3] == "PASS" for row in rows)
    verdict = "PASS" if passed == len(rows) else "FAIL"
    print(f"exit: {verdict}, {passed} of {len(rows)} criteria met")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
