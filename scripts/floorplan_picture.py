#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_counts import REST, port_scope, unit_of

BANKS = 16
HALVES = 2
QUEUES = 4
RAM_MASTER = "fakeram_256x64"
QUEUE_MASTER = "fakeregfile_128x64"
BANK_MACRO = re.compile(r"g_bank\[(\d+)\]\.u_buffer_bank\.g_half\[(\d+)\]\.u_sram\.u_macro$")
QUEUE_MACRO = re.compile(r"g_port\[(\d+)\]\.u_record_queue\.u_regfile\.u_macro$")

# UNIT COLOURS
UNIT_OF_COUNT = {
    "unpacker": "unpackers",
    "reassembly": "reassembly",
    "bank scheduler": "scheduler and write buses",
    "buffer banks": "bank registers",
    "chunk pool": "chunk pool",
    "return select": "return select",
    "retry tracker": "retry tracker",
    "drain engines": "drain engines",
    "record queues": "record queues",
    "control registers": "control and clocks",
    "clock and reset": "control and clocks",
}
COLOURS = {
    "unpackers": 0x4e79a7,
    "reassembly": 0xf28e2b,
    "scheduler and write buses": 0xe15759,
    "bank registers": 0x76b7b2,
    "chunk pool": 0xb07aa1,
    "return select": 0x59a14f,
    "retry tracker": 0xedc948,
    "drain engines": 0x9c755f,
    "record queues": 0xff9da7,
    "control and clocks": 0x1f9bd1,
    "repair and hold buffers": 0xa0a0a0,
    "scan enable and tie cells": 0x606060,
    "clock leaf buffers": 0x303030,
    "other": 0xff00ff,
}
HIDDEN = "fill, decap and tap"

# FLOW CELLS
# The flow's own cells are told apart by name, except tie cells, which synthesis may name after
# the register they tie.
TRUNK = [
    ("clock root", re.compile(r"clock_root$"), 5.0, "square"),
    ("clock quadrant", re.compile(r"clock_quadrant_\d+_\d+$"), 5.0, "diamond"),
    ("clock tap", re.compile(r"clock_tap_\d+_\d+_\d+$"), 3.0, "square"),
    ("clock local", re.compile(r"clock_local_\d+$"), 1.6, "square"),
]
FLOW = [
    ("clock leaf buffers", re.compile(r"clock_leaf_\d+$|.*_leaf\d+$")),
    ("scan enable and tie cells", re.compile(r"scan_enable_(\d+_\d+|root)$")),
    ("repair and hold buffers", re.compile(r"(rebuffer|hold|load_slew|input|output|split|wire)\d+$")),
]
GENERATED = re.compile(r"_\d+_$|remap\d+$|clockgate\$_\d+(_copy\d+)?$")
CONTROL = re.compile(r"timebase_q\[\d+\]")  # top-level timebase register
SCOPE = re.compile(r"((?:g_\w+\[\d+\]\.)?u_\w+)\.")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


class InputError(Exception):
    pass


# LEF
def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and len(words) >= 4 and words[0] == "SIZE" and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
    return sizes, outputs


