#!/usr/bin/env python3
import argparse
import collections
import csv
import glob
import json
import os
import re
import sys
import tomllib

from unit_counts import ORDER, REST, SCOPE, NetlistError, attribute, lef_outputs, read_netlist, unit_of
from unit_counts import GENERATED as SYNTH_GENERATED

TRUNK_ROW = "clock trunk"
TOLERANCE = 0.005
REGISTER_ROWS = 20
INDEX = re.compile(r"\[\d+\]")

# CELL CLASSES
TRUNK = re.compile(r"clock_(root|quadrant_\d+_\d+|tap_\d+_\d+_\d+|local_\d+)$")
LEAF = re.compile(r"clock_leaf_\d+$|.*_leaf\d+$")
GATE_COPY = re.compile(r"clockgate\$_\d+_copy\d+$")
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|load_slew|input|output|split|wire)\d+$")
FLOW = re.compile(r"remap\d+$|scan_enable_(\d+_\d+|root)$")
CONTROL = re.compile(r"timebase_q\[\d+\]")  # top-level timebase register
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
FLOP = ("DFF", "SDF")
MACRO = ("fakeram", "fakeregfile")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

COLUMNS = ["clock buffers", "clock gates", "flop clock", "flop data", "logic", "repair buffers",
           "hold buffers", "macros"] + [f"leak {vt}" for vt in VT.values()]


class InputError(Exception):
    pass


# INPUTS
def read_instances(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}:1: header is not {' '.join(expected)}")
        for row in reader:
            line = reader.line_num
            if len(row) != len(expected):
                raise InputError(f"{path}:{line}: cannot read a line of {len(row)} fields")
            try:
                internal, switching, leakage, total = (float(value) * 1000.0 for value in row[2:])
            except ValueError:
                raise InputError(f"{path}:{line}: cannot read the power of {row[0]}")
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-4 * abs(total):
                raise InputError(f"{path}:{line}: the parts of {row[0]} do not add up to its total")
            if row[0] in rows:
                raise InputError(f"{path}:{line}: instance {row[0]} appears twice")
            rows[row[0]] = (row[1], internal, switching, leakage)
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


# Sign-off's activity file sets each pin's toggle rate (transitions a second) and duty.
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path, pins):
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                if name in pins:
                    rates[name] = float(match.group(2))
    if not rates:
        raise InputError(f"{path}: no activity of a flop pin")
    return rates


# FLOP CLOCK SHARE
# A flop's internal power is fitted as energy per transition on CLK, D and QN times each pin's
# toggle rate, over every flop at once (the masters are one family). The CLK term is the clock
# pin's share; the rest, with the output's switching power, is the data share.
def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if rows[column][column] == 0:
            raise InputError("flop activity leaves the clock energy undetermined")
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_flops(flops):
    matrix = [[sum(x[i] * x[j] for x, _ in flops) for j in range(3)] for i in range(3)]
    vector = [sum(x[i] * power for x, power in flops) for i in range(3)]
    energies = solve(matrix, vector)
    residual = (sum((power - sum(e * r for e, r in zip(energies, x))) ** 2 for x, power in flops) / len(flops)) ** 0.5
    return energies, residual


# ATTRIBUTION
# Only flops, clock gates and macros carry their unit in their name. The flow's buffers and every
# unnamed cell take the unit of most of their loads, so that logic behind a repair buffer joins
# the register the buffer feeds.
def scope_of(name):
    if SYNTH_GENERATED.match(name) or TRUNK.match(name) or LEAF.match(name) or GATE_COPY.match(name) \
            or HOLD.match(name) or REPAIR.match(name) or FLOW.match(name):
        return None
    if CONTROL.match(name):
        return "u_control_regs"
    match = SCOPE.match(name)
    return match.group(1) if match else REST


def classify(name, master):
    if TRUNK.match(name):
        return "trunk"
    if LEAF.match(name):
        return "clock buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(FLOP):
        return "flop"
    if master.startswith(MACRO):
        return "macros"
    if master.startswith("HB") or HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "logic"


def vt_of(master):
    return f"leak {VT[master.rsplit('_', 1)[-1]]}"


