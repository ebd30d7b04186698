import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("def_file")
    parser.add_argument("gds_out")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # The LEF files are named here with their full paths, because the
    # technology file counts its own from the DEF's folder, and a DEF read
    # from elsewhere would lose its vias. LEF macros stay empty cells, so
    # that the layouts read next fill them.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    for path in args.gds:
        layout.read(path)

    # Library cells that the design does not place.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and (allowed is None or not allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        print(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
        return 1

    layout.write(args.gds_out)
    print(f"merge_gds: {args.gds_out} with {len(used)} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
