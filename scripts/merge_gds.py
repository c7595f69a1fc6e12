#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# merge_gds.py
# Streams a routed DEF with the layouts of its cells
# -----------------------------------------------------------------------------
"""Streams a routed DEF to GDS with the layouts of its cells."""

import argparse
import os
import sys

import klayout.db as db


def read_def(def_file, lyt, layer_map, lefs):
    """The DEF with the technology's reader settings and absolute LEF paths.

    The reader takes relative LEF and map paths from the DEF's folder, where
    a missing LEF costs the vias with only a warning, so every path is made
    absolute.
    """
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(layer_map)
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def placed_masters(layout, top):
    """Names of the cells that the DEF places, its via cells aside."""
    names = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if not name.startswith("VIA_"):
            names.add(name)
    return names


def merge(layout, gds_files):
    """Reads each GDS over the layout, so that its cells replace the
    abstracts of the same name."""
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in gds_files:
        layout.read(gds, options)


# Pin shapes of the metals (datatype 2 of Metal1 to TopMetal2) and the
# manufacturing grid in database units of 1 nm
PIN_LAYERS = {(8, 2), (10, 2), (30, 2), (50, 2), (67, 2), (126, 2), (134, 2)}
GRID = 5


def snap_pins(layout):
    """Pin boxes off the grid, shrunk onto it.

    The kit's SRAMs draw one Metal1 pin box of RM_IHPSG13_1P_BLDRV 1 nm off
    the 5 nm grid, inside drawn Metal1, which a flat reading of the layout
    marks at every corner. The box is shrunk onto the grid, so it stays
    inside the drawn metal and the masks do not change. Any other pin shape
    off the grid stops the merge. Labels are left as they are.
    """
    snapped = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if (info.layer, info.datatype) not in PIN_LAYERS:
            continue
        for cell in layout.each_cell():
            for shape in list(cell.shapes(layer_index).each()):
                if shape.is_text():
                    continue
                box = shape.bbox()
                points = [box.left, box.bottom, box.right, box.top]
                if all(value % GRID == 0 for value in points):
                    continue
                if not shape.is_box():
                    sys.exit(f"merge_gds: {cell.name} has a pin shape off the grid that is not a box, "
                             f"on {info.layer}/{info.datatype} at {box}")
                left = -(-box.left // GRID) * GRID
                bottom = -(-box.bottom // GRID) * GRID
                right = box.right // GRID * GRID
                top = box.top // GRID * GRID
                if left >= right or bottom >= top:
                    sys.exit(f"merge_gds: {cell.name} has a pin box on {info.layer}/{info.datatype} "
                             f"at {box} too small to snap")
                shape.box = db.Box(left, bottom, right, top)
                snapped += 1
                print(f"merge_gds: {cell.name} pin box on {info.layer}/{info.datatype} {box} "
                      f"shrunk to the grid")
    return snapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", dest="layer_map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lyt, args.layer_map, args.lef)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: the DEF gives {len(tops)} top cells")
    top = tops[0]
    masters = placed_masters(layout, top)

    # The abstracts are emptied first, so that a master that no GDS holds
    # shows up as an empty cell rather than as its LEF shapes.
    for name in masters:
        layout.cell(name).clear()
    merge(layout, args.gds)

    missing = sorted(name for name in masters if layout.cell(name).bbox().empty())
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} masters: {' '.join(missing[:20])}")

    # Cells of the libraries that the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    if layout.dbu != 0.001:
        sys.exit(f"merge_gds: database unit {layout.dbu} um, 0.001 expected")
    snap_pins(layout)

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {len(masters)} masters to {args.out}")


if __name__ == "__main__":
    main()
