#!/usr/bin/env python3
"""Writes three changed copies of a GDS for the layout XOR to judge."""

import argparse
import os
import sys

import klayout.db as db

SITE_UM = 0.46
MOVED_CELL = "sky130_fd_sc_hd__nand2_1"
VIA2_CELL = "VIA_M2M3_PR"
POLY = (66, 20)
MET2 = (69, 20)

# spots near the die's lower left corner, below the first row
POLY_BOX_UM = (1.0, 1.0, 1.15, 2.0)
MET2_BOX_UM = (3.0, 1.0, 3.14, 2.5)


class BadInputError(Exception):
    pass


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise BadInputError("%s has no cell %s" % (path, top_name))
    return layout, top


def box(layout, corners):
    return db.DBox(*corners).to_itype(layout.dbu)


def free_of(layout, top, number, area):
    index = layout.find_layer(*number)
    if index is None:
        return True
    return db.Region(top.begin_shapes_rec_touching(index, area)).is_empty()


def move_cell(layout, top):
    for instance in top.each_inst():
        if instance.cell.name == MOVED_CELL:
            before = instance.dcplx_trans
            instance.transform(db.Trans(db.Vector(round(SITE_UM / layout.dbu), 0)))
            return "moved %s %s from %s to %s" % (MOVED_CELL, instance.property(1) or "",
                                                    before, instance.dcplx_trans)
    raise BadInputError("no instance of %s in %s" % (MOVED_CELL, top.name))


def add_poly(layout, top):
    area = box(layout, POLY_BOX_UM)
    if not free_of(layout, top, POLY, area):
        raise BadInputError("poly already lies at %s" % area)
    top.shapes(layout.layer(*POLY)).insert(area)
    return "added poly %s" % area.to_dtype(layout.dbu)


def add_metal(layout, top):
    area = box(layout, MET2_BOX_UM)
    via = layout.cell(VIA2_CELL)
    if via is None:
        raise BadInputError("no via cell %s" % VIA2_CELL)
    top.shapes(layout.layer(*MET2)).insert(area)
    landing = db.Trans(db.Vector(area.center().x, area.top - area.width() // 2))
    top.insert(db.CellInstArray(via.cell_index(), landing))
    return "added met2 %s and %s at %s" % (area.to_dtype(layout.dbu), VIA2_CELL,
                                           landing.to_dtype(layout.dbu).disp)


CASES = [("moved.gds", move_cell), ("poly.gds", add_poly), ("metal.gds", add_metal)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS to copy")
    parser.add_argument("out", help="folder of the copies")
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    try:
        for file_name, change in CASES:
            layout, top = read(arguments.gds, arguments.top)
            done = change(layout, top)
            path = os.path.join(arguments.out, file_name)
            layout.write(path)
            print("%s: %s" % (path, done))
    except (BadInputError, RuntimeError) as error:
        print("layout_xor_bad: %s" % error, file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
