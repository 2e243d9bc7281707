#!/usr/bin/env python3
import argparse
import collections
import re
import sys

HEADER = re.compile(r"^(\s*module\s+(\S+)\s*\()(.*?)(\)\s*;)", re.S | re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
FLOPS = ("DFF", "SDF")
SEQUENTIAL = ("DHL", "DLL", "ICG", "fakeram", "fakeregfile")
COMBINATIONAL_OUTPUTS = {"Y", "CON", "SN"}


def drop_outputs(text, top, names):
    # OUTPUTS TO WIRES
    # The port leaves the module header and its declaration becomes a wire, so that every
    # driver and assign of it stays in place and only the comparison point goes.
    for match in HEADER.finditer(text):
        if match.group(2) == top:
            break
    else:
        sys.exit(f"netlist_edit: no module {top}")
    ports = [port.strip() for port in match.group(3).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"netlist_edit: {top} has no port {name}")
    kept = [port for port in ports if port not in names]
    header = match.group(1) + ",\n    ".join(kept) + match.group(4)
    text = text[:match.start()] + header + text[match.end():]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{name};", text, count=1)
        if count != 1:
            sys.exit(f"netlist_edit: no output declaration of {name}")
    return text


def port_cone(text, flop_limit):
    # NETS THAT REACH AN OUTPUT PORT
    # Walks back from the output ports through combinational cells and through at most
    # flop_limit flops (D to QN). Clock gates and macros end the walk. Each net keeps a port that
    # it reaches and the fewest flops on the way there.
    drivers = {}
    inputs_of = {}
    flops = set()
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        pins = CONNECTION.findall(match.group(3))
        if master.startswith(FLOPS):
            flops.add(name)
            inputs_of[name] = [net for pin, net in pins if pin == "D"]
            outputs = [net for pin, net in pins if pin in ("Q", "QN")]
        elif master.startswith(SEQUENTIAL):
            continue
        else:
            inputs_of[name] = [net for pin, net in pins if pin not in COMBINATIONAL_OUTPUTS]
            outputs = [net for pin, net in pins if pin in COMBINATIONAL_OUTPUTS]
        for net in outputs:
            drivers[net] = name
    reached = {}
    queue = collections.deque()
    for high, low, name in OUTPUT.findall(text):
        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            reached[bit] = (bit, 0)
            queue.append(bit)
    for port, net in ASSIGN.findall(text):
        if port in reached and net not in reached:
            reached[net] = reached[port]
            queue.append(net)

    # Logic adds no flop and goes to the front of the queue, so a net is taken by its fewest flops.
    while queue:
        net = queue.popleft()
        inst = drivers.get(net)
        if inst is None:
            continue
        port, depth = reached[net]
        step = 1 if inst in flops else 0
        if depth + step > flop_limit:
            continue
        for source in inputs_of[inst]:
            if source not in reached or reached[source][1] > depth + step:
                reached[source] = (port, depth + step)
                if step:
                    queue.append(source)
                else:
                    queue.appendleft(source)
    return reached


def change_cell(text, old, new, flop_limit):
    # ONE CELL CHANGED
    # The first instance of the old cell whose output reaches a port through logic and at most
    # flop_limit flops gets the new cell with the same drive and Vt suffix. A fault deep behind
    # registers can take the checker longer than its budget to show at a port.
    reached = port_cone(text, flop_limit)
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        if not master.startswith(old + "_"):
            continue
        outputs = [net for pin, net in CONNECTION.findall(match.group(3)) if pin in COMBINATIONAL_OUTPUTS]
        if not outputs or outputs[0] not in reached:
            continue
        replacement = new + master[len(old):]
        port, depth = reached[outputs[0]]
        print(f"netlist_edit: {match.group(2)} changed from {master} to {replacement}, "
              f"{depth} flop(s) before port {port}")
        return text[:match.start(1)] + replacement + text[match.end(1):]
    sys.exit(f"netlist_edit: no instance of {old} is within {flop_limit} flop(s) of a port")


def tie_gate_copies(text):
    # GATE COPIES ON THEIR ORIGINAL'S ENABLE
    # The tree builder copies a clock gate as NAME_copyN with the same enable, and timing repair
    # may later rebuild the enable logic of the original alone. Every copy's enable pin is moved to
    # the original's enable net, so that a proof can pair each copy with its original; a second
    # proof against the unedited netlist then shows that the moved enables change nothing.
    enables = {}
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("ICG"):
            enables[match.group(2)] = dict(CONNECTION.findall(match.group(3))).get("ENA")
    copies = [name for name in enables if re.search(r"_copy\d+$", name)]
    for name in copies:
        original = re.sub(r"_copy\d+$", "", name)
        if original not in enables or enables[original] is None or enables[name] is None:
            sys.exit(f"netlist_edit: clock gate copy {name} has no original with an enable")

    def tie(match):
        name = match.group(2)
        if name not in copies:
            return match.group(0)
        original = re.sub(r"_copy\d+$", "", name)
        return re.sub(r"\.ENA\(\s*[^(){},]*?\s*\)", f".ENA({enables[original]})", match.group(0), count=1)

    text, count = INSTANCE.subn(tie, text)
    moved = sum(1 for name in copies if enables[name] != enables[re.sub(r"_copy\d+$", "", name)])
    print(f"netlist_edit: {len(copies)} clock gate copies on their original's enable, {moved} moved")
    return text


def main():
    parser = argparse.ArgumentParser(description="Write an edited copy of a flat gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--change-cell", metavar="OLD=NEW", help="base cell names, such as AND2x2=OR2x2")
    parser.add_argument("--flops", type=int, default=1, help="most flops between the changed cell and a port")
    parser.add_argument("--tie-gate-copies", action="store_true", help="every clock gate copy on its original's enable")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    if args.drop_output:
        text = drop_outputs(text, args.top, args.drop_output)
    if args.change_cell:
        old, separator, new = args.change_cell.partition("=")
        if not separator or not old or not new:
            sys.exit("netlist_edit: --change-cell takes OLD=NEW")
        text = change_cell(text, old, new, args.flops)
    if args.tie_gate_copies:
        text = tie_gate_copies(text)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
