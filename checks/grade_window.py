#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (peak_start_ns|peak_end_ns) ([\d.]+)")
TIMESCALE = re.compile(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end")
VAR = re.compile(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s")
TIMESCALE_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


class WindowError(Exception):
    pass


def peak_window(log):
    """The peak window that the bench printed, in ns."""
    figures = {}
    last = ""
    with open(log) as stream:
        for line in stream:
            match = FIGURE.match(line)
            if match:
                figures[match[1]] = float(match[2])
            if line.strip():
                last = line.strip()
    if last != "BENCH PASS":
        raise WindowError(f"{log}: the bench did not pass")
    if "peak_start_ns" not in figures or "peak_end_ns" not in figures:
        raise WindowError(f"{log}: the bench printed no peak window")
    start, end = figures["peak_start_ns"], figures["peak_end_ns"]
    if end <= start:
        raise WindowError(f"{log}: the peak window {start} to {end} ns is empty")
    return start, end


def widen(value, width):
    """A vector's bits at their full width."""
    bits = value[1:]
    if len(bits) >= width:
        return bits
    fill = bits[0] if bits[0] in "xXzZ" else "0"
    return fill * (width - len(bits)) + bits


def changes(tokens, widths):
    """Pairs of (identifier, value) in the tokens of one body line, a vector's value as its full bits."""
    pairs = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token[0] in "bBrR":
            if index + 1 >= len(tokens):
                raise WindowError(f"a value without identifier: {' '.join(tokens)}")
            identifier = tokens[index + 1]
            value = widen(token, widths.get(identifier, 1)) if token[0] in "bB" else token
            pairs.append((identifier, value))
            index += 2
        elif token[0] in "01xXzZ":
            pairs.append((token[1:], token[0]))
            index += 1
        else:
            index += 1
    return pairs


def resolve(value, last):
    """The value with each unknown bit held at its last known level, or 0 before any."""
    # The four-state bench gives an SRAM's read data as X in cycles without a
    # read, where the macro holds its output, so an X is taken as the last
    # known level.
    if value[0] in "rR" or not any(bit in "xXzZ" for bit in value):
        return value, False
    last = last or "0" * len(value)
    return "".join(old if bit in "xXzZ" else bit for bit, old in zip(value, last)), True


def text(identifier, value):
    if len(value) > 1 and value[0] not in "rR":
        return f"b{value} {identifier}\n"
    if value[0] in "rR":
        return f"{value} {identifier}\n"
    return f"{value}{identifier}\n"


def cut(source, target, start_ns, end_ns):
    """Copies the value changes from start to end, with the state at start as its first values."""
    state = {}
    time = None
    started = False
    counts = {"changes": 0, "held": 0}
    with open(source) as reader, open(target, "w") as writer:
        header = []
        for line in reader:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise WindowError(f"{source} has no end of definitions")
        match = TIMESCALE.search("".join(header[:50]))
        if not match:
            raise WindowError(f"{source} gives no timescale")
        ticks_per_ns = 1e3 / (int(match[1]) * TIMESCALE_UNITS[match[2]])
        widths = {match[2]: int(match[1]) for match in VAR.finditer("".join(header)) if match[1] != "1"}
        writer.writelines(header)
        start = round(start_ns * ticks_per_ns)
        end = round(end_ns * ticks_per_ns)

        for line in reader:
            if line.startswith("#"):
                time = int(line[1:])
                if time >= end:
                    break
                if time > start:
                    if not started:
                        writer.write(f"#{start}\n")
                        writer.writelines(text(identifier, value) for identifier, value in state.items())
                        started = True
                    writer.write(line)
                continue
            tokens = line.split()
            if not tokens or tokens[0].startswith("$"):
                continue
            if time is None:
                raise WindowError(f"{source}: a value change before the first time")
            for identifier, value in changes(tokens, widths):
                value, held = resolve(value, state.get(identifier))
                if started:
                    counts["held"] += held
                    if value != state.get(identifier):
                        writer.write(text(identifier, value))
                        counts["changes"] += 1
                state[identifier] = value
        if time is None or time < end:
            raise WindowError(f"{source} ends at {time} ticks, before the window's end at {end}")
        if not started:
            writer.write(f"#{start}\n")
            writer.writelines(text(identifier, value) for identifier, value in state.items())
        writer.write(f"#{end}\n")
    return len(state), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the bench's log, with the peak window and its verdict")
    parser.add_argument("vcd", help="the run's value changes")
    parser.add_argument("out", help="the value changes of the peak window alone")
    options = parser.parse_args()
    try:
        start, end = peak_window(options.log)
        signals, counts = cut(options.vcd, options.out, start, end)
    except (OSError, WindowError) as error:
        print(f"grade-window: FAIL, {error}")
        return 1
    print(f"grade-window: {signals} signals, {counts['changes']} changes from {start:g} to {end:g} ns, "
          f"{counts['held']} unknown levels held at the last known one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
