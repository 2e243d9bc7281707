#!/usr/bin/env python3
import argparse
import sys
import tomllib


def feed_points(table):
    power = table.get("power", table)
    sources = power.get("sources")
    if not isinstance(sources, dict) or not sources:
        return None
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points)
            for net, points in sources.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("written", help="feed points written by the grid stage")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        committed = feed_points(tomllib.load(handle))
    with open(args.written, "rb") as handle:
        written = feed_points(tomllib.load(handle))
    if committed is None or written is None:
        print("FAIL: power sources missing from " + (args.config if committed is None else args.written))
        return 1

    failures = 0
    for net in sorted(set(committed) | set(written)):
        ours = set(committed.get(net, []))
        theirs = set(written.get(net, []))
        if ours != theirs:
            failures += 1
            print(f"FAIL: {net} has {len(ours - theirs)} feed points that the grid lacks and "
                  f"{len(theirs - ours)} bumps that the configuration lacks")
        else:
            print(f"PASS: {net} {len(ours)} feed points match the grid's bumps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
