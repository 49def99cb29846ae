"""GDS of a routed block: its DEF with the kit's cell layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", default="fakeram", help="start of the names of cells that have no layout")
    args = parser.parse_args()

    # LEF paths count from the DEF's folder, so every LEF is named here with its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.called_cells()}

    # cell layouts
    # Each cell's LEF abstract is replaced by its drawn layout.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    empty = sorted(name for name in placed if layout.cell(name).is_empty() or not has_layout(layout, name))
    black_boxes = [name for name in empty if name.startswith(args.black_box)]
    missing = [name for name in empty if not name.startswith(args.black_box)]
    if missing:
        print(f"gds: no layout for {', '.join(missing)}", file=sys.stderr)
        return 1

    # Cells of the merged files that the block does not use are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # No timestamps, so that the same database always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {top.name}, {len(placed)} cells, black boxes: {', '.join(black_boxes) or 'none'}")
    return 0


def has_layout(layout, name):
    """A cell has a layout when it holds shapes on a layer other than pins, labels and its outline."""
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.layer not in (100, 235) and not cell.shapes(index).is_empty():
            return True
    return bool(cell.child_instances())


if __name__ == "__main__":
    sys.exit(main())
