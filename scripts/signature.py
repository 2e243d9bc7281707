#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signature", help="the .sig file to write")
    parser.add_argument("inputs", nargs="*", help="files the stage reads")
    parser.add_argument("--value", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting the stage reads (make variable, environment)")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"signature: missing input {path}")
        lines.append(f"{file_digest(path)}  {path}")
    for setting in args.value:
        if "=" not in setting:
            sys.exit(f"signature: expected NAME=VALUE, got {setting}")
        lines.append(f"{hashlib.sha256(setting.encode()).hexdigest()}  {setting}")
    text = "\n".join(lines) + "\n"

    # Leave the old file and its date alone when nothing changed, so make skips the stage.
    try:
        with open(args.signature) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass

    os.makedirs(os.path.dirname(args.signature) or ".", exist_ok=True)
    temporary = args.signature + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.signature)


if __name__ == "__main__":
    main()
