#!/usr/bin/env python3
"""GDS of a routed level from its DEF, with the cells' and macros' own GDS merged in."""

import argparse
import os
import sys

import klayout.db as db


VIA_LAYERS = [(67, 44), (68, 44), (69, 44), (70, 44)]


def parse():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may stay without layout")
    return parser.parse_args()


def main():
    args = parse()
    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    # Name every LEF by its full path: the technology file's own paths count from the DEF's
    # folder, and a missing LEF only costs the vias a warning
    for path in args.lef + args.gds + [args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty every cell that the LEF abstracts drew, so that the first GDS that holds a cell gives
    # its whole layout and later copies of it are skipped
    top_index = layout.cell(args.top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        print(f"gds: merging {path}")
        layout.read(path, merge)

    top = layout.cell(args.top)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
            empty.append(cell.name)
    for name in sorted(empty):
        print(f"gds: cell {name} has no layout")
    missing = sorted(set(empty) - set(args.allow_empty))
    if missing:
        sys.exit(f"gds: FAIL, no layout for {' '.join(missing)}")

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)

    # A routed block carries shapes on every via layer (mcon, via, via2, via3); none on one of
    # them means that the DEF's vias were lost on the way
    output_top = output.cell(args.top)
    for layer, datatype in VIA_LAYERS:
        index = output.find_layer(layer, datatype)
        count = 0 if index is None else sum(1 for _ in output_top.begin_shapes_rec(index))
        print(f"gds: {count} shapes on {layer}/{datatype}")
        if count == 0:
            sys.exit(f"gds: FAIL, no shapes on via layer {layer}/{datatype}")
    output.write(args.out)
    print(f"gds: wrote {args.out}, {len(empty)} cells without layout")


if __name__ == "__main__":
    main()