def check(label, found, summary, failures):
    error = abs(found - summary) / summary if summary else abs(found)
    verdict = "ok" if error <= TOLERANCE else "FAIL"
    print(f"{label:<34} {found:9.3f} {summary:9.3f} {100 * error:6.2f}%  {verdict}")
    if verdict != "ok":
        failures.append(f"{label} is {found:.3f} mW against sign-off's {summary:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="per-instance power from sign-off (tab-separated, watts)")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--summary", required=True, help="sign-off's report.json")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--config", required=True, help="sign-off configuration, for [power] macro_mw")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    args = parser.parse_args()

    try:
        power = read_instances(args.instances)
        with open(args.summary) as handle:
            figures = json.load(handle)["figures"]
        with open(args.config, "rb") as handle:
            added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        if not lefs:
            raise InputError(f"no LEF in {args.lef_dir}")
        sizes = read_sizes(lefs)
        cells, ports = read_netlist(args.netlist)
        outputs = lef_outputs(lefs)
        scopes = attribute(cells, ports, outputs, scope_of)
        flop_pins = {f"{name}.{pin}" for name, (master, _) in cells.items() if master.startswith(FLOP)
                     for pin in ("CLK", "D", "QN", "Q")}
        rates = read_activity(args.activity, flop_pins)
    except (OSError, UnicodeDecodeError, KeyError, ValueError, tomllib.TOMLDecodeError,
            NetlistError, InputError) as error:
        sys.exit(f"power_breakdown: cannot read input: {error}")

    # MATCHING
    failures = []
    missing = [name for name in cells if name not in power]
    if missing:
        failures.append(f"{len(missing)} netlist instances have no power, such as {missing[0]}")
    for name, (master, internal, switching, leakage) in power.items():
        if name not in cells and (not master.startswith(PHYSICAL) or internal + switching + leakage):
            failures.append(f"{name} ({master}) has power but is not in the netlist")
        elif name in cells and cells[name][0] != master:
            failures.append(f"{name} is {master} in the power table and {cells[name][0]} in the netlist")
    for master in sorted({master for master, _ in cells.values()}):
        if master.startswith(MACRO):
            continue
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
        if master.rsplit("_", 1)[-1] not in VT:
            failures.append(f"no threshold voltage in the name of {master}")
    if failures:
        for failure in failures[:10]:
            print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1

    flops = []
    for name, (master, _) in cells.items():
        if master.startswith(FLOP):
            pins = [rates.get(f"{name}.{pin}", 0.0) for pin in ("CLK", "D")]
            pins.append(rates.get(f"{name}.QN", rates.get(f"{name}.Q", 0.0)))
            flops.append((pins, power[name][1]))
    energies, residual = fit_flops(flops)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins:
            if pin in outputs[master]:
                drivers.update((net, master) for net in nets)

    def gated(name):
        nets = [nets for pin, nets in cells[name][1] if pin == "CLK"]
        return bool(nets and nets[0]) and drivers.get(nets[0][0], "").startswith("ICG")

    # TABLE
    table = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    clock = collections.Counter()
    counts = collections.Counter()
    check_sums = collections.Counter()
    registers = collections.defaultdict(collections.Counter)
    repair = collections.Counter()
    flop_clock_each = collections.defaultdict(list)
    for name, (master, _) in cells.items():
        _, internal, switching, leakage = power[name]
        kind = classify(name, master)
        row = TRUNK_ROW if kind == "trunk" else unit_of(scopes[name])
        dynamic = internal + switching
        if kind == "macros":
            extra = float(added.get(master, 0.0))
            table[row]["macros"] += dynamic + leakage + extra
            check_sums["macros"] += dynamic + leakage + extra
            check_sums["added"] += extra
            clock["macro internal (clock pins)"] += internal
            counts["macro internal (clock pins)"] += 1
            continue
        area[row] += sizes[master]
        table[row][vt_of(master)] += leakage
        if kind == "flop":
            pins = rates.get(f"{name}.CLK", 0.0)
            pin_power = min(internal, energies[0] * pins)
            table[row]["flop clock"] += pin_power
            table[row]["flop data"] += dynamic - pin_power
            clock["flop clock pins"] += pin_power
            counts["flop clock pins"] += 1
            flop_clock_each["gated" if gated(name) else "ungated"].append((internal, dynamic + leakage))
            check_sums["flops"] += dynamic + leakage
            group = registers[INDEX.sub("[*]", name.split("$")[0])]
            group.update({"flops": 1, "gated": gated(name), "power": dynamic + leakage, "clock": pin_power})
            continue
        column = "clock buffers" if kind == "trunk" else kind
        table[row][column] += dynamic
        if kind in ("trunk", "clock buffers", "clock gates"):
            if kind == "trunk":
                label = "trunk " + TRUNK.match(name).group(1).split("_")[0] + " buffers"
            elif kind == "clock buffers":
                label = "leaf buffers"
            else:
                label = "gate copies" if GATE_COPY.match(name) else "clock gates"
            clock[label] += dynamic + leakage
            counts[label] += 1
            check_sums["clock"] += dynamic + leakage
        else:
            check_sums["combinational"] += dynamic + leakage
        if kind == "repair buffers":
            repair[REPAIR.match(name).group(1), "inverters" if master.startswith(("INV", "CKINV")) else "buffers"] \
                += dynamic + leakage

    # REPORT
    rows = [unit for unit in ORDER if unit in table and unit != REST] + [TRUNK_ROW, REST]
    widths = [max(9, len(column)) for column in COLUMNS]
    print("power by unit and class (mW), dynamic except the leakage columns")
    print(f"{'unit':<18}" + "".join(f" {c:>{w}}" for c, w in zip(COLUMNS, widths)) + f" {'total':>9} {'area um2':>9}")
    total = collections.Counter()
    for row in rows:
        values = table[row]
        total.update(values)
        print(f"{row:<18}" + "".join(f" {values[c]:>{w}.3f}" for c, w in zip(COLUMNS, widths))
              + f" {sum(values.values()):>9.3f} {area[row]:>9.1f}")
    print(f"{'total':<18}" + "".join(f" {total[c]:>{w}.3f}" for c, w in zip(COLUMNS, widths))
          + f" {sum(total.values()):>9.3f} {sum(area.values()):>9.1f}")
    print(f"macros include {check_sums['added']:.3f} mW added by the configuration")

    print()
    print("clock network (mW, with leakage; flop and macro clock pins are inside the flop and macro columns)")
    for label in ["trunk root buffers", "trunk quadrant buffers", "trunk tap buffers", "trunk local buffers",
                  "leaf buffers", "clock gates", "gate copies", "flop clock pins", "macro internal (clock pins)"]:
        print(f"{label:<30} {counts[label]:>7} {clock[label]:>9.3f}")
    print(f"flop internal energy {energies[0] * 1e12:.3f} fJ a CLK transition (D {energies[1] * 1e12:.3f}, "
          f"QN {energies[2] * 1e12:.3f}), fit residual {residual * 1e3:.4f} uW rms over {len(flops)} flops")
    for label in ("ungated", "gated"):
        each = sorted(internal for internal, _ in flop_clock_each[label])
        if each:
            print(f"{label} flops {len(each)}: {sum(power for _, power in flop_clock_each[label]):.3f} mW, "
                  f"internal power median {each[len(each) // 2] * 1e3:.3f} uW, "
                  f"10% {each[len(each) // 10] * 1e3:.3f}, 90% {each[9 * len(each) // 10] * 1e3:.3f}")

    print()
    print("repair buffers by name (mW, with leakage)")
    for (prefix, kind), value in sorted(repair.items(), key=lambda item: -item[1]):
        print(f"{prefix + ' ' + kind:<30} {value:>9.3f}")

    print()
    print(f"largest register groups (mW, with leakage)")
    print(f"{'register':<52} {'flops':>6} {'gated':>6} {'total':>8} {'clock':>8} {'uW each':>8}")
    for group, values in sorted(registers.items(), key=lambda item: -item[1]["power"])[:REGISTER_ROWS]:
        print(f"{group:<52} {values['flops']:>6} {values['gated']:>6} {values['power']:>8.3f} "
              f"{values['clock']:>8.3f} {1000 * values['power'] / values['flops']:>8.3f}")

    # SUMMARY
    print()
    print(f"{'against sign-off (mW)':<34} {'here':>9} {'sign-off':>9} {'error':>7}")
    parts = [sum(power[name][index] for name in cells) for index in (1, 2, 3)]
    check("internal", parts[0], figures["internal_power_mw"], failures)
    check("switching", parts[1], figures["switching_power_mw"], failures)
    check("leakage", parts[2], figures["leakage_power_mw"], failures)
    check("total with the macro additions", sum(total.values()), figures["power_mw"], failures)
    check("clock buffers and gates", check_sums["clock"], figures["clock_power_mw"], failures)
    check("flops", check_sums["flops"], figures["sequential_power_mw"], failures)
    check("macros", check_sums["macros"], figures["macro_power_mw"], failures)
    check("logic, repair and hold buffers", check_sums["combinational"], figures["combinational_power_mw"], failures)
    if "cell_area_um2" in figures:
        check("standard-cell area (um2)", sum(area.values()), figures["cell_area_um2"], failures)
    for failure in failures:
        print(f"power_breakdown: {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
