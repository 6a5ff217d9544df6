#!/usr/bin/env python3
"""Copy a SPEF file without the parasitics of the listed nets.

Usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the database names it. The SPEF's
name map escapes '.', '[' and ']' and other punctuation with a backslash;
names are compared unescaped. Listed nets that the SPEF does not hold
(nets made after the extraction) are counted and the first are named.
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    source, listing, target = sys.argv[1:4]
    wanted = {line.strip() for line in open(listing) if line.strip()}
    index = {}
    dropped = set()
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            if in_map:
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    name = unescape(parts[1].strip())
                    if name in wanted:
                        index[parts[0]] = name
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, unescape(key))
                skipping = name in wanted
                if skipping:
                    dropped.add(name)
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - dropped
    print(f"spef_drop_nets: {len(dropped)} nets dropped, {len(missing)} not in the SPEF")
    for name in sorted(missing)[:20]:
        print(f"spef_drop_nets: not in the SPEF: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
