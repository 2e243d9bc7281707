#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

# UNITS
UNITS = [
    ("unpacker", re.compile(r"g_port\[\d+\]\.u_unpacker\.")),
    ("reassembly", re.compile(r"g_port\[\d+\]\.u_reassembly\.")),
    ("buffer banks", re.compile(r"g_bank\[\d+\]\.u_buffer_bank\.")),
    ("bank scheduler", re.compile(r"u_bank_scheduler\.")),
    ("chunk pool", re.compile(r"u_chunk_pool\.")),
    ("return select", re.compile(r"u_return_select\.")),
    ("retry tracker", re.compile(r"u_retry_tracker\.")),
    ("drain engines", re.compile(r"g_port\[\d+\]\.u_drain_engine\.")),
    ("record queues", re.compile(r"g_port\[\d+\]\.u_record_queue\.")),
    ("control registers", re.compile(r"u_control_regs\.")),
    ("clock and reset", re.compile(r"u_clock_reset\.")),
]
REST = "the rest"
ORDER = [name for name, _ in UNITS] + [REST]

PORTS = [
    (re.compile(r"drain(\d+)_"), "g_port[{}].u_drain_engine"),
    (re.compile(r"s_axi_"), "u_control_regs"),
    (re.compile(r"axi_clk_out$"), "u_clock_reset"),
]

INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
SCOPE = re.compile(r"((?:g_\w+\[\d+\]\.)?u_\w+)\.")
GENERATED = re.compile(r"_\d+_$|clockgate\$_\d+$")
DECLARATION = re.compile(r"(input|output|inout)\b(?:\s*\[(\d+):(\d+)\])?\s*([^;]*);")


class NetlistError(Exception):
    pass


# LEF PIN DIRECTIONS
def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                    pin = None
    return outputs


# NETLIST
def statements(handle):
    text = ""
    for number, line in enumerate(handle, 1):
        line = line.split("//")[0]
        text += line
        if "/*" in text:
            if "*/" not in text:
                continue
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        if text.rstrip().endswith((";", "endmodule")):
            yield number, text.strip()
            text = ""
    if text.strip():
        raise NetlistError(f"file ends inside a statement: {' '.join(text.split())[:60]}")


def read_netlist(path):
    cells = {}
    ports = {}
    with open(path) as handle:
        for number, text in statements(handle):
            words = text.split()
            if words[0] in ("module", "wire", "endmodule", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                raise NetlistError(f"line {number}: assign statements are not handled")

            match = DECLARATION.match(text)
            if match:
                for name in match.group(4).replace(",", " ").split():
                    if match.group(2) is None:
                        ports[name] = match.group(1)
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = match.group(1)
                continue

            match = INSTANCE.match(text)
            if not match:
                raise NetlistError(f"line {number}: cannot read {' '.join(words)[:60]}")
            name = match.group(2).lstrip("\\")
            if name in cells:
                raise NetlistError(f"line {number}: instance {name} appears twice")
            pins = [(pin, NET.findall(CONSTANT.sub(" ", nets))) for pin, nets in PIN.findall(match.group(3))]
            cells[name] = (match.group(1), pins)

    if not cells:
        raise NetlistError("no instance found")
    return cells, ports


def named_scope(name):
    if GENERATED.match(name):
        return None
    match = SCOPE.match(name)
    return match.group(1) if match else REST


def unit_of(scope):
    for unit, pattern in UNITS:
        if pattern.match(scope + "."):
            return unit
    return REST


def port_scope(net):
    for pattern, scope in PORTS:
        match = pattern.match(net)
        if match:
            return scope.format(*match.groups())
    return REST


# ATTRIBUTION
# Synthesis flattens the block and names only flops, clock gates and macros after their scope.
# Every other cell joins the scope that most of its loads belong to, which places next-state and
# enable logic with the register it feeds. Ties go to the scope that sorts first.
def attribute(cells, ports, outputs, scope_of=named_scope):
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        if master not in outputs:
            raise NetlistError(f"no LEF for {master}")
        for pin, nets in pins:
            if pin in outputs[master]:
                driven[name].extend(nets)
            else:
                for net in nets:
                    loads[net].append(name)

    scopes = {name: scope_of(name) for name in cells}
    for start in [name for name, scope in scopes.items() if scope is None]:
        stack = [start]
        visiting = {start}
        while stack:
            name = stack[-1]
            pending = [load for net in driven[name] for load in loads[net]
                       if scopes[load] is None and load not in visiting]
            if pending:
                visiting.update(pending)
                stack.extend(pending)
                continue
            stack.pop()
            if scopes[name] is not None:
                continue
            votes = collections.Counter()
            for net in driven[name]:
                if ports.get(net) == "output":
                    votes[port_scope(net)] += 1
                for load in loads[net]:
                    if scopes[load] is not None:
                        votes[scopes[load]] += 1
            best = max(votes.values(), default=0)
            scopes[name] = min((scope for scope in votes if votes[scope] == best), default=REST)
    return scopes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--by-instance", action="store_true", help="one row per unit instance")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        sys.exit(f"unit_counts: no LEF in {args.lef_dir}")
    try:
        cells, ports = read_netlist(args.netlist)
        scopes = attribute(cells, ports, lef_outputs(lefs))
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        sys.exit(f"unit_counts: cannot read {args.netlist}: {error}")

    # COUNT
    rows = collections.defaultdict(collections.Counter)
    instances = collections.defaultdict(set)
    for name, (master, _) in cells.items():
        scope = scopes[name]
        unit = unit_of(scope)
        instances[unit].add(scope)
        row = rows[scope if args.by_instance else unit]
        if master.startswith(("fakeram", "fakeregfile")):
            row["macros"] += 1
            continue
        flop = master.startswith(("DFF", "SDF"))
        row["cells"] += 1
        row["flops"] += flop
        row["other"] += not flop
        row["clock gates"] += master.startswith("ICG")
        row["by name"] += not GENERATED.match(name)

    # REPORT
    columns = ["cells", "flops", "other", "clock gates", "by name", "macros"]
    if args.by_instance:
        keys = sorted(rows, key=lambda scope: (ORDER.index(unit_of(scope)), len(scope), scope))
    else:
        keys = [unit for unit in ORDER if unit in rows]
    print(f"{'unit':<26} {'count':>5}" + "".join(f" {column:>11}" for column in columns))
    for key in keys:
        count = "" if key == REST else 1 if args.by_instance else len(instances[key])
        print(f"{key:<26} {count:>5}" + "".join(f" {rows[key][column]:>11}" for column in columns))
    total = sum(rows.values(), collections.Counter())
    print(f"{'total':<26} {'':>5}" + "".join(f" {total[column]:>11}" for column in columns))


if __name__ == "__main__":
    main()
