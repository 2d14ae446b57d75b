#!/usr/bin/env python3
import argparse
import re
import sys


def drop_lef_pin(text, pin):
    pattern = re.compile(rf"^\s*PIN {re.escape(pin)}\s*\n.*?^\s*END {re.escape(pin)}\s*\n", re.M | re.S)
    text, count = pattern.subn("", text, count=1)
    return text, count


def drop_liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return text, 0
    line_start = text.rfind("\n", 0, start) + 1
    depth = 0
    at = text.index("{", start)
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                break
        at += 1
    end = text.index("\n", at) + 1
    return text[:line_start] + text[end:], 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-pin", required=True)
    options = parser.parse_args()
    text = open(options.source).read()
    if options.source.endswith(".lef"):
        text, count = drop_lef_pin(text, options.drop_pin)
    else:
        text, count = drop_liberty_pin(text, options.drop_pin)
    if not count:
        print(f"view_edit: no pin {options.drop_pin} in {options.source}")
        return 1
    open(options.target, "w").write(text)
    print(f"view_edit: {options.target} is {options.source} without pin {options.drop_pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
