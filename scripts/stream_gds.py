"""Stream the final DEF to GDS, with the kit's cell and SRAM layouts in place of their LEF views.

    python3 scripts/stream_gds.py DEF GDS TOP --lef LEF ... --layout GDS ... --map MAP
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--layout", action="append", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # KLayout reads relative LEF paths from the DEF's folder, and a macro whose LEF it
    # misses becomes an empty cell with only a warning.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.map_file = args.map
    config.read_lef_with_def = False
    config.macro_layout_files = args.layout
    # Cells come from the layout files only; a LEF outline in their place would stream an
    # empty cell without any error.
    config.macro_resolution_mode = 2
    config.produce_lef_pins = True

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"stream_gds: {len(empty)} cells have no layout, first {empty[:5]}")

    layout.write(args.gds_file)
    print(f"stream_gds: {args.gds_file}, {len(placed)} cell kinds, top {args.top}")


if __name__ == "__main__":
    main()
