#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_128x64": (8.36, 33.6)}
FIELD_MACRO = "fakeram_256x64"


def read_placement(path):
    units = None
    die = None
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    places[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if units is None or die is None or not places:
        raise ValueError(f"{path}: no units, die area or placed components")
    return units, die, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="per-instance power from sign-off (tab-separated, watts)")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw is added to each macro")
    args = parser.parse_args()

    added = {}
    if args.config:
        with open(args.config, "rb") as handle:
            added = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    try:
        units, die, places = read_placement(args.def_file)
        with open(args.instances) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not rows or "total_w" not in rows[0] or "instance" not in rows[0]:
        print(f"FAIL: {args.instances} has no instance and total_w columns")
        return 1

    # MACRO FIELD
    # The field is the box around every frame-buffer macro, channels included.
    boxes = []
    for master, x, y, orient in places.values():
        if master == FIELD_MACRO:
            width, height = MACRO_SIZES[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x / units, y / units, x / units + width, y / units + height))
    if not boxes:
        print(f"FAIL: no {FIELD_MACRO} in {args.def_file}")
        return 1
    field = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    total = 0.0
    in_field = 0.0
    macros = 0.0
    unplaced = 0
    for line, row in enumerate(rows, start=2):
        try:
            power = float(row["total_w"]) * 1000.0
        except (TypeError, ValueError):
            print(f"FAIL: {args.instances}:{line}: cannot read '{row.get('total_w')}'")
            return 1
        total += power
        place = places.get(row["instance"])
        if place is None:
            unplaced += 1
            continue
        extra = float(added.get(place[0], 0.0))
        power += extra
        total += extra
        x = place[1] / units
        y = place[2] / units
        if place[0] in MACRO_SIZES:
            macros += power
        if field[0] <= x < field[2] and field[1] <= y < field[3]:
            in_field += power
    if unplaced > len(rows) // 100:
        print(f"FAIL: {unplaced} of {len(rows)} instances are not in {args.def_file}")
        return 1

    die_mm2 = (die[2] - die[0]) * (die[3] - die[1]) / units / units / 1e6
    field_mm2 = (field[2] - field[0]) * (field[3] - field[1]) / 1e6
    print(f"total {total:.1f} mW over the die ({die_mm2 * 1e6:.0f} um2): {total / die_mm2 / 1000:.2f} W/mm2")
    print(f"macros {macros:.1f} mW, of which {sum(float(added.get(p[0], 0.0)) for p in places.values()):.1f} mW added by the configuration")
    print(f"macro field {field[0]:.1f},{field[1]:.1f} to {field[2]:.1f},{field[3]:.1f} um ({field_mm2 * 1e6:.0f} um2): "
          f"{in_field:.1f} mW, {in_field / field_mm2 / 1000:.2f} W/mm2")
    print(f"outside the field {total - in_field:.1f} mW, {(total - in_field) / (die_mm2 - field_mm2) / 1000:.2f} W/mm2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
