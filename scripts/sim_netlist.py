#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
PHYSICAL_ONLY = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
CELL_LINE = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|SL|R)(\s)")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SystemExit("FAIL: FLOW_HOME is not set, so the kit's cell models cannot be found")
    return Path(flow_home) / "platforms/asap7/verilog/stdcell"


def project_models(root):
    files = sorted((root / "models").glob("*.v"))
    if not files:
        raise SystemExit(f"FAIL: no cell models in {root / 'models'}")
    names = set()
    for path in files:
        names.update(MODULE.findall(path.read_text()))
    return files, names


# The kit models its RVT cells only, so the other flavours take the RVT cell of the same function.
# Cells that models/*.v defines keep their names. Tap, filler and decap cells have no function.
def convert(netlist, output, own_cells):
    mapped = {}
    dropped = 0
    with open(netlist) as source, open(output, "w") as target:
        for line in source:
            if PHYSICAL_ONLY.match(line):
                dropped += 1
                continue
            match = CELL_LINE.match(line)
            if match and match.group(3) != "R":
                cell = f"{match.group(2)}_ASAP7_75t_{match.group(3)}"
                if cell not in own_cells:
                    line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_R{match.group(4)}{line[match.end():]}"
                    mapped[cell] = mapped.get(cell, 0) + 1
            target.write(line)
    return mapped, dropped


def main(argv=None):
    parser = argparse.ArgumentParser(description="Simulation copy of a netlist with its cell model list")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the copy and its file list")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    args = parser.parse_args(argv)

    netlist = Path(args.netlist)
    if not netlist.is_file():
        print(f"FAIL: no netlist {netlist}")
        return 1
    kit = kit_model_dir()
    kit_files = [kit / name for name in KIT_MODELS]
    missing = [str(path) for path in kit_files if not path.is_file()]
    if missing:
        print(f"FAIL: missing cell models {' '.join(missing)}")
        return 1
    own_files, own_cells = project_models(args.root)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    copy = out / "netlist_sim.v"
    mapped, dropped = convert(netlist, copy, own_cells)

    with open(out / "cells.f", "w") as listing:
        for path in kit_files + own_files:
            listing.write(f"{path.resolve()}\n")
        listing.write(f"{copy.resolve()}\n")

    print(f"{netlist}: {sum(mapped.values())} cells of {len(mapped)} types mapped to RVT models, "
          f"{dropped} physical-only cells dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
