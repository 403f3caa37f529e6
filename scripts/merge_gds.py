#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out to GDS with the layouts of its cells and blocks.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells and blocks")
    parser.add_argument("--empty", action="append", default=[],
                        help="pattern of cells that may stay without a drawn layout (abstract memories)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The reader resolves relative LEF paths from the DEF's folder and skips a file it cannot find with no more
    # than a warning; a block placed from a missing LEF then loses its size, and a mirrored copy lands one block
    # height off. Every input is made absolute and must exist.
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]
    absent = [path for path in [args.def_file, args.tech] + args.lef + args.gds if not os.path.isfile(path)]
    if absent:
        print("merge_gds: missing input " + ", ".join(absent), file=sys.stderr)
        return 1

    # DEF AND LEF
    # Cells come in as empty placeholders; their drawn layouts replace them below.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    # Placement blockages and regions are flow data, not mask layers.
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    design = top.name

    # DRAWN CELLS
    # Each file is read into the same layout; a cell of the same name takes the drawn content.
    placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)

    # Only the design's own hierarchy is kept.
    top = layout.cell(design)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = []
    for name in sorted(placeholders):
        cell = layout.cell(name)
        if cell is not None and cell.is_empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
            missing.append(name)
    if missing:
        print("merge_gds: no drawn layout for " + ", ".join(missing), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: {design} written to {args.out} with {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
