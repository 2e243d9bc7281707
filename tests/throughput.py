#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gen  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 40
STEPS = (17, 24, 34, 40, 48, 51, 56, 64, 80, 96, 128, 160, 192, 256)
DRAWS = 30

# The worst alignment found for the bank of each chunk: the ports' next chunks at 1, 36, 72 and
# 111, whose word 0 lies on banks 4, 1, 2 and 15, with the runs one cycle apart from port to port.
WORST_CHUNKS = (1, 0, 0, 3)
WORST_DELAYS = (0, 1, 2, 3)


# LOSS MEASUREMENT
def measured(case, ready, start, stop):
    """Makes every frame optional, so that the run counts lost dwords instead of stopping."""
    case.workload = True
    case.figures = gen.FIGURE_WORKLOAD
    case.loose.append((0, gen.END))
    case.busy_window = (start, stop)
    if ready == 100:
        case.ready(0, range(gen.PORTS), gen.READY_HIGH)
    else:
        case.ready(0, range(gen.PORTS), gen.READY_RANDOM, ready)
    return case


def busy_share(case, start, stop, streams=None):
    """Busy share of the least busy port over [start, stop), or over the span of each port's
    packets of the given streams."""
    shares = []
    for port in range(gen.PORTS):
        cycles = [cycle for cycle, packet in case.packets[port].items()
                  if packet.kind != gen.TYPE_IDLE]
        if streams is None:
            low, high = start, stop
        else:
            data = [cycle for cycle in cycles if cycle >= start
                    and case.packets[port][cycle].stream in streams]
            low, high = min(data), max(data) + 1
        shares.append(sum(1 for cycle in cycles if low <= cycle < high) / (high - low))
    return 100 * min(shares)


def quiet_tracker(case):
    # Nothing answers packed frames, so timeouts are turned off before any frame ends.
    case.set_timeout(30, 0xFFFF)


def runs_of(start, busy, windows):
    """Runs of busy cycles, each followed by enough idle ones to stay at or below 85% busy."""
    idle = math.ceil(0.15 * busy / 0.85)
    stop = start + gen.WINDOW * windows
    cycles = []
    cycle = start
    while cycle + busy <= stop:
        cycles += range(cycle, cycle + busy)
        cycle += busy + idle
    return cycles


# CASES
def workload(name, ready):
    case = gen.run_workload()
    case.name = name
    case.events = [event for event in case.events if event[1] != gen.EV_READY]
    if ready == 100:
        case.ready(0, range(gen.PORTS), gen.READY_HIGH)
    else:
        case.ready(0, range(gen.PORTS), gen.READY_RANDOM, ready)
    case.busy = busy_share(case, *case.busy_window)
    return case


def packed(name, length, ready, busy=None, aligned=False):
    """Packed frames of one length on every port, random busy cycles in every 20 or runs of busy
    cycles, from the chunks after reset or from the start of every map."""
    case = gen.Case(name, SEED)
    quiet_tracker(case)
    start = gen.align_next_chunks(case) + 60 if aligned else 100
    stop = start + gen.WINDOW * gen.PACKED_WINDOWS
    if busy is None:
        last = gen.random_packed(case, start, length)
    else:
        last = start
        for port in range(gen.PORTS):
            cycles = runs_of(start + case.rng.randrange(4), busy, gen.PACKED_WINDOWS)
            stream = gen.lane_streams(port)[0]
            last = max(last, gen.packed_on(case, port, stream, length, cycles))
    measured(case, ready, start, stop)
    case.busy = busy_share(case, start, stop)
    case.build(last + 200)
    return case


def repeated(name, length, ready, counts, delays, windows=gen.RUN_WINDOWS):
    """Packed frames of one length in repeated runs of 34 busy cycles, after port p has taken
    counts[p] one-chunk frames, its runs delays[p] cycles late."""
    case = gen.Case(name, SEED)
    quiet_tracker(case)
    start = gen.take_chunks(case, counts, 8) + 61
    last = gen.repeated_runs(case, start, length, windows, delays)
    stop = start + gen.WINDOW * windows
    measured(case, ready, start, stop)
    case.busy = min(busy_share(case, start + delay, stop + delay) for delay in delays)
    case.build(last + 200)
    return case


def contention_draw(name, seed):
    case = gen.Case(name, SEED)
    end = gen.align_next_chunks(case)
    cycle = gen.writer_contention(case, end + 60, seeds=(seed,))
    measured(case, 100, end + 60, cycle)
    data = {gen.lane_streams(port)[0] for port in range(gen.PORTS)}
    case.busy = busy_share(case, end + 60, cycle, data)
    case.build(cycle + 200)
    return case


