#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SITE = 480
TRACK = 480


def first_shape(cell, layer):
    shapes = sorted(cell.shapes(layer).each(), key=lambda shape: str(shape.polygon))
    return shapes[0] if shapes else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["activ", "instance", "metal2", "reordered", "notop"])
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="rxbb")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds_moved: no cell {arguments.top} in {arguments.gds}")
        return 1
    options = db.SaveLayoutOptions()

    # one Activ shape of one standard cell
    if arguments.kind == "activ":
        layer = layout.find_layer(1, 0)
        cell = layout.cell("sg13g2_inv_1")
        shape = first_shape(cell, layer) if cell and layer is not None else None
        if shape is None:
            print("gds_moved: no Activ shape in sg13g2_inv_1")
            return 1
        print(f"gds_moved: Activ shape {shape.polygon} of sg13g2_inv_1 moved 5 nm east")
        shape.transform(db.Trans(5, 0))

    # one standard cell of the top
    elif arguments.kind == "instance":
        moved = None
        for instance in top.each_inst():
            name = instance.cell.name
            if name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap")):
                moved = instance
                break
        if moved is None:
            print(f"gds_moved: no standard cell placed in {arguments.top}")
            return 1
        print(f"gds_moved: {moved.cell.name} at {moved.trans} moved one site east")
        moved.transform(db.Trans(SITE, 0))

    # one Metal2 shape of the top
    elif arguments.kind == "metal2":
        layer = layout.find_layer(10, 0)
        shape = first_shape(top, layer) if layer is not None else None
        if shape is None:
            print(f"gds_moved: no Metal2 shape in {arguments.top}")
            return 1
        print(f"gds_moved: Metal2 shape {shape.polygon} moved one track east")
        shape.transform(db.Trans(TRACK, 0))

    # nothing moved, but the top written in reverse order under another library name
    elif arguments.kind == "reordered":
        for layer in layout.layer_indexes():
            shapes = top.shapes(layer)
            kept = db.Shapes()
            kept.insert(shapes)
            shapes.clear()
            for shape in reversed(list(kept.each())):
                shapes.insert(shape)
        instances = [instance.cell_inst for instance in top.each_inst()]
        top.clear_insts()
        for instance in reversed(instances):
            top.insert(instance)
        options.gds2_libname = "REORDERED"
        options.gds2_write_timestamps = False
        print(f"gds_moved: {arguments.top} written in reverse order, nothing moved")

    # top cell renamed
    else:
        top.name = f"{arguments.top}_renamed"
        print(f"gds_moved: {arguments.top} renamed {top.name}")

    layout.write(arguments.out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
