#!/usr/bin/env python3
import argparse
import re
import sys
from itertools import product

from netlist import CONSTANTS, CheckError, Design, evaluate, plain_name, read_liberty, read_verilog


def control_cone(design, net, flop_pattern, test_port, limit=200):
    """Cells from the clamp's control pin back to registers and ports."""
    cells = []
    sources = set()
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen or net in CONSTANTS:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            raise CheckError(f"control net {net} has no driver")
        owner, pin = driver
        if owner == "port":
            if plain_name(pin) != test_port:
                raise CheckError(f"clamp control reaches port {pin}")
            sources.add(("port", pin))
            continue
        instance = design.instances[owner]
        cell = design.cells.get(instance.type)
        if cell is None:
            raise CheckError(f"clamp control reaches {owner} ({instance.type})")
        if cell.sequential:
            if not flop_pattern.search(plain_name(owner)):
                raise CheckError(f"clamp control reaches register {plain_name(owner)}")
            sources.add((owner, pin))
            continue
        cells.append(owner)
        if len(cells) > limit:
            raise CheckError("clamp control cone is larger than expected")
        for input_pin, bits in instance.pins.items():
            if cell.directions.get(input_pin) == "input" and bits:
                pending.append(design.pin_net[(owner, input_pin)])
    return cells, sources


def net_value(design, net, values, memo):
    if net in CONSTANTS:
        return CONSTANTS[net]
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    owner, pin = design.drivers[net]
    instance = design.instances[owner]
    cell = design.cells[instance.type]
    inputs = {}
    for input_pin in cell.directions:
        if cell.directions[input_pin] == "input" and (owner, input_pin) in design.pin_net:
            inputs[input_pin] = net_value(design, design.pin_net[(owner, input_pin)], values, memo)
    memo[net] = evaluate_pin(cell, pin, inputs)
    return memo[net]


def evaluate_pin(cell, pin, inputs):
    if pin not in cell.functions:
        raise CheckError(f"{cell.name} pin {pin} has no function")
    return evaluate(cell.functions[pin], inputs)


def register_output(cell, pin, held):
    """Value at a register's output pin after it has taken held at D."""
    if not cell.state or len(cell.state) < 3:
        raise CheckError(f"{cell.name} is not a plain flop")
    state, inverted, next_state = cell.state[:3]
    inputs = {name: None for name, direction in cell.directions.items() if direction == "input"}
    inputs.update({"D": held, "SE": 0})
    stored = evaluate(next_state, inputs)
    return evaluate(cell.functions[pin], {state: stored, inverted: None if stored is None else 1 - stored})


