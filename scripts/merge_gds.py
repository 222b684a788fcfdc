# GDS merge of a routed level

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS and merge in the cells' layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layout of cells and macros")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that may stay empty (glob)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the design with the platform's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge_gds: read {args.def_file}, top cell {top.name}")

    # Merge the cells' layouts into the empty cells of the same name
    # A cell that an earlier file already drew keeps that layout, so that a partition's GDS
    # does not draw the standard cells a second time.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in args.gds:
        layout.read(gds, gds_options)
        print(f"merge_gds: merged {gds}")

    # Drop library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Stop on a used cell that has no layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    # Write without time stamps, so that the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(args.out, save_options)
    print(f"merge_gds: wrote {args.out} with {len(top.called_cells())} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
