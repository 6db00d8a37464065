#!/usr/bin/env python3
import argparse
import re
import sys

# MEMORY RELEASE
# Shapes listed by the current release. fakeram_256x128 was withdrawn.
RELEASE = {"fakeram_256x64", "fakeregfile_128x64"}
MEMORY_NAME = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def memory_instances(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = []
    for master, name in INSTANCE.findall(text):
        if MEMORY_NAME.match(master):
            found.append((master, name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, required=True, help="memory instances the level must hold")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        found = memory_instances(handle.read())

    failed = False
    for master, name in found:
        if master not in RELEASE:
            print(f"FAIL {name}: {master} is not a shape of the release")
            failed = True
    if len(found) != args.expect:
        print(f"FAIL {len(found)} memory instances, expected {args.expect}")
        failed = True

    shapes = sorted({master for master, _ in found})
    print(f"{args.netlist}: {len(found)} memory instances of {', '.join(shapes) or 'no shape'}")
    if failed:
        sys.exit(1)
    print("PASS memory shapes")


if __name__ == "__main__":
    main()
