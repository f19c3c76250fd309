#!/usr/bin/env python3
# ==================================================================
# gds_edit.py  GDS copies with one cell or wire changed
# ==================================================================

import argparse
import re
import sys

import klayout.db as db

SITE_UM = 0.054
METAL_STEP_UM = 0.036
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_edit: {path} has no cell {top_name}")
    return layout, top


def save(layout, path):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(path, options)


# ------------------------------------------------------------------
# One logic cell moved by a site
# ------------------------------------------------------------------

def move_cell(layout, top):
    candidates = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if KIT_CELL.search(name) and not PHYSICAL_CELL.match(name):
            place = instance.trans.disp
            candidates.append((place.y, place.x, name, instance))
    if not candidates:
        sys.exit("gds_edit: the top places no logic cell of the kit")
    y, x, name, instance = min(candidates, key=lambda candidate: candidate[:3])
    step = round(SITE_UM / layout.dbu)
    instance.transform(db.Trans(db.Vector(step, 0)))
    print(f"gds_edit: {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um moved by {SITE_UM} um in x")


# ------------------------------------------------------------------
# One wire of the top lengthened
# ------------------------------------------------------------------

def change_metal(layout, top, layer_text):
    layer, datatype = (int(value) for value in layer_text.split("/"))
    shapes = top.shapes(layout.layer(layer, datatype))
    boxes = sorted(((shape.box.bottom, shape.box.left), shape) for shape in shapes.each() if shape.is_box())
    if not boxes:
        sys.exit(f"gds_edit: the top has no box on {layer_text}")
    shape = boxes[0][1]
    box = shape.box
    step = round(METAL_STEP_UM / layout.dbu)
    if box.width() >= box.height():
        grown = db.Box(box.left, box.bottom, box.right + step, box.top)
    else:
        grown = db.Box(box.left, box.bottom, box.right, box.top + step)
    shape.box = grown
    print(f"gds_edit: box {box.to_dtype(layout.dbu)} um on {layer_text} lengthened by {METAL_STEP_UM} um")


def main():
    parser = argparse.ArgumentParser(description="GDS copies with one cell or wire changed.")
    parser.add_argument("edit", choices=["move-cell", "change-metal"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--top", default="rtmr")
    parser.add_argument("--layer", default="30/0", help="layer of the wire that change-metal lengthens")
    arguments = parser.parse_args()

    layout, top = load(arguments.source, arguments.top)
    if arguments.edit == "move-cell":
        move_cell(layout, top)
    else:
        change_metal(layout, top, arguments.layer)
    save(layout, arguments.out)


if __name__ == "__main__":
    main()
