#!/usr/bin/env python3
"""Cut a sign-off command's lines out of a run's log for runs/excerpts/.

Usage: python3 scripts/signoff_excerpt.py LOG HEADER > runs/excerpts/NAME.txt

Keeps the command's first line, each check's verdict line, its 'fail' and
'open' lines, the figures line and the verdict, each cut at 330
characters, below HEADER (one or more comment lines naming the run). It
fails when the log holds no verdict line or no check line, so an excerpt
of a run that did not end is never written.
"""
import re
import sys

WIDTH = 330
CHECK = re.compile(r"^(PASS|FAIL|OPEN|N/A|ERROR) +\S+ ")
DETAIL = re.compile(r"^ +(fail|open) ")
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR) ")


def excerpt(lines):
    kept, checks, verdicts = [], 0, 0
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith("signoff ") and " logs in " in line:
            kept.append(line)
        elif CHECK.match(line):
            checks += 1
            kept.append(line)
        elif DETAIL.match(line) or line.startswith("figures: "):
            kept.append(line)
        elif VERDICT.match(line):
            verdicts += 1
            kept.append(line)
    if not checks or not verdicts:
        raise SystemExit(f"signoff_excerpt: {checks} check lines and {verdicts} verdict lines; no excerpt written")
    return [line[:WIDTH] for line in kept]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1], errors="replace") as log:
        body = excerpt(log)
    header = ["# " + part for part in sys.argv[2].splitlines()]
    header.append("# Written by scripts/signoff_excerpt.py from that log.")
    print("\n".join(header + body))


if __name__ == "__main__":
    main()
