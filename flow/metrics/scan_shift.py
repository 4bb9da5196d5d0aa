#!/usr/bin/env python3
"""Stimulus for the scan shift simulation, and the check of its response against the chain file."""

import argparse
import sys

WALK_GAP = 8


def read_chains(path):
    """Chains of a hand-off file in scan_in order: (name, length, inversion), length -1 if broken."""
    chains = []
    with open(path) as handoff:
        for line in handoff:
            fields = line.split()
            if not fields or fields[0] != "chain":
                continue
            values = dict(zip(fields[2::2], fields[3::2]))
            index = int(values["in"].split("[")[1].rstrip("]"))
            length = int(values["length"])
            inversion = int(values["inversion"]) if values["inversion"] in ("0", "1") else 0
            chains.append((index, fields[1], length, inversion))
    chains.sort()
    return [(name, length, inversion) for _, name, length, inversion in chains]


def stimulus(chains):
    """Per-cycle lists of scan_in bits: 0011 repeated, a walking one, then zeros to flush."""
    count = len(chains)
    longest = max([length for _, length, _ in chains] + [500])
    cycles = []

    # 0011 repeated, a quarter turn apart from chain to chain
    for cycle in range(longest + 8):
        cycles.append([(cycle + chain) % 4 >= 2 for chain in range(count)])

    # A walking one: chain j's one comes j cycles after chain 0's, so crossed chains show
    for cycle in range(WALK_GAP + count + WALK_GAP):
        cycles.append([cycle == WALK_GAP + chain for chain in range(count)])

    # Zeros until the last one has left every chain
    for _ in range(longest + 4):
        cycles.append([False] * count)
    return cycles


def write_vectors(path, cycles):
    with open(path, "w") as out:
        for bits in cycles:
            out.write("".join("1" if bit else "0" for bit in reversed(bits)) + "\n")


def read_vectors(path, count):
    cycles = []
    with open(path) as vectors:
        for line in vectors:
            line = line.strip()
            if len(line) != count:
                raise ValueError(f"{path}: vector of {len(line)} bits, expected {count}")
            # x or z from a four-state simulator never matches an expected bit
            cycles.append([{"0": 0, "1": 1}.get(bit, None) for bit in reversed(line)])
    return cycles


def matches(sent, seen, length, inversion):
    """Cycles checked and the first cycle that differs, or None."""
    checked = 0
    for cycle in range(length, len(seen)):
        if cycle - length >= len(sent):
            break
        checked += 1
        if seen[cycle] != (int(sent[cycle - length]) ^ inversion):
            return checked, cycle
    return checked, None


def check(chains, sent, seen):
    lines = []
    passed = 0
    for index, (name, length, inversion) in enumerate(chains):
        if length < 0:
            lines.append(f"{name}: FAIL, not traced, so not simulated")
            continue
        sent_bits = [cycle[index] for cycle in sent]
        seen_bits = [cycle[index] for cycle in seen]
        checked, first_bad = matches(sent_bits, seen_bits, length, inversion)
        if first_bad is None and checked > 0:
            passed += 1
            lines.append(f"{name}: pass, length {length}, inversion {inversion}, {checked} cycles")
            continue
        observed = "nothing that fits"
        for delay in range(1, min(len(seen_bits), 600)):
            for flip in (0, 1):
                if matches(sent_bits, seen_bits, delay, flip)[1] is None:
                    observed = f"length {delay}, inversion {flip}"
                    break
            else:
                continue
            break
        where = f"first difference at cycle {first_bad}" if first_bad is not None else f"{checked} cycles"
        lines.append(f"{name}: FAIL, expected length {length}, inversion {inversion}, {where}, "
                     f"and the response fits {observed}")
    return lines, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("stimulus", "check"))
    parser.add_argument("--chains", required=True, help="hand-off file of the level")
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--response", help="scan_out vectors of the simulation")
    parser.add_argument("--design", default="")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if not chains:
        print(f"FAIL scan shift {args.design}: no chains in {args.chains}")
        return 1
    if args.step == "stimulus":
        write_vectors(args.stimulus, stimulus(chains))
        return 0

    sent = read_vectors(args.stimulus, len(chains))
    try:
        seen = read_vectors(args.response, len(chains))
    except (OSError, TypeError, ValueError) as error:
        seen = []
        print(f"no response: {error}")
    if len(seen) < len(sent):
        print(f"response holds {len(seen)} of {len(sent)} cycles")
        seen += [[None] * len(chains)] * (len(sent) - len(seen))
    lines, passed = check(chains, sent, seen)
    print("\n".join(lines))
    failed = len(chains) - passed
    print(f"scan shift {args.design}: {passed} passed, {failed} failed")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} scan shift through every chain ({passed} of {len(chains)} chains)")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
