import gzip
import re

from session_table import CheckError

SIDES = ("north", "south", "east", "west")


def read_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def layout_pins(path):
    """Pins of a routed layout's DEF: direction, use, layers, place and side."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise CheckError(f"{path} has no units, die area or PINS section")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    pins = {}
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        places = [(int(x) / scale, int(y) / scale)
                  for x, y in re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", entry)]
        if not direction or not layers:
            raise CheckError(f"{path}: pin {name} has no direction or no layer")
        side = "-"
        if places:
            x, y = places[0]
            gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
            side = min(gaps, key=gaps.get)
        pins[name] = {"direction": direction.group(1).lower(), "use": use.group(1).lower() if use else "signal",
                      "layers": layers, "places": places, "side": side}
    return pins, (right - left, top - bottom)


def abstract_pins(path, macro):
    """Pins of a LEF macro: direction, use, layers and the centres of their shapes."""
    text = read_text(path)
    body = re.search(rf"^MACRO {re.escape(macro)}\s*\n(.*?)^END {re.escape(macro)}\b", text, re.M | re.S)
    if not body:
        raise CheckError(f"{path} holds no macro {macro}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.M)
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        layers = set()
        centres = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                layers.add(layer)
            elif words[:1] == ["RECT"] and len(words) >= 5:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
        pins[name] = {"direction": direction.group(1).lower() if direction else "-",
                      "use": use.group(1).lower() if use else "signal", "layers": layers, "centres": centres}
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


def liberty_groups(text):
    """Liberty as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = ("", "", {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"')
            stack[-1][2].setdefault(token, value)
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, arguments[0] if arguments else "", {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1][2].setdefault(token, arguments)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        index += 1
    return root


def liberty_cell(path, cell):
    """Nominal corner and the pins of one cell, with direction and clock flag."""
    root = liberty_groups(read_text(path))
    libraries = [group for group in root[3] if group[0] == "library"]
    if not libraries:
        raise CheckError(f"{path} holds no library")
    library = libraries[0]
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == cell]
    if not cells:
        raise CheckError(f"{path} holds no cell {cell}")
    templates = {group[1]: group[2] for group in library[3] if group[0] == "lu_table_template"}
    pins = {}

    def tree(pin):
        found = {}
        for arc in pin[3]:
            kind = arc[2].get("timing_type", "")
            if arc[0] != "timing" or not kind.endswith("clock_tree_path"):
                continue
            for table in arc[3]:
                if table[0] == "cell_rise":
                    index = table[2].get("index_1") or templates.get(table[1], {}).get("index_1")
                    values = table[2].get("values")
                    if index and values:
                        found[kind.split("_")[0]] = ([float(value) for value in index[0].split(",")],
                                                     [float(value) for value in values[0].split(",")])
        return found

    def collect(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = {"direction": child[2].get("direction", "-"),
                                  "clock": child[2].get("clock", "false") == "true", "tree": tree(child)}
            elif child[0] == "bus":
                collect(child)
    collect(cells[0])
    corner = {key: float(library[2][key]) for key in ("nom_voltage", "nom_temperature") if key in library[2]}
    return corner, pins


def sdc_clock_ports(paths):
    ports = set()
    for path in paths:
        for line in read_text(path).splitlines():
            if line.startswith("create_clock"):
                ports.update(re.findall(r"get_ports \{?([^}\]\s]+)", line))
    if not ports:
        raise CheckError(f"no create_clock on a port in {' '.join(paths)}")
    return ports


def check(layout, lef, macro, views, kit, clock_sdc):
    """Faults of a block's abstract and timing views against its routed layout."""
    faults = []
    pins, die = layout_pins(layout)
    abstract, size = abstract_pins(lef, macro)
    clocks = sdc_clock_ports(clock_sdc)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("power", "ground")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("power", "ground")}

    if size is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append(f"the abstract's size {size} is not the die's {die[0]:g} x {die[1]:g} um")
    for name, pin in sorted(signals.items()):
        view = abstract.get(name)
        if view is None:
            faults.append(f"port {name} is missing from the abstract")
            continue
        if view["direction"] != pin["direction"]:
            faults.append(f"port {name} is {view['direction']} in the abstract, {pin['direction']} in the layout")
        if view["layers"] != pin["layers"]:
            faults.append(f"port {name} is on {','.join(sorted(view['layers']))} in the abstract, "
                          f"{','.join(sorted(pin['layers']))} in the layout")
        if pin["places"] and not any(abs(x - pin["places"][0][0]) < 0.1 and abs(y - pin["places"][0][1]) < 0.1
                                     for x, y in view["centres"]):
            faults.append(f"port {name} lies elsewhere in the abstract than at {pin['places'][0]} in the layout")
    for name, pin in sorted(supplies.items()):
        view = abstract.get(name)
        if view is None or view["use"] != pin["use"]:
            faults.append(f"supply {name} ({pin['use']}) is missing from the abstract or has another use")
    for name in sorted(set(abstract) - set(pins)):
        faults.append(f"the abstract has a pin {name} that the layout lacks")

    for corner, path in views.items():
        nominal, cell = liberty_cell(path, macro)
        for key, value in kit_corner(kit[corner]).items():
            if abs(nominal.get(key, float("nan")) - value) > 1e-6:
                faults.append(f"the {corner} view has {key} {nominal.get(key)}, the kit's {corner} corner {value}")
        for name, pin in sorted(signals.items()):
            view = cell.get(name)
            if view is None:
                faults.append(f"port {name} is missing from the {corner} view")
            elif view["direction"] != pin["direction"]:
                faults.append(f"port {name} is {view['direction']} in the {corner} view, {pin['direction']} in the layout")
        for name in sorted(set(cell) - set(signals)):
            faults.append(f"the {corner} view has a pin {name} that the layout lacks")
        for name in sorted(clocks):
            view = cell.get(name)
            if view is None or not view["clock"]:
                faults.append(f"clock {name} is no clock pin of the {corner} view")
            elif set(view["tree"]) != {"min", "max"}:
                faults.append(f"clock {name} has no early and late clock tree delay in the {corner} view")
    for name in sorted(clocks):
        if name not in abstract:
            faults.append(f"clock {name} is missing from the abstract")

    summary = {}
    for name, pin in signals.items():
        key = (pin["side"], ",".join(sorted(pin["layers"])), pin["direction"])
        summary[key] = summary.get(key, 0) + 1
    return faults, summary, len(signals), sorted(clocks)


def kit_corner(path):
    text = read_text(path)
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)", text, re.M)
        if match:
            found[key] = float(match.group(1))
    if len(found) != 2:
        raise CheckError(f"{path} gives no nominal voltage and temperature")
    return found


def print_summary(summary, count, clocks):
    print(f"{'side':6} {'layer':6} {'direction':9} {'ports':>5}")
    for (side, layers, direction), number in sorted(summary.items()):
        print(f"{side:6} {layers:6} {direction:9} {number:5}")
    print(f"{count} signal ports, clocks {' '.join(clocks)}")


def insertion(table, slew):
    """A clock tree delay of the view at a clock pin slew, by linear interpolation."""
    index, values = table
    if slew <= index[0]:
        return values[0]
    for at in range(1, len(index)):
        if slew <= index[at] or at == len(index) - 1:
            share = (slew - index[at - 1]) / (index[at] - index[at - 1])
            return values[at - 1] + share * (values[at] - values[at - 1])