# DEF
def read_def(path):
    die = None
    scale = None
    components = {}
    nets = []
    ports = {}
    section = None
    with open(path) as handle:
        text = ""
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            # A net is read only up to its routing, which holds nine tenths of the file.
            if section == "NETS":
                if words[0] == "-":
                    text = line
                elif words[0] in ("+", "NEW"):
                    if text:
                        nets.append(text)
                    text = ""
                    continue
                elif not text:
                    continue
                else:
                    text += " " + line
                if text.rstrip().endswith(";"):
                    nets.append(text)
                    text = ""
                continue

            text += " " + line.strip()
            if not text.rstrip().endswith(";"):
                continue
            statement, text = text.split(), ""
            if section == "PINS" and statement[0] == "-" and "DIRECTION" in statement:
                ports[statement[1].replace("\\", "")] = statement[statement.index("DIRECTION") + 1].lower()
            elif section == "COMPONENTS" and statement[0] == "-":
                name = statement[1].replace("\\", "")
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in statement:
                        at = statement.index(status)
                        place = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                        break
                else:
                    raise InputError(f"component {name} is not placed")
                components[name] = (statement[2], place)

    if die is None or scale is None:
        raise InputError("no DIEAREA or UNITS")
    if not components:
        raise InputError("no COMPONENTS")

    connections = []
    for text in nets:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        connections.append([(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins])
    return scale, die, components, connections, ports


# ATTRIBUTION
# Synthesis names only registers, clock gates and macros after their unit. Every other logic cell
# takes the unit of most of its loads, looking through the flow's buffers, which themselves keep
# their own colour.
def attribute(components, connections, ports, outputs):
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    port_loads = collections.defaultdict(list)
    for index, pins in enumerate(connections):
        for inst, pin in pins:
            if inst == "PIN":
                if ports.get(pin) == "output":
                    port_loads[index].append(pin)
                continue
            if inst not in components:
                continue
            if pin in outputs[components[inst][0]]:
                driven[inst].append(index)
            else:
                loads[index].append(inst)

    scopes = {}
    for name in components:
        if GENERATED.match(name) or any(pattern.match(name) for _, pattern in FLOW):
            scopes[name] = None
        elif CONTROL.match(name):
            scopes[name] = "u_control_regs"
        else:
            match = SCOPE.match(name)
            scopes[name] = match.group(1) if match else REST

    # Depth first, so that every load is settled before its driver. A load already entered but
    # not settled is on the current path, which is a loop, and gets no vote.
    entered = set()
    for start in [name for name, scope in scopes.items() if scope is None]:
        stack = [start]
        while stack:
            name = stack[-1]
            if scopes[name] is not None:
                stack.pop()
                continue
            if name not in entered:
                entered.add(name)
                pending = [load for net in driven[name] for load in loads[net]
                           if scopes[load] is None and load not in entered]
                if pending:
                    stack.extend(pending)
                    continue
            stack.pop()
            votes = collections.Counter()
            for net in driven[name]:
                for port in port_loads[net]:
                    votes[port_scope(port)] += 1
                for load in loads[net]:
                    if scopes[load] is not None:
                        votes[scopes[load]] += 1
            votes.pop(REST, None)
            best = max(votes.values(), default=0)
            scopes[name] = min((scope for scope in votes if votes[scope] == best), default=REST)
    return scopes


def classify(name, master, scope):
    if master.startswith(PHYSICAL):
        return HIDDEN
    for label, pattern, _, _ in TRUNK:
        if pattern.match(name):
            return label
    if master.startswith(("TIEHI", "TIELO")):
        return "scan enable and tie cells"
    for label, pattern in FLOW:
        if pattern.match(name):
            return label
    return UNIT_OF_COUNT.get(unit_of(scope), "other")


def placed_box(place, size, scale):
    x, y, orient = place
    width, height = (round(value * scale) for value in size)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# DRAWING
class Canvas:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / scale
        self.top = self.layout.create_cell("floorplan")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, colour, hollow=False, width=1, frame=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, hollow, width, frame))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def marker(self, layer, x, y, size, shape):
        half = round(size / 2)
        if shape == "diamond":
            points = [db.Point(x - half, y), db.Point(x, y + half), db.Point(x + half, y), db.Point(x, y - half)]
            self.top.shapes(layer).insert(db.Polygon(points))
        else:
            self.top.shapes(layer).insert(db.Box(x - half, y - half, x + half, y + half))

    def text(self, layer, string, x, y, height, centre=False):
        region = self.font.text(string, self.layout.dbu, height * self.layout.dbu / 0.8)
        bbox = region.bbox()
        dx = x - (bbox.center().x if centre else bbox.left)
        dy = y - (bbox.center().y if centre else bbox.bottom)
        self.top.shapes(layer).insert(region.moved(dx, dy))

    def save(self, path, width, margin):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        cellview = view.create_layout(True)
        view.cellview(cellview).layout().assign(self.layout)
        view.select_cell(view.cellview(cellview).layout().top_cell().cell_index(), cellview)
        view.clear_layers()
        for index, colour, hollow, line_width, frame in self.layers:
            info = self.layout.get_info(index)
            props = lay.LayerPropertiesNode()
            props.source = f"{info.layer}/{info.datatype}@1"
            props.fill_color = colour
            props.frame_color = colour if frame is None else frame
            props.dither_pattern = 1 if hollow else 0
            props.width = line_width
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        box = self.top.dbbox().enlarged(margin, margin)
        height = int(width * box.height() / box.width())
        view.zoom_box(box)
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        sizes, outputs = read_lef(args.lef)
        scale, die, components, connections, ports = read_def(args.def_file)
    except (OSError, UnicodeDecodeError, ValueError, IndexError, InputError) as error:
        sys.exit(f"floorplan_picture: cannot read input: {error}")
    missing = sorted({master for master, _ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"floorplan_picture: no LEF size for {', '.join(missing[:5])}")

    scopes = attribute(components, connections, ports, outputs)

    # MACROS
    banks = {}
    queues = {}
    failures = []
    for name, (master, place) in components.items():
        bank = BANK_MACRO.match(name)
        queue = QUEUE_MACRO.match(name)
        if master == RAM_MASTER and bank:
            banks[int(bank.group(1)), int(bank.group(2))] = placed_box(place, sizes[master], scale)
        elif master == QUEUE_MASTER and queue:
            queues[int(queue.group(1))] = placed_box(place, sizes[master], scale)
        elif master in (RAM_MASTER, QUEUE_MASTER) or master.startswith("fake"):
            failures.append(f"macro {name} ({master}) has no bank or queue number")
    for bank in range(BANKS):
        for half in range(HALVES):
            if (bank, half) not in banks:
                failures.append(f"no {RAM_MASTER} for bank {bank} half {half}")
    for queue in range(QUEUES):
        if queue not in queues:
            failures.append(f"no {QUEUE_MASTER} for record queue {queue}")

    # CELLS
    groups = collections.defaultdict(list)
    others = []
    for name, (master, place) in components.items():
        if master in (RAM_MASTER, QUEUE_MASTER):
            continue
        label = classify(name, master, scopes[name])
        groups[label].append(placed_box(place, sizes[master], scale))
        if label == "other":
            others.append(name)
    for label, _, _, _ in TRUNK:
        if not groups[label]:
            failures.append(f"no {label} buffer")
    if len(groups["clock root"]) > 1:
        failures.append(f"{len(groups['clock root'])} clock root buffers")

    # COUNTS
    print(f"{'group':<28} {'cells':>7}")
    for label in [*COLOURS, *(label for label, _, _, _ in TRUNK), HIDDEN]:
        print(f"{label:<28} {len(groups[label]):>7}")
    print(f"{'macros':<28} {len(banks) + len(queues):>7}")
    trunk = sum(len(groups[label]) for label, _, _, _ in TRUNK)
    print(f"trunk buffers {trunk}: " + ", ".join(f"{len(groups[label])} {label.split()[1]}" for label, _, _, _ in TRUNK))
    if others:
        print(f"other: {len(others)} cells, such as {', '.join(sorted(others)[:3])}")
    if failures:
        for failure in failures:
            print(f"floorplan_picture: {failure}", file=sys.stderr)
        return 1

    # PICTURE
    canvas = Canvas(scale)
    um = scale
    die_box = db.Box(*die)
    die_fill = canvas.layer(0xf2f2f2)
    canvas.box(die_fill, die_box)
    for label, colour in COLOURS.items():
        layer = canvas.layer(colour)
        for box in groups[label]:
            canvas.box(layer, box)

    macro_fill = canvas.layer(0xdde3ea, frame=0x202020, width=2)
    macro_text = canvas.layer(0x202020)
    for (bank, half), box in banks.items():
        canvas.box(macro_fill, box)
        centre = box.center()
        canvas.text(macro_text, f"B{bank}", centre.x, centre.y + 3 * um, 5.0 * um, centre=True)
        canvas.text(macro_text, f"H{half}", centre.x, centre.y - 4 * um, 4.0 * um, centre=True)
    for queue, box in queues.items():
        canvas.box(macro_fill, box)
        centre = box.center()
        canvas.text(macro_text, f"Q{queue}", centre.x, centre.y, 4.0 * um, centre=True)

    # Markers are drawn at a fixed size about the cell centre, because a trunk buffer is only a
    # few microns wide and would vanish among the logic.
    marker = canvas.layer(0x000000, frame=0xffffff)
    for label, _, size, shape in TRUNK:
        for box in groups[label]:
            canvas.marker(marker, box.center().x, box.center().y, size * um, shape)

    outline = canvas.layer(0x000000, hollow=True, width=2)
    canvas.box(outline, die_box)

    # LEGEND
    legend = [(label, COLOURS[label]) for label in COLOURS if label != "other" or groups["other"]]
    legend_text = canvas.layer(0x000000)
    columns = 3
    column_width = (die[2] - die[0]) // columns
    line = 7 * um
    top = die[1] - 6 * um
    for index, (label, colour) in enumerate(legend):
        x = die[0] + (index % columns) * column_width
        y = top - (index // columns) * line
        canvas.box(canvas.layer(colour), db.Box(x, y - 4 * um, x + 6 * um, y))
        canvas.text(legend_text, label, x + 8 * um, y - 4 * um, 4.0 * um)
    slot = len(legend)
    x = die[0] + (slot % columns) * column_width
    y = top - (slot // columns) * line
    canvas.box(macro_fill, db.Box(x, y - 4 * um, x + 6 * um, y))
    canvas.text(legend_text, "macros: B bank, H half, Q record queue", x + 8 * um, y - 4 * um, 4.0 * um)

    x = die[0]
    y = top - (slot // columns + 1) * line
    canvas.text(legend_text, "clock trunk", x, y - 4 * um, 4.0 * um)
    for label, _, size, shape in TRUNK:
        x += 44 * um
        canvas.marker(marker, x + 3 * um, y - 2 * um, size * um, shape)
        canvas.text(legend_text, label.split()[1], x + 8 * um, y - 4 * um, 4.0 * um)

    if os.path.exists(args.png_file):
        os.remove(args.png_file)
    height = canvas.save(args.png_file, args.width, 3.0)
    if not os.path.isfile(args.png_file) or os.path.getsize(args.png_file) == 0:
        sys.exit(f"floorplan_picture: {args.png_file} was not written")
    print(f"{args.png_file}: {args.width} x {height} pixels of a {(die[2] - die[0]) / um:.1f} x "
          f"{(die[3] - die[1]) / um:.1f} um die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
