#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

import sim_netlist

HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) inverted ([01])$")
MEMBER = re.compile(r"^  (\S+)$")
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SCAN_PORT = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.MULTILINE)
TESTBENCH = Path(__file__).resolve().parent.parent / "tests/scan/scan_shift_tb.sv"


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# CHAINS FILE
def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"no chains file {path}")
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            index, scan_in, scan_out, length, inverted = (int(field) for field in header.groups())
            if not index == scan_in == scan_out == len(chains):
                raise CheckError(f"{path}:{number}: chain {index} out of order or on another chain's pins")
            chains.append({"length": length, "inverted": inverted, "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(unescape(member.group(1)))
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, "
                             f"its header gives length {chain['length']}")
    return chains


# NETLIST
def read_scan_flops(path):
    if not Path(path).is_file():
        raise CheckError(f"no netlist {path}")
    text = Path(path).read_text()
    port = SCAN_PORT.search(text)
    if not port:
        raise CheckError(f"{path}: no scan_in port")
    flops = set()
    for line in text.splitlines():
        match = SCAN_FLOP.match(line)
        if match:
            flops.add(match.group(2).lstrip("\\"))
    return int(port.group(1)) + 1, flops


def compare_lists(chains, chain_ports, netlist_flops):
    problems = []
    if len(chains) != chain_ports:
        problems.append(f"{len(chains)} chains in the chains file, {chain_ports} scan_in pins in the netlist")
    seen = set()
    for index, chain in enumerate(chains):
        for name in chain["flops"]:
            if name in seen:
                problems.append(f"chain {index}: {name} is listed twice")
            elif name not in netlist_flops:
                problems.append(f"chain {index}: {name} is not a scan flop of the netlist")
            seen.add(name)
    for name in sorted(netlist_flops - seen)[:10]:
        problems.append(f"scan flop {name} is on no chain")
    if len(netlist_flops - seen) > 10:
        problems.append(f"{len(netlist_flops - seen)} scan flops are on no chain")
    return problems


# PREPARE
def prepare(args):
    chains = read_chains(args.chains)
    chain_ports, netlist_flops = read_scan_flops(args.netlist)
    problems = compare_lists(chains, chain_ports, netlist_flops)
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if problems:
        raise CheckError(f"the chains file does not match the netlist ({len(problems)} problems)")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("record.txt", "plan.json"):
        (out / stale).unlink(missing_ok=True)

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 4
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    with open(out / "pattern.mem", "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    flops = [name for chain in chains for name in chain["flops"]]
    with open(out / "scan_setup.svh", "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        handle.write(f"localparam int SHIFT_CYCLES = {cycles};\n")
        handle.write(f"localparam int SNAPSHOT_CYCLE = {longest};\n")
        handle.write(f"localparam int FLOP_COUNT = {len(flops)};\n")
        handle.write(f'localparam string PATTERN_FILE = "{(out / "pattern.mem").resolve()}";\n')
        handle.write(f'localparam string RECORD_FILE = "{(out / "record.txt").resolve()}";\n')
    with open(out / "scan_probes.svh", "w") as handle:
        handle.write("wire [FLOP_COUNT-1:0] flop_state;\n")
        for position, name in enumerate(flops):
            handle.write(f"assign flop_state[{position}] = dut.\\{name} .QN;\n")

    if sim_netlist.main([args.netlist, "--out", str(out)]) != 0:
        raise CheckError("no simulation copy of the netlist")
    with open(out / "files.f", "w") as handle:
        handle.write((out / "cells.f").read_text())
        handle.write(f"+incdir+{out.resolve()}\n{TESTBENCH}\n")

    plan = {"chains": chains, "cycles": cycles, "snapshot": longest, "seed": args.seed}
    (out / "plan.json").write_text(json.dumps(plan))
    print(f"prepared {len(chains)} chains, {len(flops)} flops, {cycles} shift cycles in {out}")


# CHECK
def read_record(path, cycles, chain_count, flop_count):
    if not path.is_file():
        raise CheckError(f"no simulation record {path}")
    outputs = []
    state = None
    ended = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[:1] == ["out"] and len(words) == 2 and len(words[1]) == chain_count:
            outputs.append(words[1])
        elif words[:1] == ["state"] and len(words) == 2 and len(words[1]) == flop_count:
            state = words[1][::-1]
        elif words == ["end"]:
            ended = True
        else:
            raise CheckError(f"{path}:{number}: cannot read the record line")
    if not ended or len(outputs) != cycles or state is None:
        raise CheckError(f"{path}: the simulation stopped early ({len(outputs)} of {cycles} cycles)")
    return outputs, state


def check_chain(index, chain, pattern, outputs, state, first_position, snapshot):
    length = chain["length"]
    trace = [line[len(line) - 1 - index] for line in outputs]
    findings = []

    # Registers start unknown, so the first known bit at scan_out measures the chain.
    known = [cycle for cycle, bit in enumerate(trace) if bit in "01"]
    if not known:
        findings.append("no known bit at scan_out")
    elif known[0] != length:
        findings.append(f"first known bit after {known[0]} cycles, length {length} in the chains file")
    unknown = sum(1 for bit in trace[length:] if bit not in "01")
    if unknown:
        findings.append(f"{unknown} unknown bits after cycle {length}")

    differ = 0
    for cycle in range(length, len(trace)):
        expected = pattern[cycle - length][index] ^ chain["inverted"]
        if trace[cycle] in "01" and int(trace[cycle]) != expected:
            differ += 1
    if differ:
        findings.append(f"{differ} of {len(trace) - length} unloaded bits differ")

    # Every stage inverts, so flop p (from 1) holds the bit shifted in p cycles before the snapshot,
    # inverted when p is odd.
    misplaced = []
    for position, name in enumerate(chain["flops"], 1):
        expected = str(pattern[snapshot - position][index] ^ (position % 2))
        if state[first_position + position - 1] != expected:
            misplaced.append((position, name))
    if misplaced:
        position, name = misplaced[0]
        findings.append(f"{len(misplaced)} flops out of place, first {name} at {position}")

    if findings:
        print(f"FAIL chain {index}: " + "; ".join(findings))
        return False
    print(f"PASS chain {index}: length {length}, inverted {chain['inverted']}, "
          f"{len(trace) - length} bits unloaded")
    return True


def check(args):
    out = Path(args.out)
    plan_path = out / "plan.json"
    if not plan_path.is_file():
        raise CheckError(f"no {plan_path}: run prepare first")
    plan = json.loads(plan_path.read_text())
    chains = plan["chains"]
    pattern = []
    for line in open(out / "pattern.mem"):
        pattern.append([int(bit) for bit in reversed(line.strip())])
    flop_count = sum(chain["length"] for chain in chains)
    outputs, state = read_record(out / "record.txt", plan["cycles"], len(chains), flop_count)

    failed = 0
    first_position = 0
    for index, chain in enumerate(chains):
        if not check_chain(index, chain, pattern, outputs, state, first_position, plan["snapshot"]):
            failed += 1
        first_position += chain["length"]
    if failed:
        raise CheckError(f"{failed} of {len(chains)} chains")
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {flop_count} flops")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    steps = parser.add_subparsers(dest="step", required=True)
    before = steps.add_parser("prepare", help="write the testbench inputs and the netlist copy")
    before.add_argument("--netlist", required=True)
    before.add_argument("--chains", required=True)
    before.add_argument("--out", required=True)
    before.add_argument("--seed", type=int, default=1)
    after = steps.add_parser("check", help="check the simulation record")
    after.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        if args.step == "prepare":
            prepare(args)
        else:
            check(args)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
