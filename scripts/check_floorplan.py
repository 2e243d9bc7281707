#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
CHAIN_BUFFERS = ("BUF", "HB", "INV")


# SETTINGS
def read_settings(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return settings
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].split(";")[0].strip().strip('"')
            position = end
        settings[match.group(1)] = value


def number(settings, name):
    return float(settings[name])


def words(settings, name):
    return settings[name].split()


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        layer = None
        site = None
        for line in open(path):
            tokens = line.replace(";", " ").split()
            if not tokens:
                continue
            key = tokens[0]
            if key == "MACRO":
                master = Master(tokens[1])
                masters[master.name] = master
            elif key == "SITE" and master is None and len(tokens) == 2:
                site = tokens[1]
            elif key == "SIZE" and len(tokens) >= 4:
                if master is not None:
                    master.width, master.height = float(tokens[1]), float(tokens[3])
                elif site is not None:
                    sites[site] = (float(tokens[1]), float(tokens[3]))
            elif key == "CLASS" and master is not None and pin is None:
                master.kind = " ".join(tokens[1:])
            elif key == "PIN" and master is not None:
                pin = tokens[1]
                master.pins[pin] = []
            elif key == "LAYER" and pin is not None:
                layer = tokens[1]
            elif key == "RECT" and pin is not None:
                master.pins[pin].append((layer, *map(float, tokens[1:5])))
            elif key == "END" and len(tokens) > 1:
                if pin is not None and tokens[1] == pin:
                    pin = None
                elif master is not None and tokens[1] == master.name:
                    master = None
                elif tokens[1] == site:
                    site = None
    return masters, sites


def signal_pin_edge(master):
    xs = []
    for name, rects in master.pins.items():
        if name in ("VDD", "VSS"):
            continue
        for _, x0, _, x1, _ in rects:
            xs.append((x0 + x1) / 2)
    if not xs:
        return None
    if max(xs) < master.width * 0.1:
        return "left"
    if min(xs) > master.width * 0.9:
        return "right"
    return "mixed"


def first_signal_pin_y(master):
    for name, rects in master.pins.items():
        if name not in ("VDD", "VSS") and rects:
            _, _, y0, _, y1 = rects[0]
            return (y0 + y1) / 2
    return None


# DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.routed_layers = collections.Counter()