def table_rows():
    """Rows of the throughput table: (label, ready, cases)."""
    rows = []
    for ready in (100, 95):
        rows.append(("workload, 10 to 263 dwords with responses, random in every 20", ready,
                     [workload(f"workload_r{ready}", ready)]))
    for length in (7, 8, 10, 11, 12, 13, 14, 15, 16, 17):
        for ready in (100, 95):
            rows.append((f"packed {length}-dword frames, random in every 20", ready,
                         [packed(f"packed{length}_r{ready}", length, ready)]))
    for ready in (100, 95):
        rows.append(("packed 9-dword frames, random in every 20", ready,
                     [packed(f"packed9_r{ready}", 9, ready)]))
    for busy in (17, 24, 34):
        for length in (9, 13, 17):
            rows.append((f"packed {length}-dword frames, runs of {busy} busy cycles", 100,
                         [packed(f"packed{length}_runs{busy}", length, 100, busy)]))
    rows.append((f"packed 9-, 13- and 17-dword bursts, runs of 17, aligned ({DRAWS} draws)", 100,
                 [contention_draw(f"aligned_draw{seed}", seed) for seed in range(DRAWS)]))
    rows.append(("packed 9-dword frames, runs of 17, aligned", 100,
                 [packed("aligned9_runs17", 9, 100, 17, aligned=True)]))
    for ready in (100, 95):
        rows.append(("packed 9-dword frames, random in every 20, aligned", ready,
                     [packed(f"aligned9_r{ready}", 9, ready, aligned=True)]))
    rows.append(("packed 9-dword frames, runs of 34 repeated, aligned, in step", 100,
                 [repeated("in_step9", 9, 100, gen.RUN_CHUNKS, (0,) * gen.PORTS,
                           windows=1000)]))
    for where, counts, delays in (("aligned", gen.RUN_CHUNKS, gen.RUN_DELAYS),
                                  ("banks in turn", WORST_CHUNKS, WORST_DELAYS)):
        for length in (9, 11, 13, 17):
            for ready in (100, 95):
                name = f"{where.split()[0]}_runs{length}_r{ready}"
                rows.append((f"packed {length}-dword frames, runs of 34 repeated, {where}", ready,
                             [repeated(name, length, ready, counts, delays)]))
    return rows


def step_rows():
    rows = []
    for aligned in (False, True):
        prefix = "aligned_steps" if aligned else "steps"
        for length in (9, 13, 17):
            for busy in STEPS:
                rows.append((aligned, length, busy,
                             packed(f"{prefix}{length}_runs{busy}", length, 100, busy, aligned=aligned)))
    return rows


# BENCH
def run(build, cases):
    names = [case.name for case in cases]
    subprocess.run(["bash", os.path.join(ROOT, "tests", "run_bench.sh"), "--build",
                    os.path.join(build, "bench"), "--cases", os.path.join(build, "cases")] + names,
                   stdout=subprocess.DEVNULL, check=False)


def result(build, case):
    """Offered and lost dwords of a run, and the reason of any failure other than loss."""
    with open(os.path.join(build, "bench", f"{case.name}.log")) as handle:
        text = handle.read()
    counts = re.search(r"^frame dwords: (\d+) offered, (\d+) delivered intact$", text, re.M)
    failure = re.search(r"^BENCH FAIL (.*)$", text, re.M)
    error = None
    if failure and not re.search(r"ingress ports less than 85% busy|frame dwords delivered intact",
                                 failure.group(1)):
        error = failure.group(1)
    if not counts and error is None:
        error = "no loss figures in the log"
    if error is not None:
        return None, None, error
    offered = int(counts.group(1))
    return offered, offered - int(counts.group(2)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder for the generated cases and the bench")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    cases_folder = os.path.join(build, "cases")
    os.makedirs(cases_folder, exist_ok=True)

    rows = table_rows()
    steps = step_rows()
    cases = [case for _, _, group in rows for case in group] + [case for _, _, _, case in steps]
    for case in cases:
        case.write_files(cases_folder)
    run(build, cases)

    # THROUGHPUT TABLE
    # Every row lies inside the lossless load, so a lost dword in any of them fails the script.
    errors = 0
    losses = 0
    print(f"{'traffic at 85% busy':70} {'ready':>5} {'busy':>6} {'offered':>9} {'lost':>7}")
    for label, ready, group in rows:
        offered = 0
        lost = 0
        losing = 0
        busy = 100
        failed = []
        for case in group:
            case_offered, case_lost, error = result(build, case)
            if error is not None:
                failed.append(f"{case.name}: {error}")
                continue
            offered += case_offered
            lost += case_lost
            losing += int(case_lost > 0)
            busy = min(busy, case.busy)
        if failed:
            errors += len(failed)
            print(f"{label:70} {ready:4}% ERROR {failed[0]}")
            continue
        note = f"  ({losing} of {len(group)} draws lose)" if len(group) > 1 else ""
        print(f"{label:70} {ready:4}% {busy:5.1f}% {offered:9} {lost:7}{note}")
        losses += int(lost > 0)

    # LONGEST LOSSLESS BUSY RUN
    for aligned in (False, True):
        errors += print_steps(build, steps, aligned)
    print()
    if losses:
        print(f"FAIL: {losses} rows of the lossless load lose dwords")
    if errors:
        print(f"FAIL: {errors} runs failed other than by loss")
    if not losses and not errors:
        print("PASS: no row of the lossless load loses a dword")
    return 1 if errors or losses else 0


def print_steps(build, steps, aligned):
    errors = 0
    where = ", the four ports' next chunks at the start of their maps" if aligned else ""
    print()
    print(f"packed frames in runs of busy cycles, ready 100%{where}: dwords lost at each run length")
    print("length " + " ".join(f"{busy:>6}" for busy in STEPS) + "  longest lossless")
    for length in (9, 13, 17):
        cells = []
        longest = None
        clean = True
        for step_aligned, step_length, busy, case in steps:
            if step_aligned != aligned or step_length != length:
                continue
            _, lost, error = result(build, case)
            if error is not None:
                errors += 1
                cells.append("error")
                clean = False
                print(f"{case.name}: {error}")
                continue
            cells.append(str(lost))
            if lost == 0 and clean:
                longest = busy
            elif lost:
                clean = False
        text = "none" if longest is None else str(longest)
        if clean:
            text += ", every step"
        print(f"{length:6} " + " ".join(f"{cell:>6}" for cell in cells) + f"  {text}")
    return errors


if __name__ == "__main__":
    sys.exit(main())
