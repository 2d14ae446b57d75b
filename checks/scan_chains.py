#!/usr/bin/env python3
import argparse
import sys

from netlist import CONSTANTS, CheckError, Design, evaluate, plain_name, read_liberty, read_verilog


class Level:
    """Chains of one module, walked from each scan input to its scan output."""

    def __init__(self, name, modules, cells, options, levels):
        self.design = Design(modules[name], cells, modules)
        self.name = name
        self.cells = cells
        self.options = options
        self.levels = levels
        self.faults = []
        self.values = {}
        module = self.design.module
        self.shift = {module.find(bit): 1 for port in (options.scan_enable, options.test_mode)
                      if port in module.ports for bit in module.bits_of(port)}
        self.capture = {module.find(bit): 0 for bit in module.bits_of(options.scan_enable)} \
            if options.scan_enable in module.ports else {}
        self.capture.update({net: 1 for net in self.shift if net not in self.capture})
        self.chains = {}
        self.members = {}

    def level(self, type_name):
        if type_name not in self.levels:
            self.levels[type_name] = Level(type_name, self.design.modules, self.cells, self.options, self.levels)
            self.levels[type_name].walk_all()
        return self.levels[type_name]

    # constant values in shift or capture, None where unknown
    def value(self, net, given, depth=0):
        if net in CONSTANTS:
            return CONSTANTS[net]
        if net in given:
            return given[net]
        key = (id(given), net)
        if key in self.values:
            return self.values[key]
        result = None
        driver = self.design.drivers.get(net)
        if driver and driver[0] != "port" and depth < 40:
            instance = self.design.instances[driver[0]]
            cell = self.cells.get(instance.type)
            if cell and not cell.sequential and driver[1] in cell.functions:
                inputs = {pin: self.value(self.design.pin_net[(driver[0], pin)], given, depth + 1)
                          if (driver[0], pin) in self.design.pin_net else None
                          for pin, direction in cell.directions.items() if direction == "input"}
                result = evaluate(cell.functions[driver[1]], inputs)
        self.values[key] = result
        return result

    def scan_cell(self, cell):
        return cell is not None and cell.sequential and "SI" in cell.directions and "SE" in cell.directions

    def flop_output(self, cell):
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if len(outputs) != 1 or not cell.state or len(cell.state) < 3:
            raise CheckError(f"{cell.name} is not a scan flop with one output")
        pin = outputs[0]
        state, inverted, next_state = cell.state[:3]
        seen = []
        for scan_in in (0, 1):
            inputs = {name: None for name, direction in cell.directions.items() if direction == "input"}
            inputs.update({"SE": 1, "SI": scan_in})
            stored = evaluate(next_state, inputs)
            seen.append(evaluate(cell.functions[pin], {state: stored, inverted: None if stored is None else 1 - stored}))
        if seen == [0, 1]:
            return pin, 0
        if seen == [1, 0]:
            return pin, 1
        raise CheckError(f"{cell.name} does not pass SI in shift")

    def pass_through(self, owner, pin):
        """Output net and inversion of a gate that passes its pin in shift, or None."""
        instance = self.design.instances[owner]
        cell = self.cells.get(instance.type)
        if cell is None or cell.sequential:
            return None
        outputs = [p for p, direction in cell.directions.items() if direction == "output"]
        if len(outputs) != 1 or outputs[0] not in cell.functions or (owner, outputs[0]) not in self.design.pin_net:
            return None
        results = []
        for level in (0, 1):
            inputs = {}
            for other, direction in cell.directions.items():
                if direction != "input":
                    continue
                if other == pin:
                    inputs[other] = level
                elif (owner, other) in self.design.pin_net:
                    inputs[other] = self.value(self.design.pin_net[(owner, other)], self.shift)
                else:
                    inputs[other] = None
            results.append(evaluate(cell.functions[outputs[0]], inputs))
        if results == [0, 1]:
            return self.design.pin_net[(owner, outputs[0])], 0
        if results == [1, 0]:
            return self.design.pin_net[(owner, outputs[0])], 1
        return None

    def next_stops(self, net):
        """Scan inputs and scan outputs reached from net through gates that pass it in shift."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.design.loads.get(net, []):
                if owner == "port":
                    if pin.startswith(self.options.scan_out + "["):
                        stops.append(("out", pin, parity))
                    continue
                instance = self.design.instances[owner]
                cell = self.cells.get(instance.type)
                if cell is None:
                    if pin.startswith(self.options.scan_in + "["):
                        stops.append(("level", (owner, pin), parity))
                    continue
                if self.scan_cell(cell):
                    if pin == "SI":
                        stops.append(("flop", owner, parity))
                    continue
                step = self.pass_through(owner, pin)
                if step:
                    pending.append((step[0], parity ^ step[1]))
        return stops

    def walk(self, index):
        """Length and inversion of chain index, from scan_in[index] to scan_out[index]."""
        design = self.design
        start = f"{self.options.scan_in}[{index}]"
        net = design.net_of_port(start)
        length = 0
        parity = 0
        last = start
        members = []
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = "reaches no scan input and no scan output" if not stops else \
                    "forks to " + ", ".join(plain_name(str(stop[1])) for stop in stops[:3])
                self.faults.append(f"{self.name} chain {index}: {plain_name(last)} {where}")
                return length + self.walk_back(index), None, members
            kind, target, step_parity = stops[0]
            parity ^= step_parity
            if kind == "out":
                if target != f"{self.options.scan_out}[{index}]":
                    self.faults.append(f"{self.name} chain {index} ends at {target}")
                return length, parity, members
            if kind == "flop":
                if target in self.members:
                    self.faults.append(f"{self.name} chain {index} meets {plain_name(target)} of chain {self.members[target]} again")
                    return length, None, members
                self.members[target] = index
                members.append(target)
                cell = self.cells[design.instances[target].type]
                pin, inversion = self.flop_output(cell)
                parity ^= inversion
                length += 1
                last = target
                net = design.pin_net.get((target, pin))
                if net is None:
                    self.faults.append(f"{self.name} chain {index}: {plain_name(target)} has no output net")
                    return length, None, members
            else:
                owner, pin = target
                sub_index = int(pin[len(self.options.scan_in) + 1:-1])
                sub = self.level(design.instances[owner].type)
                sub_length, sub_parity, _ = sub.chains.get(sub_index, (0, None, []))
                if sub_parity is None:
                    self.faults.append(f"{self.name} chain {index} passes {plain_name(owner)}, whose chain {sub_index} is broken")
                    return length + sub_length, None, members
                length += sub_length
                parity ^= sub_parity
                last = owner
                out_pin = f"{self.options.scan_out}[{sub_index}]"
                net = design.pin_net.get((owner, out_pin))
                if net is None:
                    self.faults.append(f"{self.name} chain {index}: {plain_name(owner)}/{out_pin} is open")
                    return length, None, members

    def walk_back(self, index):
        """Flops between scan_out[index] and the break, to give the length the chain was meant to have."""
        design = self.design
        net = design.net_of_port(f"{self.options.scan_out}[{index}]")
        count = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = design.drivers.get(net)
            if driver is None or driver[0] == "port":
                return count
            owner, pin = driver
            instance = design.instances[owner]
            cell = self.cells.get(instance.type)
            if cell is None:
                return count
            if self.scan_cell(cell):
                count += 1
                net = design.pin_net.get((owner, "SI"))
                continue
            source = None
            for input_pin, direction in cell.directions.items():
                if direction == "input" and (owner, input_pin) in design.pin_net and self.pass_through(owner, input_pin):
                    source = design.pin_net[(owner, input_pin)]
            if source is None:
                return count
            net = source
        return count

    def walk_all(self):
        module = self.design.module
        for port in (self.options.scan_in, self.options.scan_out):
            if port not in module.ports:
                raise CheckError(f"{self.name} has no port {port}")
        indexes = [int(bit[len(self.options.scan_in) + 1:-1]) for bit in module.bits_of(self.options.scan_in)]
        for index in sorted(indexes):
            self.chains[index] = self.walk(index)

        # every register is a scan flop on a chain, enabled by scan_en
        stray = []
        plain = []
        for instance in module.instances:
            cell = self.cells.get(instance.type)
            if cell is None or not cell.sequential:
                continue
            if self.scan_cell(cell):
                if instance.name not in self.members:
                    stray.append(instance.name)
                enable = self.design.pin_net.get((instance.name, "SE"))
                if enable is None or self.value(enable, self.shift) != 1 or self.value(enable, self.capture) != 0:
                    self.faults.append(f"{self.name}: {plain_name(instance.name)} SE does not follow {self.options.scan_enable}")
            elif cell.state:
                plain.append(instance.name)
        if stray:
            self.faults.append(f"{self.name}: {len(stray)} scan flops on no chain, such as {plain_name(stray[0])}")
        if plain:
            self.faults.append(f"{self.name}: {len(plain)} registers are not scan flops, such as {plain_name(plain[0])}")


def write_bench(level, chains, path, clocks):
    module = level.design.module
    options = level.options
    lines = []
    for name in module.port_order:
        direction = module.ports[name]
        bounds = module.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "input":
            if name in clocks:
                value = "shift_clock"
            elif name in (options.scan_enable, options.test_mode):
                value = "1'b1"
            elif name == options.scan_in:
                value = "shift_in"
            else:
                value = "'x"
            lines.append(f"wire {width}{name} = {value};")
        else:
            lines.append(f"wire {width}{name};")
    lines.append(f"{module.name} dut (.*);")
    lines.append(f"assign shift_out = {options.scan_out};")
    count = len(chains)
    lines.append(f"localparam int CHAINS = {count};")
    lines.append("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chains[index][0]) for index in range(count)) + "};")
    lines.append("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chains[index][1] or 0) for index in range(count)) + "};")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="scan_mode")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--bench", help="include file for the shift simulation")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    modules = read_verilog(options.netlists)
    if options.top not in modules:
        raise CheckError(f"no module {options.top} in {' '.join(options.netlists)}")
    levels = {}
    top = Level(options.top, modules, cells, options, levels)
    levels[options.top] = top
    top.walk_all()

    faults = [fault for level in levels.values() for fault in level.faults]
    for index in sorted(top.chains):
        length, parity, _ = top.chains[index]
        state = "broken" if parity is None else ("inverting" if parity else "not inverting")
        print(f"chain {index}: {length} flops, {state}")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if options.bench:
        clocks = [clock for clock in options.clock if clock in top.design.module.ports]
        if not clocks:
            raise CheckError("none of the clocks given is a port")
        write_bench(top, top.chains, options.bench, clocks)
    total = sum(chain[0] for chain in top.chains.values())
    print(f"scan structure: {'PASS' if not faults else 'FAIL'}, {len(top.chains)} chains, {total} flops, {len(faults)} faults")
    return 0 if not faults else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"scan structure: FAIL, cannot run: {error}")
        sys.exit(1)
