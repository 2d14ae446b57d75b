#!/usr/bin/env python3
import argparse
import re
import sys

from session_table import CheckError

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay "
                   r"-reference_pin \[get_pins \{[^}]*\}\] (.*)$")


def module_ports(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        raise CheckError(f"{path} holds no module {module}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not ports:
        raise CheckError(f"module {module} in {path} declares no port")
    return [(direction, (width or "").strip(), name) for direction, width, name in ports]


def reference_arrivals(path):
    """Early and late clock arrival, in ns, of the register that each clock's port budgets count from."""
    found = {}
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for row in rows:
        if row[0] == "reference":
            found[row[1]] = (float(row[3]) / 1000, float(row[4]) / 1000)
    if not found:
        raise CheckError(f"{path} names no register that the port budgets count from")
    return found


def core_constraints(path, arrivals):
    """Sign-off's constraints of the block, moved to the core's ports.

    A budget against a register inside the block becomes a delay against the
    clock at the core's port, with the register's early arrival for hold and
    its late one for setup, as sign-off's timer takes them.
    """
    try:
        text = open(path).read().replace("\\\n", " ")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    lines = []
    for line in text.splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        if "get_lib_cells" in line:
            continue
        match = DELAY.match(line)
        if match:
            kind, value, clock, side, ports = match.groups()
            if clock not in arrivals:
                raise CheckError(f"no reference arrival of clock {clock}")
            early, late = arrivals[clock]
            if kind == "input":
                value = float(value) + (early if side == "-min" else late)
            else:
                value = float(value) - (early if side == "-min" else late)
            lines.append(f"set_{kind}_delay {value:.6f} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports}")
            continue
        if "get_pins" in line or "get_cells" in line or "get_nets" in line:
            raise CheckError(f"{path}: the core cannot hold a constraint on the block's inside: {line[:120]}")
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--constraints", required=True, help="sign-off's constraints of the block as read")
    parser.add_argument("--budgets", required=True, help="reference arrivals of the view's session")
    parser.add_argument("--core", default="ssc_core")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--sdc", required=True)
    options = parser.parse_args()

    ports = module_ports(options.netlist, options.module)
    names = [name for _, _, name in ports]
    with open(options.verilog, "w") as out:
        out.write(f"module {options.core} ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {options.module} u_block (\n    {connections});\nendmodule\n")

    lines = core_constraints(options.constraints, reference_arrivals(options.budgets))
    with open(options.sdc, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"core: {len(ports)} ports, {len(lines)} constraints")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"core: cannot run: {error}")
        sys.exit(1)
