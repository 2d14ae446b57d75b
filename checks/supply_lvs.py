#!/usr/bin/env python3
import argparse
import re
import sys
import time

import klayout.db as db

from layer_map import metal_stack, read_layer_map

# Pin shapes carry their net's name in this GDS property.
NET_PROPERTY = 1


class CheckError(Exception):
    pass


def pin_shapes(layout, cell, layers, metals, net):
    """(metal, box) of every pin shape of a net drawn in the cell itself."""
    found = []
    for metal in metals:
        pin_layer = layers.get(f"{metal}.PIN")
        index = layout.find_layer(*pin_layer) if pin_layer else None
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.property(NET_PROPERTY) == net and (shape.is_box() or shape.is_polygon()):
                found.append((metal, shape))
    return found


def probe(extraction, regions, metal, shape, transformation):
    """The top-level net under a pin shape's centre on drawn metal, or the path to a net that stops below the top."""
    polygon = shape.dpolygon.transformed(transformation)
    centre = polygon.bbox().center()
    if not polygon.inside(centre):
        raise CheckError(f"the pin shape {polygon} has its centre outside itself; no probe point")
    path = []
    net = extraction.probe_net(regions[metal], centre, path)
    if net is None:
        return None, centre
    return (tuple(subcircuit.expanded_name() for subcircuit in path), net.expanded_name()), centre


def merge_faults(layout, block, block_gds, layers):
    """Cells under the partition in the merged GDS whose metal differs from the partition's own GDS."""
    own = db.Layout()
    own.read(block_gds)
    if own.cell(block.name) is None:
        raise CheckError(f"{block_gds} has no cell {block.name}")
    conductors = [name for name in layers if re.fullmatch(r"[MV]\d+", name)]
    faults = []
    for index in sorted([block.cell_index()] + list(block.called_cells())):
        merged = layout.cell(index)
        # A copy that a merge renamed to keep it apart carries a $ suffix.
        name = re.sub(r"\$\d+$", "", merged.name)
        original = own.cell(name)
        if original is None:
            faults.append(f"{block.name} holds a cell {merged.name} that its own GDS lacks")
            continue
        for layer in conductors:
            mine = own.find_layer(*layers[layer])
            theirs = layout.find_layer(*layers[layer])
            first = db.Region(original.shapes(mine)) if mine is not None else db.Region()
            second = db.Region(merged.shapes(theirs)) if theirs is not None else db.Region()
            if not (first ^ second).is_empty():
                faults.append(f"{merged.name} under {block.name} differs on {layer} from its own GDS: the merge replaced it, "
                              f"or the top holds another layout of {block.name}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the partition's cell")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--switched", required=True, help="the partition's supply")
    parser.add_argument("--always-on", required=True, help="the top's supply")
    parser.add_argument("--ground", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--block-gds", help="the partition's own GDS, to find cells that the merge replaced")
    options = parser.parse_args()

    layers = read_layer_map(options.technology)
    metals, vias = metal_stack(layers)
    started = time.time()
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    block = layout.cell(options.block)
    if top is None or block is None:
        raise CheckError(f"{options.gds} has no cell {options.top if top is None else options.block}")

    # connectivity of the metal stack, shape by shape
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    extraction.threads = options.threads
    regions = {}
    for name in metals + vias:
        index = layout.find_layer(*layers[name])
        if index is None:
            raise CheckError(f"{options.gds} has no shapes on {name} ({layers[name][0]}/{layers[name][1]})")
        regions[name] = extraction.make_layer(index, name)
        extraction.connect(regions[name])
    for via, lower, upper in zip(vias, metals, metals[1:]):
        extraction.connect(regions[lower], regions[via])
        extraction.connect(regions[via], regions[upper])
    extraction.extract_netlist()
    print(f"extracted {len(metals)} metals and {len(vias)} vias in {time.time() - started:.0f} s")

    faults = []
    identity = db.DCplxTrans()

    def nets_of(cell, net, transformation, owner):
        shapes = pin_shapes(layout, cell, layers, metals, net)
        if not shapes:
            raise CheckError(f"{owner} has no pin shape of {net}")
        found = set()
        for metal, shape in shapes:
            key, centre = probe(extraction, regions, metal, shape, transformation)
            if key is None:
                faults.append(f"the {net} pin shape of {owner} at {centre} lies on no drawn {metal}")
                continue
            found.add(key)
        return found

    # the top's own supply pins
    top_nets = {}
    for net in (options.always_on, options.switched, options.ground):
        top_nets[net] = nets_of(top, net, identity, options.top)
        if len(top_nets[net]) != 1:
            faults.append(f"the {net} pins of {options.top} form {len(top_nets[net])} nets, not one")
    for first, second in ((options.always_on, options.switched), (options.always_on, options.ground),
                          (options.switched, options.ground)):
        if top_nets[first] & top_nets[second]:
            faults.append(f"the {first} and {second} pins of {options.top} lie on one net")

    # each partition's pins, traced up through the top
    placed = {}
    for instance in top.each_inst():
        if instance.cell_index == block.cell_index():
            placed[str(instance.property(NET_PROPERTY))] = instance
    missing = sorted(set(options.instances) - set(placed))
    if missing:
        raise CheckError(f"{options.gds} places no {options.block} named {', '.join(missing)} (found {sorted(placed)})")

    print(f"{'instance':9} {'pins':>5}  {options.switched} net      joined to top {options.switched}  apart from {options.always_on}  "
          f"apart from {options.ground}  {options.ground} joined")
    for name in options.instances:
        transformation = placed[name].dcplx_trans
        switched = nets_of(block, options.switched, transformation, name)
        ground = nets_of(block, options.ground, transformation, name)
        below = [key for key in switched if key[0]]
        joined = switched == top_nets[options.switched]
        apart_on = not (switched & top_nets[options.always_on])
        apart_ground = not (switched & top_nets[options.ground])
        ground_joined = ground == top_nets[options.ground]
        pins = len(pin_shapes(layout, block, layers, metals, options.switched))
        net_names = ",".join(sorted(key[1] for key in switched)) or "-"
        print(f"{name:9} {pins:5}  {net_names:14}  {'yes' if joined else 'no':>18}  {'yes' if apart_on else 'no':>13}  "
              f"{'yes' if apart_ground else 'no':>13}  {'yes' if ground_joined else 'no':>10}")
        if below:
            faults.append(f"{options.switched} of {name} stops inside {below[0][0][0]} and never reaches {options.top}")
        if not apart_on:
            faults.append(f"{options.switched} of {name} is one net with {options.always_on}")
        if not apart_ground:
            faults.append(f"{options.switched} of {name} is one net with {options.ground}")
        if not joined:
            faults.append(f"{options.switched} of {name} is not joined to the {options.switched} pins of {options.top}")
        if not ground_joined:
            faults.append(f"{options.ground} of {name} is not joined to the {options.ground} pins of {options.top}")

    if options.block_gds:
        replaced = merge_faults(layout, block, options.block_gds, layers)
        faults += replaced
        print(f"{len(replaced)} cells of {options.block} differ from its own GDS")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"check-supply-lvs: FAIL, {len(faults)} faults in {options.gds}")
        return 1
    print(f"check-supply-lvs: PASS, {options.switched} of {', '.join(options.instances)} is one net with the top's "
          f"{options.switched} pins, apart from {options.always_on} and {options.ground}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, ValueError, OSError, RuntimeError) as error:
        print(f"check-supply-lvs: FAIL, cannot run: {error}")
        sys.exit(1)
