#!/usr/bin/env python3
"""Joins a level's metric reports into metrics.txt, which ends with one PASS or FAIL line per target."""

import argparse
import re
import sys

# Each report closes with this line once its script has run to the end
CLOSING = {
    "scan chains": re.compile(r"^chains \S+ \S+: \d+ failures$"),
    "scan shift": re.compile(r"^scan shift \S*: \d+ passed, \d+ failed$"),
    "cell shares": re.compile(r"^shares \S+ \S+: \d+ failures$"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--chains", required=True, help="report of chains.tcl")
    parser.add_argument("--shift", required=True, help="report of scan_shift.py")
    parser.add_argument("--shares", required=True, help="report of shares.tcl")
    args = parser.parse_args()

    sections = []
    targets = []
    for title, path in (("scan chains", args.chains), ("scan shift", args.shift), ("cell shares", args.shares)):
        try:
            with open(path) as report:
                lines = [line.rstrip("\n") for line in report]
        except OSError:
            lines = []
        sections.append((title, path, lines))
        if not any(CLOSING[title].match(line) for line in lines):
            targets.append(f"FAIL {title}: the script did not finish (see {path})")
        targets += [line for line in lines if re.match(r"^(PASS|FAIL) ", line)]

    print(f"Metrics of {args.design} at {args.stage}")
    for title, path, lines in sections:
        print()
        print(f"{title} ({path})")
        print("\n".join(line for line in lines if not line.startswith(("generated-by:", "read "))))
    print()
    passed = sum(line.startswith("PASS") for line in targets)
    print(f"Targets of {args.design} at {args.stage}: {passed} of {len(targets)} pass")
    print("\n".join(targets))
    return 0 if passed == len(targets) else 1


if __name__ == "__main__":
    sys.exit(main())
