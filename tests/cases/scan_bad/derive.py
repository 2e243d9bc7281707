#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# BAD CASES
# Each edit breaks one or two chains of the real netlist or chains file and leaves the rest intact,
# so a run on the results must fail exactly these chains and pass every other one.
MOVED_FROM = 3          # chains file moves one flop to the end of the next chain
MOVED_POSITION = 300
CUT_CHAIN = 5           # SI of one flop left unconnected
CUT_POSITION = 1000
SWAPPED_CHAINS = (9, 10)  # SI nets of the flops at the same position exchanged between two chains
SWAPPED_POSITION = 700
FAILING_CHAINS = sorted({MOVED_FROM, MOVED_FROM + 1, CUT_CHAIN, *SWAPPED_CHAINS})

HEADER = re.compile(r"^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] length (\d+) inverted ([01])$")
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def read_chains(path):
    chains = []
    for line in open(path):
        if HEADER.match(line):
            chains.append([])
        else:
            chains[-1].append(line.strip())
    return chains


def move_flop(chains, target):
    edited = [list(chain) for chain in chains]
    moved = edited[MOVED_FROM].pop(MOVED_POSITION - 1)
    edited[MOVED_FROM + 1].append(moved)
    with open(target, "w") as handle:
        for index, chain in enumerate(edited):
            handle.write(f"chain {index} scan_in[{index}] scan_out[{index}] length {len(chain)} "
                         f"inverted {len(chain) % 2}\n")
            handle.writelines(f"  {name}\n" for name in chain)


# Finds the line of the SI connection of a flop, which follows its instance line.
def scan_input_line(lines, instance):
    escaped = "\\" + re.sub(r"\\(.)", r"\1", instance) + " "
    for number, line in enumerate(lines):
        if escaped in line and line.lstrip().startswith("SDF"):
            for offset in range(number, min(number + 8, len(lines))):
                if SCAN_INPUT.search(lines[offset]):
                    return offset
    raise SystemExit(f"no SI pin of {instance} in the netlist")


def edit_netlist(source, target, chains):
    lines = open(source).read().splitlines(keepends=True)

    cut = scan_input_line(lines, chains[CUT_CHAIN][CUT_POSITION - 1])
    lines[cut] = SCAN_INPUT.sub(".SI()", lines[cut])

    first, second = (scan_input_line(lines, chains[index][SWAPPED_POSITION - 1]) for index in SWAPPED_CHAINS)
    first_net = SCAN_INPUT.search(lines[first]).group(1)
    second_net = SCAN_INPUT.search(lines[second]).group(1)
    lines[first] = SCAN_INPUT.sub(f".SI({second_net})", lines[first])
    lines[second] = SCAN_INPUT.sub(f".SI({first_net})", lines[second])

    Path(target).write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Broken scan chains derived from a good netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    move_flop(chains, out / "scan_chains.txt")
    edit_netlist(args.netlist, out / "netlist.v", chains)
    (out / "failing_chains.txt").write_text(" ".join(str(chain) for chain in FAILING_CHAINS) + "\n")
    print(f"bad netlist and chains file in {out}, chains {FAILING_CHAINS} must fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
