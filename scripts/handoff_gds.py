#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

from pin_table import read_def_pins


def main():
    parser = argparse.ArgumentParser(description="read back the hand-off GDS and write its manifest")
    parser.add_argument("gds_file")
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF with the outline")
    parser.add_argument("--abstract", action="append", default=[],
                        help="macro that has no layout in the kit and stays an empty cell")
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()

    design, die, _ = read_def_pins(args.def_file)
    layout = db.Layout()
    layout.read(args.gds_file)
    failures = 0

    def judge(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += 0 if ok else 1

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [design], f"top cell {', '.join(tops) or 'none'}, expected {design}")
    top = layout.cell(design)
    if top is None:
        print(f"FAILED: no cell {design}")
        return 1
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    judge(all(abs(a - b) < layout.dbu for a, b in zip(outline, die)),
          "bounding box {:.3f} {:.3f} {:.3f} {:.3f} um, outline {:.3f} {:.3f} {:.3f} {:.3f} um".format(*outline, *die))

    # CELLS WITHOUT LAYOUT
    counts = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    for name in args.abstract:
        judge(name in counts and name in empty, f"{name}: {counts.get(name, 0)} instances of an empty cell")
    others = [name for name in empty if name not in args.abstract]
    judge(not others, f"no other cell is empty ({len(others)}{': ' + ', '.join(others[:5]) if others else ''})")

    if failures:
        print(f"FAILED: {failures} checks")
        return 1

    with open(args.manifest, "w") as handle:
        handle.write(f"{os.path.basename(args.gds_file)}\n\n")
        handle.write(f"top cell  {design}\n")
        handle.write("outline   {:.3f} {:.3f} {:.3f} {:.3f} um\n".format(*die))
        handle.write(f"database  {layout.dbu * 1000:g} nm a unit\n\n")
        handle.write("Abstract cells. The kit has no layout for these macros, so each is an empty cell\n")
        handle.write("here, placed as the floorplan DEF gives. Their LEF views hold the pins and\n")
        handle.write("blockages, and the chip GDS takes their layout from the memory provider.\n\n")
        for name in args.abstract:
            handle.write(f"  {name:<22} {counts[name]:>3} instances\n")
    print("PASSED: every check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
