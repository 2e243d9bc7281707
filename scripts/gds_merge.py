#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", action="append", required=True, help="GDS files with the cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # DEF READER
    # The LEF list is given in full, because the technology file's own LEF path is relative.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    library = db.Layout()
    for path in args.cells:
        library.read(path)

    empty_ok = re.compile(args.allow_empty) if args.allow_empty else None

    # Only the LEF's macros take a layout, because the DEF reader also makes a cell for each via.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    masters.add(fields[1])

    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in masters:
            continue
        source = library.cell(cell.name)
        if source is None:
            if empty_ok is None or not empty_ok.fullmatch(cell.name):
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    if missing:
        for name in sorted(missing):
            print(f"ERROR: no layout for cell {name}", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    print(f"{args.gds_file}: {replaced} cells from the kit's layouts, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