def upf_pairs(path):
    pairs = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "clamp":
                pairs[words[2]] = plain_name(words[1])
    if not pairs:
        raise CheckError(f"{path} names no clamp")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ssc_top")
    parser.add_argument("--bank-module", default="ssc_bank")
    parser.add_argument("--bank-source", required=True, help="netlist that declares the bank's ports")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clamp", default=r"(^|\.)u_clamp")
    parser.add_argument("--control", default=r"^u_power\.iso_n\b")
    parser.add_argument("--test-port", default="scan_mode")
    parser.add_argument("--upf-pairs")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    modules = read_verilog([options.netlist])
    if options.top not in modules:
        raise CheckError(f"{options.netlist} holds no module {options.top}")
    bank_modules = read_verilog([options.bank_source])
    if options.bank_module not in bank_modules:
        raise CheckError(f"{options.bank_source} holds no module {options.bank_module}")
    bank = bank_modules[options.bank_module]
    modules[options.bank_module] = bank
    design = Design(modules[options.top], cells, modules)
    clamp_name = re.compile(options.clamp)
    control_name = re.compile(options.control)
    expected = upf_pairs(options.upf_pairs) if options.upf_pairs else None

    banks = [instance for instance in design.module.instances if instance.type == options.bank_module]
    if not banks:
        raise CheckError(f"no instance of {options.bank_module} in {options.top}")
    outputs = [bit for name in bank.port_order if bank.ports.get(name) == "output" for bit in bank.bits_of(name)]

    faults = []
    checked = 0
    clamps = {}
    for instance in sorted(banks, key=lambda item: item.name):
        for pin in outputs:
            checked += 1
            where = f"{plain_name(instance.name)}/{pin}"
            net = design.pin_net.get((instance.name, pin))
            if net is None:
                faults.append(f"{where} is not connected")
                continue
            loads = design.loads.get(net, [])
            if not loads:
                faults.append(f"{where} drives nothing, so it is not clamped")
                continue
            for owner, load_pin in loads:
                if owner == "port":
                    faults.append(f"{where} reaches the port {load_pin} unclamped")
                elif not clamp_name.search(plain_name(owner)):
                    faults.append(f"{where} reaches {plain_name(owner)} ({design.instances[owner].type}), not a clamp")
                else:
                    clamps.setdefault(owner, []).append((where, load_pin, net))
                    if expected is not None and expected.get(where) != plain_name(owner):
                        faults.append(f"{where} is clamped by {plain_name(owner)}, the power intent names {expected.get(where)}")

    # each clamp gate: held at 0 by iso_n, open when iso_n or scan_mode is high
    cones = {}
    for owner, uses in sorted(clamps.items()):
        instance = design.instances[owner]
        cell = cells.get(instance.type)
        if cell is None or cell.sequential or len([p for p in cell.functions if cell.directions.get(p) == "output"]) != 1:
            faults.append(f"clamp {plain_name(owner)} is a {instance.type}, not a gate")
            continue
        if len(uses) != 1:
            faults.append(f"clamp {plain_name(owner)} takes {len(uses)} bank outputs")
            continue
        where, data_pin, data_net = uses[0]
        output_pin = next(p for p in cell.functions if cell.directions.get(p) == "output")
        control_pins = [p for p, direction in cell.directions.items() if direction == "input" and p != data_pin]
        try:
            sources = set()
            for control_pin in control_pins:
                net = design.pin_net.get((owner, control_pin))
                if net is None:
                    raise CheckError(f"pin {control_pin} is open")
                if net not in cones:
                    cones[net] = control_cone(design, net, control_name, options.test_port)
                sources |= cones[net][1]
            flops = [source for source in sources if source[0] != "port"]
            if len(flops) != 1:
                raise CheckError(f"control comes from {len(flops)} registers, not the sequencer's iso_n alone")
            flop, flop_pin = flops[0]
            flop_cell = cells[design.instances[flop].type]
            test_nets = [design.net_of_port(pin) for owner_kind, pin in sources if owner_kind == "port"]
            flop_net = design.pin_net[(flop, flop_pin)]
            for iso_n, test, data in product((0, 1), (0, 1), (0, 1)):
                values = {flop_net: register_output(flop_cell, flop_pin, iso_n), data_net: data}
                for net in test_nets:
                    values[net] = test
                memo = {}
                inputs = {data_pin: data}
                for control_pin in control_pins:
                    inputs[control_pin] = net_value(design, design.pin_net[(owner, control_pin)], values, memo)
                result = evaluate_pin(cell, output_pin, inputs)
                wanted = data if (iso_n or (test and test_nets)) else 0
                if result != wanted:
                    raise CheckError(f"gives {result} with iso_n {iso_n}, {options.test_port} {test} and data {data}")
        except CheckError as error:
            faults.append(f"clamp {plain_name(owner)} on {where}: {error}")

    if expected is not None:
        named = {where for where in expected if where.split("/")[0] in {plain_name(b.name) for b in banks}}
        missing = named - {use[0] for uses in clamps.values() for use in uses}
        for where in sorted(missing):
            faults.append(f"{where} is named in the power intent but not clamped in the netlist")

    for fault in faults[:20]:
        print(f"fault: {fault}")
    if len(faults) > 20:
        print(f"fault: {len(faults) - 20} more")
    verdict = "PASS" if not faults and checked else "FAIL"
    print(f"check-clamps: {verdict}, {len(faults)} faults, {checked} bank output bits in {len(banks)} banks, {len(clamps)} clamp gates")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"check-clamps: FAIL, cannot run: {error}")
        sys.exit(1)
