#!/usr/bin/env python3
import argparse
import sys

COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */")}


def main():
    parser = argparse.ArgumentParser(description="copy a written view with the project's header comment")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--comment", required=True)
    args = parser.parse_args()

    suffix = args.target[args.target.rfind("."):]
    if suffix not in COMMENTS:
        sys.exit(f"{args.target}: no comment form for {suffix} files")
    opening, closing = COMMENTS[suffix]

    # The writer's own stamp on the first line gives way to the project's.
    lines = open(args.source).read().splitlines(keepends=True)
    if lines and lines[0].lstrip("#/* ").startswith("generated-by:"):
        lines = lines[1:]
    with open(args.target, "w") as handle:
        handle.write(f"{opening}{args.comment}{closing}\n")
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
