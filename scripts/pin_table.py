#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

BEGIN = ".. BEGIN PIN TABLE"
END = ".. END PIN TABLE"
EDGE_ORDER = ("west", "east", "south", "north", "over the core")


# DEF PINS
def read_def_pins(path):
    """Design name, outline and pins of a DEF, in microns: {name: (direction, use, [(layer, box)])}."""
    design = None
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            fields = line.split()
            if line.startswith("DESIGN "):
                design = fields[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(fields[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("PINS "):
                record = []
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    if line.lstrip().startswith("- ") and record:
                        name, pin = parse_pin(record, units)
                        pins[name] = pin
                        record = []
                    record.append(line)
                if record:
                    name, pin = parse_pin(record, units)
                    pins[name] = pin
    if design is None or die is None:
        sys.exit(f"{path}: no DESIGN or DIEAREA")
    return design, die, pins


def parse_pin(record, units):
    text = " ".join(record)
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", text).group(1).lower()
    use = re.search(r"\+ USE (\w+)", text)
    use = use.group(1).lower() if use else "signal"
    shapes = []
    for port in text.split("+ PORT")[1:]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            sys.exit(f"pin {name} has a port that is not placed")
        if place.group(3) != "N":
            sys.exit(f"pin {name} has orientation {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            box = ((x + int(x0)) / units, (y + int(y0)) / units, (x + int(x1)) / units, (y + int(y1)) / units)
            shapes.append((layer, box))
    return name, (direction, use, shapes)


def base_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    return "over the core"


# TABLE
def rows(die, pins):
    ports = collections.OrderedDict()
    for name in sorted(pins, key=base_name):
        ports.setdefault(base_name(name)[0], []).append(name)
    table = []
    for port, names in ports.items():
        direction, use, _ = pins[names[0]]
        edges = set()
        layers = set()
        along = collections.defaultdict(list)
        for name in names:
            for layer, box in pins[name][2]:
                edge = edge_of(box, die)
                edges.add(edge)
                layers.add(layer)
                # Edge pins are placed along their edge, and straps across their own direction.
                along_x = edge in ("south", "north") or (edge == "over the core" and box[3] - box[1] > box[2] - box[0])
                axis = "x" if along_x else "y"
                along[(axis, layer if edge == "over the core" else "")].append(
                    (box[0] + box[2]) / 2 if along_x else (box[1] + box[3]) / 2)
        if len(edges) != 1:
            sys.exit(f"port {port} lies on more than one edge: {', '.join(sorted(edges))}")
        edge = edges.pop()
        ranges = []
        for (axis, layer), values in sorted(along.items(), key=lambda item: item[0][1], reverse=True):
            prefix = f"{layer} straps at " if layer else ""
            if min(values) == max(values):
                ranges.append(f"{prefix}{axis} {min(values):.3f}")
            else:
                ranges.append(f"{prefix}{axis} {min(values):.3f} to {max(values):.3f}")
        table.append({
            "port": port,
            "direction": direction if use == "signal" else f"{direction} ({use})",
            "width": str(len(names)),
            "edge": edge,
            "layer": ", ".join(sorted(layers, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))),
            "location": ", ".join(ranges),
            "order": (EDGE_ORDER.index(edge), port),
        })
    table.sort(key=lambda row: row["order"])
    return table


def rst(die, table, source):
    out = [
        BEGIN,
        "",
        f"This table is generated by ``scripts/pin_table.py`` from {source}",
        "whenever ``make handoff`` runs, and edits to it are lost. Locations are pin centres in um from",
        "the block's south-west corner, along the pin's edge. The supply pins are the straps of the grid",
        f"over the core. The outline is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - port",
        "     - direction",
        "     - width",
        "     - edge",
        "     - layer",
        "     - location (um)",
    ]
    for row in table:
        out.append(f"   * - ``{row['port']}``")
        for key in ("direction", "width", "edge", "layer", "location"):
            out.append(f"     - {row[key]}")
    out += ["", END]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin table of a block from its floorplan DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True, help="the table alone, as reStructuredText")
    parser.add_argument("--doc", help="document whose section between the pin table markers is replaced")
    args = parser.parse_args()

    _, die, pins = read_def_pins(args.def_file)
    if not pins:
        sys.exit(f"{args.def_file}: no pins")
    text = rst(die, rows(die, pins), f"``{os.path.basename(args.def_file)}``")
    with open(args.out, "w") as handle:
        handle.write(text)

    if args.doc:
        document = open(args.doc).read()
        start = document.find(BEGIN)
        stop = document.find(END)
        if start < 0 or stop < start:
            sys.exit(f"{args.doc}: no section between '{BEGIN}' and '{END}'")
        updated = document[:start] + text + document[stop + len(END) + 1:]
        if updated != document:
            with open(args.doc, "w") as handle:
                handle.write(updated)
    print(f"{args.out}: {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
