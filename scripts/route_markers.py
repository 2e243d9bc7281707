#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# MARKER REPORT
# The detailed router writes three lines for each marker: its rule, the nets or cells at it, and
# its box and layer. A clean route leaves the report empty.
TYPE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:")
BOX = re.compile(r"^\s*bbox\s*=.*\bon Layer\s+(\S+)\s*$")


class ReportError(Exception):
    pass


def read_markers(path):
    markers = []
    rule = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or SOURCES.match(line):
                continue
            found = TYPE.match(line)
            if found:
                rule = found.group(1)
                continue
            found = BOX.match(line)
            if found and rule is not None:
                markers.append((rule, found.group(1)))
                rule = None
                continue
            raise ReportError(f"{path}:{number}: not a marker line: {line.strip()[:80]}")
    if rule is not None:
        raise ReportError(f"{path}: marker '{rule}' has no box")
    return markers


def judge(path):
    try:
        markers = read_markers(path)
    except (OSError, UnicodeDecodeError, ReportError) as error:
        print(f"FAIL: cannot read router markers: {error}")
        return False

    if not markers:
        print(f"PASS: no router marker in {path}")
        return True
    noun = "marker" if len(markers) == 1 else "markers"
    print(f"FAIL: {len(markers)} router {noun} in {path}")
    for (rule, layer), count in sorted(collections.Counter(markers).items()):
        print(f"  {count:6d}  {rule} on {layer}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="marker reports of the router")
    args = parser.parse_args()

    results = [judge(path) for path in args.reports]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
