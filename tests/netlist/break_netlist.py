#!/usr/bin/env python3
"""Copy of a netlist with one instance's cell swapped, for a check that must fail."""

import argparse
import re
import sys

# Cells with the same pins and another function
SWAPS = {"AND2": "OR2", "OR2": "AND2", "AND3": "OR3", "OR3": "AND3", "NAND2": "NOR2", "NOR2": "NAND2"}


def swapped(master):
    for old, new in SWAPS.items():
        if re.match(old + r"x", master):
            return new + master[len(old):]
    sys.exit(f"no swap known for {master}; give --master")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("instance", help="name as written in the netlist, with its backslash if escaped")
    parser.add_argument("--master", help="new cell, by default AND and OR swapped")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(args.instance) + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{args.instance} is instantiated {len(matches)} times in {args.netlist}")
    match = matches[0]
    old = match.group(1)
    new = args.master or swapped(old)
    text = text[:match.start(1)] + new + text[match.end(1):]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"{args.instance}: {old} became {new}")


if __name__ == "__main__":
    main()
