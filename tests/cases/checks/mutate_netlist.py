#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def pin_expression(statement, pin):
    match = re.search(r"\.%s\s*\(" % re.escape(pin), statement)
    if not match:
        return None, None
    depth = 1
    position = match.end()
    while depth:
        character = statement[position]
        if character == "\\":
            position = re.compile(r"\S+\s").match(statement, position).end()
            continue
        depth += {"(": 1, ")": -1}.get(character, 0)
        position += 1
    return (match.start(), position), statement[match.end():position - 1].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--bypass", metavar="NAME", help="remove gate NAME and wire its A input to its Y output")
    parser.add_argument("--tie", nargs=3, metavar=("REGEX", "PIN", "VALUE"), help="tie PIN of every matching instance")
    parser.add_argument("--open-scan-input", type=int, metavar="N", help="leave SI of the Nth scan flop open")
    options = parser.parse_args()

    with open(options.source) as text:
        statements = text.read().split(";")
    changed = 0
    scan_flops = 0
    for index, statement in enumerate(statements):
        match = HEADER.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = match.group(2).strip().lstrip("\\")
        if options.bypass and name == options.bypass:
            _, data = pin_expression(statement, "A")
            _, output = pin_expression(statement, "Y")
            statements[index] = f"\n  assign {output} = {data} "
            changed += 1
        elif options.tie and re.search(options.tie[0], name):
            span, _ = pin_expression(statement, options.tie[1])
            if span:
                statements[index] = statement[:span[0]] + f".{options.tie[1]}(1'b{options.tie[2]})" + statement[span[1]:]
                changed += 1
        elif options.open_scan_input:
            span, _ = pin_expression(statement, "SI")
            if span:
                scan_flops += 1
                if scan_flops == options.open_scan_input:
                    statements[index] = statement[:span[0]] + ".SI()" + statement[span[1]:]
                    changed += 1
    if not changed:
        print("mutate_netlist: nothing matched, no faulty copy written", file=sys.stderr)
        return 1
    with open(options.target, "w") as text:
        text.write(";".join(statements))
    print(f"mutate_netlist: {changed} instances changed in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
