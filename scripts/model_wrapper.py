#!/usr/bin/env python3
import argparse
import collections
import sys

from pin_table import base_name, read_def_pins


def main():
    parser = argparse.ArgumentParser(description="top level that holds a block's timing model, port for port")
    parser.add_argument("def_file", help="floorplan DEF of the block")
    parser.add_argument("--top", required=True, help="name of the top module")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, _, pins = read_def_pins(args.def_file)

    # Supply pins stay out: the model joins them by its pg_pin groups.
    ports = collections.OrderedDict()
    for name in sorted(pins, key=base_name):
        direction, use, _ = pins[name]
        if use != "signal":
            continue
        port, index = base_name(name)
        entry = ports.setdefault(port, {"direction": direction, "indices": []})
        if index is not None:
            entry["indices"].append(index)

    lines = [f"module {args.top} ("]
    lines.append(",\n".join(f"    {port}" for port in ports))
    lines.append(");")
    for port, entry in ports.items():
        width = f" [{max(entry['indices'])}:{min(entry['indices'])}]" if entry["indices"] else ""
        lines.append(f"  {entry['direction']}{width} {port};")
    lines.append("")
    lines.append(f"  {design} {args.instance} (")
    lines.append(",\n".join(f"    .{port}({port})" for port in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(ports)} ports of {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
