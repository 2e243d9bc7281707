#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT", "_SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def lef_areas(paths):
    areas = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def cell_class(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if master.startswith(PHYSICAL):
        return "physical"
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith(("DHL", "DLL")):
        return "latches"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("BUF", "HB")):
        return "buffers"
    if master.startswith("INV"):
        return "inverters"
    if master.startswith("TIE"):
        return "ties"
    return "logic"


def threshold(master):
    for suffix, name in VT_SUFFIX.items():
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--max-slvt-pct", type=float, help="fail when SLVT cells exceed this share of standard cells")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        sys.exit(f"cell_counts: no LEF in {args.lef_dir}")
    areas = lef_areas(lefs)

    if not os.path.isfile(args.netlist):
        sys.exit(f"cell_counts: no netlist {args.netlist}")
    masters = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    if not masters:
        sys.exit(f"cell_counts: no instance in {args.netlist}")
    unknown = sorted(master for master in masters if master not in areas)
    if unknown:
        sys.exit(f"cell_counts: no LEF size for {', '.join(unknown[:5])}")

    counts = collections.Counter()
    class_area = collections.Counter()
    vt_counts = collections.Counter()
    for master, count in masters.items():
        kind = cell_class(master)
        counts[kind] += count
        class_area[kind] += areas[master] * count
        if kind not in ("macros", "physical"):
            vt_counts[threshold(master) or "other"] += count

    standard = sum(vt_counts.values())
    order = ["logic", "inverters", "buffers", "ties", "flops", "latches", "clock gates", "macros"]
    print(f"{'class':<12} {'cells':>8} {'area um2':>11}")
    for kind in order:
        print(f"{kind:<12} {counts[kind]:>8} {class_area[kind]:>11.1f}")
    print(f"{'standard':<12} {standard:>8} {sum(class_area[k] for k in order if k != 'macros'):>11.1f}")
    print(f"{'total':<12} {standard + counts['macros']:>8} {sum(class_area[k] for k in order):>11.1f}")
    print()
    for vt in ("LVT", "RVT", "SLVT", "other"):
        if vt_counts[vt] or vt != "other":
            print(f"{vt:<12} {vt_counts[vt]:>8} {100.0 * vt_counts[vt] / standard:>10.1f}%")

    if args.max_slvt_pct is not None:
        share = 100.0 * vt_counts["SLVT"] / standard
        if share > args.max_slvt_pct:
            print(f"FAIL: SLVT share {share:.1f}% exceeds {args.max_slvt_pct:g}%")
            sys.exit(1)
        print(f"PASS: SLVT share {share:.1f}% within {args.max_slvt_pct:g}%")


if __name__ == "__main__":
    main()
