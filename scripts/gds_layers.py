#!/usr/bin/env python3
# ==================================================================
# gds_layers.py  layers that differ between two GDS layouts
# ==================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

# The masks that a metal-only stepping may change. V0 and V9 stay out,
# because V0 belongs to the cells and V9 lies above the routed stack.
METAL_LAYERS = re.compile(r"^(M[1-9]|V[1-8])$")
METAL_PURPOSES = {"drawing", "pin", "label"}

DEFAULT_PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


class Unrunnable(Exception):
    pass


# ------------------------------------------------------------------
# Layer map of the kit
# ------------------------------------------------------------------

def layer_class(name):
    words = re.split(r"[ .]", name)
    purpose = words[1].lower() if len(words) > 1 else "drawing"
    return "metal" if METAL_LAYERS.match(words[0]) and purpose in METAL_PURPOSES else "base"


def kit_layers(platform):
    """Names of the kit's layers, {(layer, datatype): name}."""
    technology = Path(platform) / "KLayout" / "asap7.lyt"
    if not technology.is_file():
        raise Unrunnable(f"no technology file {technology}")
    tech_root = ElementTree.parse(technology).getroot()
    properties = technology.parent / tech_root.findtext("layer-properties_file", "")
    if not properties.is_file():
        raise Unrunnable(f"no layer properties file {properties}")

    # layer properties
    names = {}
    for node in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", node.findtext("source") or "")
        label = re.match(r"^\s*\d+\s*/\s*\d+\s+(\S.*)$", node.findtext("name") or "")
        if source and label:
            names.setdefault((int(source[1]), int(source[2])), " ".join(label[1].split()))

    # The properties file leaves the die area and the V0 label unnamed.
    # The LEF and DEF map of the technology file names them.
    lefdef_map = tech_root.findtext("reader-options/lefdef/layer-map", "")
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unrunnable(f"no layer names in {technology} or {properties}")
    return names


# ------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise Unrunnable(f"{path} not found")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise Unrunnable(f"{path} is unreadable: {str(error).splitlines()[0]}")
    return layout


def top_cell(layout, path, name):
    if name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unrunnable(f"{path} has {len(tops)} top cells, give one with --top")
        return tops[0]
    cell = layout.cell(name)
    if cell is None:
        raise Unrunnable(f"{path} has no cell {name}")
    return cell


def used_layers(layout, top):
    return {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if not top.bbox(index).empty()}


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(layout_a, top_a, layout_b, top_b):
    """Shapes and placements found in one layout only, by layer.

    Shapes are compared cell by cell, so that a cell placed many times
    counts once. A placement found in one layout only counts on every
    layer that its cell holds, down to the leaf cells."""
    shapes = defaultdict(int)
    instances = defaultdict(int)
    current = {}
    held = {}

    def cell_layers(layout, cell_index):
        key = (id(layout), cell_index)
        if key not in held:
            cell = layout.cell(cell_index)
            held[key] = [(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
                         if not cell.bbox(index).empty()]
        return held[key]

    def begin_layer(info, index_a, index_b):
        current["layer"] = (info.layer, info.datatype)

    def shape_only(shape, property_id):
        shapes[current["layer"]] += 1

    def instance_only(layout):
        def count(array, property_id):
            for layer in cell_layers(layout, array.cell_index):
                instances[layer] += 1
        return count

    diff = db.LayoutDiff()
    diff.on_begin_layer(begin_layer)
    for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(shape_only)
        getattr(diff, f"on_{kind}_in_b_only")(shape_only)
    diff.on_instance_in_a_only(instance_only(layout_a))
    diff.on_instance_in_b_only(instance_only(layout_b))

    # Boxes and paths are taken as polygons, so that a writer that
    # stores the same outline another way does not count as a change.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties
             | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)
    same = diff.compare(top_a, top_b, flags, 0)
    if same != (not shapes and not instances):
        raise Unrunnable("the comparison found a difference that it did not place on a layer")
    return shapes, instances


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def run(arguments):
    names = kit_layers(arguments.platform)
    layout_a = read_layout(arguments.layout_a)
    layout_b = read_layout(arguments.layout_b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Unrunnable(f"database units differ, {layout_a.dbu} and {layout_b.dbu} um")
    top_a = top_cell(layout_a, arguments.layout_a, arguments.top)
    top_b = top_cell(layout_b, arguments.layout_b, arguments.top or top_a.name)

    unnamed = sorted((used_layers(layout_a, top_a) | used_layers(layout_b, top_b)) - set(names))
    if unnamed:
        raise Unrunnable("the kit's layer map does not name " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))

    shapes, instances = compare(layout_a, top_a, layout_b, top_b)
    differing = sorted(set(shapes) | set(instances))
    if differing:
        print(f"{'layer':<8} {'name':<18} {'class':<6} {'shapes':>8} {'instances':>10}")
    for layer in differing:
        print(f"{layer[0]:>3}/{layer[1]:<4} {names[layer]:<18} {layer_class(names[layer]):<6} "
              f"{shapes[layer]:>8} {instances[layer]:>10}")

    base = [layer for layer in differing if layer_class(names[layer]) == "base"]
    cells = f"top {top_a.name}, {layout_a.cells()} and {layout_b.cells()} cells"
    if base:
        listed = ", ".join(f"{layer}/{datatype} {names[(layer, datatype)]}" for layer, datatype in base)
        print(f"FAIL base layers differ: {listed} ({cells})")
        return 1
    if differing:
        layers = "layer differs" if len(differing) == 1 else "layers differ"
        print(f"PASS no base layer differs, {len(differing)} metal and via {layers} ({cells})")
    else:
        print(f"PASS no layer differs ({cells})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layers that differ between two GDS layouts.")
    parser.add_argument("layout_a", metavar="A.gds")
    parser.add_argument("layout_b", metavar="B.gds")
    parser.add_argument("--top", help="top cell of both layouts (default: the one top cell of A)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", str(DEFAULT_PLATFORM)),
                        help="platform folder with KLayout/asap7.lyt")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except Unrunnable as error:
        print(f"ERROR cannot compare: {error}")
    except Exception as error:
        print(f"ERROR cannot compare: {type(error).__name__}: {error}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
