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

# Targets that a finished report must hold, each as a PASS or FAIL line
REQUIRED = {
    "scan chains": ["each scan flop of"],
    "scan shift": [],
    "cell shares": ["spare share", "spare reach"],
}


def cell_and_hold_area(path):
    """Functional cell and hold-buffer area (um2) from a shares.tcl report, or None."""
    cells = hold = None
    try:
        with open(path) as report:
            for line in report:
                found = re.match(r"^functional cells \d+, ([0-9.]+) um2", line)
                if found:
                    cells = float(found.group(1))
                found = re.match(r"^hold buffers \d+ by name, ([0-9.]+) um2", line)
                if found:
                    hold = float(found.group(1))
    except OSError:
        return None
    return None if cells is None or hold is None else (cells, hold)


def chip_hold_share(top_path, block_path, copies, limit):
    """Hold buffers over cell area of the top and its copies together, as one target line."""
    top = cell_and_hold_area(top_path)
    block = cell_and_hold_area(block_path)
    if top is None or block is None or copies < 1:
        return f"FAIL chip-wide hold buffer share: no cell or hold area in {top_path} or {block_path}"
    cells = top[0] + copies * block[0]
    share = 100.0 * (top[1] + copies * block[1]) / cells
    verdict = "PASS" if share < limit else "FAIL"
    return f"{verdict} chip-wide hold buffer share {share:.2f} % of {cells:.0f} um2 (under {limit:.0f} %, top and {copies} copies)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--chains", required=True, help="report of chains.tcl")
    parser.add_argument("--shift", required=True, help="report of scan_shift.py")
    parser.add_argument("--shares", required=True, help="report of shares.tcl")
    parser.add_argument("--block-shares", help="shares.tcl report of the hardened block, for the chip-wide share")
    parser.add_argument("--copies", type=int, default=0, help="instances of that block")
    parser.add_argument("--hold-limit", type=float, default=8.0)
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
        found = [line for line in lines if re.match(r"^(PASS|FAIL) ", line)]
        if not any(CLOSING[title].match(line) for line in lines):
            targets.append(f"FAIL {title}: the script did not finish (see {path})")
        else:
            for target in REQUIRED[title]:
                if not any(line[5:].startswith(target) for line in found):
                    targets.append(f"FAIL {title}: no '{target}' target in {path}")
        targets += found

    if args.block_shares:
        targets.append(chip_hold_share(args.shares, args.block_shares, args.copies, args.hold_limit))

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
