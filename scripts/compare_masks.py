#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_masks.py    Layer-by-layer XOR of the base and ECO layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

TILE_SIZE = 40.0

# ----------------------------------------------------------------------------
# Layers from the technology
# ----------------------------------------------------------------------------


def lef_layer_types(path):
    """The layers of a technology LEF with their types, in stack order."""
    text = Path(path).read_text()
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", match.group(2), re.M)
        if kind:
            layers.append((match.group(1), kind.group(1)))
    return layers


# A cut layer under the first metal (ASAP7's V0) joins the devices, so it
# belongs to the cells and counts as a base layer.
def interconnect_layers(layers):
    """Metal and via class of the routing layers and the cuts between them."""
    classes = {}
    for index, (name, kind) in enumerate(layers):
        if kind == "ROUTING":
            classes[name] = "metal"
        elif kind == "CUT" and 0 < index < len(layers) - 1:
            if layers[index - 1][1] == "ROUTING" and layers[index + 1][1] == "ROUTING":
                classes[name] = "via"
    return classes


def read_technology(tech_path):
    """Names of the mapped GDS layers, and the class of each metal or via layer."""
    root = ElementTree.parse(tech_path).getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise ValueError(f"{tech_path} has no LEF/DEF reader options")
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", lefdef.findtext("layer-map") or "")
    if not entries:
        raise ValueError(f"{tech_path} has no layer map")

    # The LEF paths of the technology file count from its own folder.
    folder = Path(tech_path).parent
    stack = []
    for element in lefdef.findall("lef-files"):
        layers = lef_layer_types(folder / element.text.strip())
        if any(kind == "ROUTING" for _, kind in layers):
            stack = layers
            break
    if not stack:
        raise ValueError(f"no LEF named in {tech_path} defines routing layers")

    interconnect = interconnect_layers(stack)
    layer_names = {}
    allowed = {}
    for name, layer, datatype in entries:
        key = (int(layer), int(datatype))
        layer_names[key] = name
        if name.split(".")[0] in interconnect:
            allowed[key] = interconnect[name.split(".")[0]]
    if not allowed:
        raise ValueError(f"the layer map of {tech_path} names no metal or via layer")
    return layer_names, allowed


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout


def shape_iterator(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return layout.top_cell().begin_shapes_rec(index)


def text_list(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return Counter()
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index))
    return Counter((text.string, text.x, text.y) for text in texts.each())


def compare(base, eco, keys, threads):
    """XOR area (um2), pieces and text differences of every layer."""
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.threads = threads
    outputs = {}
    for number, key in enumerate(keys):
        processor.input(f"base{number}", shape_iterator(base, key))
        processor.input(f"eco{number}", shape_iterator(eco, key))
        outputs[key] = db.Region()
        processor.output(f"xor{number}", outputs[key])
        processor.queue(f"_output(xor{number}, base{number} ^ eco{number})")
    processor.execute("layer XOR")

    results = {}
    for key in keys:
        base_texts = text_list(base, key)
        eco_texts = text_list(eco, key)
        text_changes = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        area = outputs[key].area() * base.dbu * base.dbu
        results[key] = (area, outputs[key].count(), text_changes)
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file of the flow")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS of the ECO")
    parser.add_argument("--output", help="report file")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        layer_names, allowed = read_technology(arguments.tech)
        base = read_layout(arguments.base)
        eco = read_layout(arguments.eco)
        if base.dbu != eco.dbu:
            raise ValueError(f"database units differ ({base.dbu} and {eco.dbu})")
        if base.top_cell().name != eco.top_cell().name:
            raise ValueError(f"top cells differ ({base.top_cell().name} and {eco.top_cell().name})")
        keys = sorted({(info.layer, info.datatype)
                       for layout in (base, eco)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())})
        if not keys:
            raise ValueError("the layouts hold no layers")
        results = compare(base, eco, keys, arguments.threads)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL cannot compare masks: {error}")
        return 2

    lines = [f"{'layer':<8} {'name':<10} {'class':<6} {'xor um2':>12} {'pieces':>8} {'texts':>8}  result"]
    faults = []
    differing = []
    for key in keys:
        area, pieces, texts = results[key]
        layer = f"{key[0]}/{key[1]}"
        name = layer_names.get(key, "-")
        kind = allowed.get(key, "base")
        if pieces or texts:
            differing.append(layer)
            result = "differs"
            if key not in allowed:
                faults.append(f"base layer {layer} ({name}) differs: {area:.4f} um2 in {pieces} pieces, "
                              f"{texts} texts")
        else:
            result = "same"
        lines.append(f"{layer:<8} {name:<10} {kind:<6} {area:12.4f} {pieces:8d} {texts:8d}  {result}")

    if faults:
        lines.append("FAIL masks: a layer other than metal or via differs")
        lines.extend(f"    {fault}" for fault in faults)
    else:
        lines.append(f"PASS masks: {len(keys)} layers compared, {len(differing)} differ, "
                     f"all metal or via ({' '.join(differing) or 'none'})")
    report = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(report)
    print(report, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