def statements(handle):
    buffer = []
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        buffer.append(stripped)
        if stripped.endswith(";") or stripped.startswith("END ") or stripped in ("END",):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = Design()
    section = None
    for statement in statements(open(path)):
        tokens = statement.replace(";", " ").split()
        if not tokens:
            continue
        head = tokens[0]
        if head == "END":
            section = None
            continue
        if section is None:
            if head == "UNITS":
                design.units = float(tokens[3])
            elif head == "DIEAREA":
                values = [float(t) for t in tokens if re.fullmatch(r"-?\d+(\.\d+)?", t)]
                xs, ys = values[0::2], values[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                x, y = float(tokens[3]), float(tokens[4])
                count, step = int(tokens[7]), float(tokens[11])
                design.rows.append((x, y, x + count * step, tokens[2]))
            elif head == "TRACKS":
                layer = tokens[tokens.index("LAYER") + 1]
                design.tracks[(layer, tokens[1])] = (float(tokens[2]), float(tokens[6]))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                section = head
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            location = None
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    location = (float(tokens[at + 2]), float(tokens[at + 3]), tokens[at + 5])
            design.components[name] = (master, location)
        elif section == "PINS":
            if "SPECIAL" in tokens:
                continue
            pin = {"net": tokens[tokens.index("NET") + 1] if "NET" in tokens else None}
            if "LAYER" in tokens:
                at = tokens.index("LAYER")
                pin["layer"] = tokens[at + 1]
                pin["shape"] = tuple(float(tokens[at + i]) for i in (3, 4, 7, 8))
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    pin["location"] = (float(tokens[at + 2]), float(tokens[at + 3]))
            design.pins[tokens[1]] = pin
        elif section == "BLOCKAGES":
            if tokens[1] == "PLACEMENT" and "RECT" in tokens:
                at = tokens.index("RECT")
                design.blockages.append(tuple(float(tokens[at + i]) for i in (2, 3, 6, 7)))
        elif section == "NETS":
            name = tokens[1]
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            design.nets[name] = connections
            special = "+ USE POWER" in statement or "+ USE GROUND" in statement
            if not special:
                for position, token in enumerate(tokens):
                    if token in ("ROUTED", "NEW") and position + 1 < len(tokens):
                        design.routed_layers[tokens[position + 1]] += 1
    return design


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def netlist_masters(path, masters):
    counts = collections.Counter()
    for line in open(path):
        match = INSTANCE.match(line)
        if match and match.group(1) in masters:
            counts[match.group(1)] += 1
    return counts


def scan_twin(name, twins):
    base, _, suffix = name.partition("_")
    if base in twins:
        return twins[base] + "_" + suffix
    return name


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


# CHECKS
class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def macro_box(design, masters, name):
    master_name, (x, y, orient) = design.components[name]
    master = masters[master_name]
    width, height = master.width * design.units, master.height * design.units
    return (x, y, x + width, y + height)


def check_outline(check, design, settings):
    x0, y0, x1, y1 = design.die
    aspect = (x1 - x0) / (y1 - y0)
    target = number(settings, "floorplan_aspect")
    check.report(abs(aspect / target - 1) <= 0.02, "outline",
                 f"die {(x1 - x0) / design.units:.2f} x {(y1 - y0) / design.units:.2f} um, "
                 f"aspect {aspect:.3f} against {target} within 2%")


def core_box(design, sites):
    row_height = sites[design.rows[0][3]][1] * design.units
    return (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + row_height)


def check_utilization(check, design, masters, sites, settings, netlist):
    if not os.path.exists(netlist):
        check.report(False, "utilization", f"cannot read the netlist {netlist}")
        return
    twins = dict(zip(words(settings, "scan_twins")[0::2], words(settings, "scan_twins")[1::2]))
    cells = 0.0
    for name, count in netlist_masters(netlist, masters).items():
        if masters[name].kind.startswith("BLOCK"):
            continue
        twin = masters.get(scan_twin(name, twins), masters[name])
        cells += twin.width * twin.height * count
    taps = 0.0
    blocks = 0.0
    for master_name, _ in design.components.values():
        master = masters.get(master_name)
        if master is None:
            continue
        if master.kind.startswith("BLOCK"):
            blocks += master.width * master.height
        elif "WELLTAP" in master.kind or master_name.startswith("TAPCELL"):
            taps += master.width * master.height
    x0, y0, x1, y1 = core_box(design, sites)
    core = (x1 - x0) * (y1 - y0) / design.units ** 2
    utilization = (cells + taps + blocks) / core
    target = number(settings, "floorplan_utilization")
    check.report(abs(utilization - target) <= 0.01, "utilization",
                 f"starting {100 * utilization:.1f}% (cells with scan twins {cells:.0f}, taps {taps:.0f}, "
                 f"macros {blocks:.0f} um2 in a core of {core:.0f} um2) against {100 * target:.0f}% within 1 point")


def check_keepouts(check, design, masters, sites, settings):
    halo = number(settings, "macro_halo") * design.units
    cx0, cy0, cx1, cy1 = core_box(design, sites)
    macros = [n for n, (m, _) in design.components.items() if masters.get(m) and masters[m].kind.startswith("BLOCK")]
    missing = []
    zones = []
    for name in macros:
        x0, y0, x1, y1 = macro_box(design, masters, name)
        zone = (max(x0 - halo, cx0), max(y0 - halo, cy0), min(x1 + halo, cx1), min(y1 + halo, cy1))
        zones.append(zone)
        if not any(contains(block, zone, 1) for block in design.blockages):
            missing.append(name)
    intruders = 0
    for name, (master_name, location) in design.components.items():
        master = masters.get(master_name)
        if master is None or master.kind.startswith("BLOCK") or location is None:
            continue
        x, y, _ = location
        box = (x, y, x + master.width * design.units, y + master.height * design.units)
        if any(overlaps(box, zone) for zone in zones):
            intruders += 1
    check.report(not missing and macros, "keep-outs",
                 f"{len(macros) - len(missing)} of {len(macros)} macros have a placement blockage of "
                 f"{halo / design.units} um" + (f" (missing: {', '.join(missing[:4])})" if missing else ""))
    check.report(intruders == 0, "keep-out cells", f"{intruders} cells inside a macro keep-out")


def check_pins(check, design, settings):
    x0, y0, x1, y1 = design.die
    height = y1 - y0
    groups = []
    for index, pattern in enumerate(words(settings, "west_ports")):
        groups.append((pattern, "west", words(settings, "side_pin_layers"), index))
    for index, pattern in enumerate(words(settings, "east_ports")):
        groups.append((pattern, "east", words(settings, "side_pin_layers"), index))
    for pattern in words(settings, "south_ports"):
        groups.append((pattern, "south", [settings["south_pin_layer"]], None))
    wrong = collections.Counter()
    examples = {}
    counted = 0
    for name, pin in design.pins.items():
        if "location" not in pin or "shape" not in pin:
            wrong["unplaced"] += 1
            examples.setdefault("unplaced", name)
            continue
        px, py = pin["location"]
        sx0, sy0, sx1, sy1 = pin["shape"]
        box = (px + sx0, py + sy0, px + sx1, py + sy1)
        side = ("west" if box[0] <= x0 + 1 else "east" if box[2] >= x1 - 1
                else "south" if box[1] <= y0 + 1 else "north" if box[3] >= y1 - 1 else "inside")
        group = next((g for g in groups if fnmatch.fnmatchcase(name, g[0])), None)
        counted += 1
        if group is None:
            wrong["no side planned"] += 1
            examples.setdefault("no side planned", name)
            continue
        _, expected, layers, order = group
        if side != expected:
            wrong[f"not on the {expected} edge"] += 1
            examples.setdefault(f"not on the {expected} edge", name)
        if pin["layer"] not in layers:
            wrong[f"not on {'/'.join(layers)}"] += 1
            examples.setdefault(f"not on {'/'.join(layers)}", name)
        if order is not None:
            top = y1 - order * height / 4
            if not (top - height / 4 - 1 <= py <= top + 1):
                wrong["out of port order"] += 1
                examples.setdefault("out of port order", name)
    shapes = collections.defaultdict(list)
    for name, pin in design.pins.items():
        if "location" in pin and "shape" in pin:
            px, py = pin["location"]
            sx0, sy0, sx1, sy1 = pin["shape"]
            shapes[pin["layer"]].append(((px + sx0, py + sy0, px + sx1, py + sy1), name))
    for layer, boxes in shapes.items():
        boxes.sort()
        for (box, name), (other, other_name) in zip(boxes, boxes[1:]):
            if overlaps(box, other):
                wrong["overlapping"] += 1
                examples.setdefault("overlapping", f"{name} and {other_name}")
    detail = ", ".join(f"{count} {reason} (e.g. {examples[reason]})" for reason, count in wrong.items())
    check.report(counted > 0 and not wrong, "pins", f"{counted} signal pins" + (f": {detail}" if detail else
                 " on their planned edges, layers and port quarters"))
    clock = design.pins.get(settings["clock_port"])
    if clock is None or "location" not in clock:
        check.report(False, "clock pin", f"{settings['clock_port']} is not placed")
    else:
        centre = (x0 + x1) / 2
        offset = abs(clock["location"][0] - centre) / design.units
        check.report(offset <= 1.0 and clock["location"][1] - y0 <= design.units, "clock pin",
                     f"{settings['clock_port']} {offset:.2f} um from the south centre")


def pin_edge_side(master, orient):
    edge = signal_pin_edge(master)
    if edge not in ("left", "right"):
        return edge
    flipped = orient in ("FN", "S")
    if flipped:
        return "east" if edge == "left" else "west"
    return "west" if edge == "left" else "east"


def check_macros(check, design, masters, sites, settings):
    units = design.units
    blocks = {n: c for n, c in design.components.items() if masters.get(c[0]) and masters[c[0]].kind.startswith("BLOCK")}
    illegal = [n for n, (_, loc) in blocks.items() if loc is None or loc[2] not in ORIENTATIONS]
    check.report(not illegal and blocks, "macro orientation",
                 f"{len(blocks) - len(illegal)} of {len(blocks)} macros placed in R0, MY, MX or R180")

    site_width, row_height = sites[design.rows[0][3]]
    cx0, cy0, _, _ = core_box(design, sites)
    off_grid = []
    for name, (master_name, loc) in blocks.items():
        if loc is None:
            continue
        x, y, orient = loc
        master = masters[master_name]
        if round(x - cx0) % round(site_width * units) or round(y - cy0) % round(row_height * units):
            off_grid.append(name)
            continue
        pin_y = first_signal_pin_y(master)
        layer = master.pins[next(p for p in master.pins if p not in ("VDD", "VSS"))][0][0]
        track = design.tracks.get((layer, "Y"))
        if pin_y is None or track is None:
            off_grid.append(name)
            continue
        absolute = y + (pin_y if orient in ("N", "FN") else master.height - pin_y) * units
        if round(absolute - track[0]) % round(track[1]):
            off_grid.append(name)
    check.report(not off_grid, "macro grid",
                 f"{len(blocks) - len(off_grid)} of {len(blocks)} macros on the site and row grid with pins on track"
                 + (f" (off: {', '.join(off_grid[:4])})" if off_grid else ""))

    bank_pattern = re.compile(settings["bank_pattern"])
    banks = collections.defaultdict(list)
    for name, (master_name, loc) in blocks.items():
        if master_name == "fakeram_256x64" and loc is not None:
            match = bank_pattern.search(name)
            banks[int(match.group(1)) if match else -1].append(name)
    problems = []
    if sorted(banks) != list(range(16)):
        problems.append(f"bank indices {sorted(banks)}")
    centres = {}
    channel_min = number(settings, "bank_channel_min") * units
    for bank, names in sorted(banks.items()):
        if len(names) != 2:
            problems.append(f"bank {bank} has {len(names)} macros")
            continue
        boxes = sorted((macro_box(design, masters, n), n) for n in names)
        (west, west_name), (east, east_name) = boxes
        west_side = pin_edge_side(masters["fakeram_256x64"], design.components[west_name][1][2])
        east_side = pin_edge_side(masters["fakeram_256x64"], design.components[east_name][1][2])
        if west_side != "east" or east_side != "west":
            problems.append(f"bank {bank} pin edges face {west_side} and {east_side}")
        if east[0] - west[2] < channel_min - 1:
            problems.append(f"bank {bank} channel {(east[0] - west[2]) / units:.2f} um")
        if abs(west[1] - east[1]) > 1:
            problems.append(f"bank {bank} macros not level")
        centres[bank] = ((west[0] + east[2]) / 2, (west[1] + west[3]) / 2)
    for a in centres:
        for b in centres:
            if (a >> 2) < (b >> 2) and centres[a][0] >= centres[b][0]:
                problems.append(f"bank {a} is not west of bank {b}")
            if (a >> 2) == (b >> 2) and (a & 3) < (b & 3) and centres[a][1] <= centres[b][1]:
                problems.append(f"bank {a} is not north of bank {b}")
    check.report(not problems, "bank field",
                 "16 banks in columns b[3:2] west to east and rows b[1:0] north to south, pin edges facing "
                 "their channels" if not problems else "; ".join(problems[:6]))

    queue_pattern = re.compile(settings["queue_pattern"])
    queues = {}
    for name, (master_name, loc) in blocks.items():
        if master_name == "fakeregfile_128x64" and loc is not None:
            match = queue_pattern.search(name)
            queues[int(match.group(1)) if match else -1] = name
    problems = []
    if sorted(queues) != [0, 1, 2, 3]:
        problems.append(f"queue indices {sorted(queues)}")
    field_east = max((macro_box(design, masters, n)[2] for names in banks.values() for n in names), default=0)
    previous = None
    for port in sorted(queues):
        name = queues[port]
        box = macro_box(design, masters, name)
        side = pin_edge_side(masters["fakeregfile_128x64"], design.components[name][1][2])
        if side != "east":
            problems.append(f"queue {port} pins face {side}")
        if box[0] < field_east:
            problems.append(f"queue {port} is not east of the field")
        if previous is not None and box[1] >= previous:
            problems.append(f"queue {port} is not south of queue {port - 1}")
        previous = box[1]
    check.report(not problems, "record queues",
                 "4 queues east of the field in port order north to south, pin edges facing east to the "
                 "drain logic" if not problems else "; ".join(problems[:6]))


def check_slvt(check, design, masters, settings):
    cells = 0
    slvt = 0
    for master_name, _ in design.components.values():
        master = masters.get(master_name)
        if master is None or master.kind.startswith("BLOCK") or "WELLTAP" in master.kind:
            continue
        if master_name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        if master_name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    limit = number(settings, "slvt_share_limit")
    share = slvt / cells if cells else 1.0
    check.report(cells > 0 and share <= limit, "SLVT share",
                 f"{slvt} of {cells} cells ({100 * share:.1f}%) against at most {100 * limit:.0f}%")


def check_scan(check, design, settings):
    masters = {name: component[0] for name, component in design.components.items()}
    pin_net = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    flops = {name for name, master in masters.items() if master.startswith("SDF")}

    def follow(net, wanted):
        # Loads that wanted() accepts, reached from a net through buffers and inverters. Repairs
        # can bury a shift connection deep in the buffer tree of a register with a large fanout.
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in design.nets.get(current, []):
                    if wanted(component, pin):
                        found.append((component, pin))
                    elif masters.get(component, "").startswith(CHAIN_BUFFERS) and pin == "A":
                        out = pin_net.get((component, "Y"))
                        if out:
                            following.append(out)
            frontier = following
        return found

    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    count = int(number(settings, "scan_chain_count"))
    first_pattern = settings["sync_first_stage_pattern"]
    lengths = []
    covered = set()
    problems = []
    for index in range(count):
        head = design.pins.get(f"{scan_in}[{index}]")
        if head is None or head.get("net") not in design.nets:
            problems.append(f"{scan_in}[{index}] is missing")
            lengths.append(0)
            continue
        end_pin = f"{scan_out}[{index}]"
        net = head["net"]
        chain = []
        while True:
            loads = follow(net, lambda c, p: (p == "SI" and c in flops) or (c == "PIN" and p == end_pin))
            shift = [load for load in loads if load[1] == "SI"]
            if ("PIN", end_pin) in loads:
                if shift:
                    problems.append(f"chain {index} reaches {end_pin} and a flop at once")
                break
            if len(shift) != 1:
                problems.append(f"chain {index} forks or ends after {len(chain)} flops")
                break
            flop = shift[0][0]
            if flop in covered:
                problems.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            covered.add(flop)
            net = pin_net.get((flop, "QN"))
            if net is None:
                problems.append(f"chain {index} stops at {flop}")
                break
        lengths.append(len(chain))
        if chain and fnmatch.fnmatchcase(chain[-1].replace("\\", ""), first_pattern):
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        for position, flop in enumerate(chain[:-1]):
            if fnmatch.fnmatchcase(flop.replace("\\", ""), first_pattern):
                following = chain[position + 1]
                source = pin_net.get((flop, "QN"))
                if not follow(source, lambda c, p: c == following and p == "D"):
                    problems.append(f"chain {index}: {flop} is not followed by its second stage")
    if len(covered) != len(flops):
        problems.append(f"{len(flops) - len(covered)} scan flops in no chain")
    spread = max(lengths) - min(lengths) if lengths else 0
    if spread > 2:
        problems.append(f"chain lengths from {min(lengths)} to {max(lengths)}")
    check.report(not problems and len(lengths) == count and flops, "scan chains",
                 f"{count} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(covered)} of {len(flops)} scan flops stitched"
                 + (": " + "; ".join(problems[:6]) if problems else ""))


def check_layers(check, design, settings, limits):
    top = layer_number(limits["routing"]["top_layer"])
    problems = []
    for name in ("signal_layers", "clock_layers"):
        low, _, high = settings[name].partition("-")
        if layer_number(high) is None or layer_number(high) > top:
            problems.append(f"{name} {settings[name]}")
    for layer in design.routed_layers:
        if layer_number(layer) is not None and layer_number(layer) > top:
            problems.append(f"signal wires on {layer}")
    for name, pin in design.pins.items():
        if "layer" in pin and (layer_number(pin["layer"]) or 0) > top:
            problems.append(f"pin {name} on {pin['layer']}")
            break
    check.report(not problems, "routing layers",
                 f"signals and clocks up to {limits['routing']['top_layer']}"
                 + (": " + ", ".join(problems) if problems else ""))


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", help="synthesized netlist; default 1_synth.v beside the DEF")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--limits", default=os.path.join(root, "signoff", "periconia_sfr.limits.toml"))
    parser.add_argument("--lef-dir", default=platform)
    args = parser.parse_args()

    check = Checker()
    try:
        settings = read_settings(args.settings)
        limits = tomllib.load(open(args.limits, "rb"))
        lefs = [os.path.join(args.lef_dir, "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(args.lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in words(settings, "vt_flavours")]
        lefs += [os.path.join(args.lef_dir, f"{macro}.lef") for macro in words(settings, "macro_masters")]
        masters, sites = read_lefs(lefs)
        design = read_def(args.def_file)
    except (OSError, KeyError, ValueError, IndexError) as error:
        check.report(False, "inputs", f"cannot read the inputs: {error}")
        return 1
    netlist = args.netlist or os.path.join(os.path.dirname(args.def_file), "1_synth.v")

    steps = [
        lambda: check_outline(check, design, settings),
        lambda: check_utilization(check, design, masters, sites, settings, netlist),
        lambda: check_keepouts(check, design, masters, sites, settings),
        lambda: check_pins(check, design, settings),
        lambda: check_macros(check, design, masters, sites, settings),
        lambda: check_slvt(check, design, masters, settings),
        lambda: check_scan(check, design, settings),
        lambda: check_layers(check, design, settings, limits),
    ]
    for step in steps:
        try:
            step()
        except (KeyError, ValueError, IndexError, ZeroDivisionError, TypeError) as error:
            check.report(False, step.__code__.co_names[0], f"could not run: {error!r}")
    print(f"FAILED: {check.failures} checks" if check.failures else "PASSED: every floorplan and scan check")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
