import re


def read_layer_map(technology):
    """Layer names and GDS numbers from the layer map of a KLayout technology file's LEF/DEF reader."""
    text = open(technology).read()
    block = re.search(r"<lefdef>.*?<layer-map>\s*layer_map\((.*?)\)\s*</layer-map>", text, re.S)
    if not block:
        raise ValueError(f"{technology} has no LEF/DEF layer map")
    layers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", block.group(1)):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise ValueError(f"the layer map of {technology} names no layer")
    return layers


def metal_stack(layers):
    """Metals M1 upward and the via above each, as far as the map names both."""
    metals = []
    vias = []
    level = 1
    while f"M{level}" in layers:
        metals.append(f"M{level}")
        if f"M{level + 1}" in layers and f"V{level}" in layers:
            vias.append(f"V{level}")
        level += 1
    if len(metals) < 2 or len(vias) != len(metals) - 1:
        raise ValueError(f"the layer map gives metals {metals} and vias {vias}, not a whole stack")
    return metals, vias
